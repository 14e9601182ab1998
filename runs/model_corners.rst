Hand-off models at every corner
===============================

The committed timing models of the seven layouts with views were compared
with sign-off's own timing at setup and at hold at each of the three
corners, ``slow_1p08V_125C``, ``typ_1p20V_25C`` and ``fast_1p32V_m40C``.
Until now they had been compared only at setup at the slow corner and at
hold at the fast one (Hand-off views at the sign-off corners). The models
are those of ``views/`` at commit be33802, the last commit that changes
them, and the target ran at commit e16a1c0, where they are unchanged. The
sign-off runs are those that ``make signoff`` wrote in the release 1.6 run,
from a clean clone at commit 00efde0 (Release 1.6), into that run's
``build/signoff``. Each run's report lists the three Liberty files of its
layout by SHA-256, and every one equals the committed file, so each model
was compared with the run that held it. The folders of the ``--release``
runs were not read.

Method
------

``make port-arcs-corners`` in ``flow/views.mk`` takes the same
``PORT_ARCS_*`` variables as ``make port-arcs-grade32``. For each corner it
runs the timer session (``flow/port_session.tcl``) in a session of its own
on the run's DEF, SPEF and ``effective.sdc`` of that corner, with the
corner's cell Liberty and the SRAMs' Liberty of the matching corner
(``fast_1p32V_m55C`` with the fast cells). It then runs
``flow/port_arcs.py --session`` at setup and at hold on every port with a
budget of ``clk`` and of ``ring_clk``, as the grade's target does at its two
corners. The typical corner needs nothing more, because sign-off's typical
table holds the setup and hold slacks of every endpoint, from sign-off's own
SPEF with nominal RC, the RC of the typical models. The libraries that each
session read are those of sign-off's own timer script at the same corner,
and the sessions' worst setup and hold slacks lie within 2.5 ps of
sign-off's tables. The target reports a corner
whose files are missing or whose session fails, still runs the next one,
and exits non-zero at the end if a corner failed or an arc is unsafe. It
writes ``ports_<corner>.tsv``, ``<corner>.log``, ``<corner>_<check>_clk.txt``
and ``<corner>_<check>_ring_clk.txt`` to ``PORT_ARCS_DIR``. For the base
revision it was called as::

    make port-arcs-corners NUM_CORES=4 PORT_ARCS_SIGNOFF=<release run>/build/signoff/ice \
      PORT_ARCS_VIEWS=views/base PORT_ARCS_PERIOD=10.016 PORT_ARCS_PERIOD_NAME=99p84MHz \
      PORT_ARCS_FB_TOP=12 PORT_ARCS_DIR=build/views/port_arcs_corners/base

=============  ================  ==========  ===========  =================
View set       Sign-off run      Period      Model name   PORT_ARCS_FB_TOP
=============  ================  ==========  ===========  =================
``base``       ``ice``           10.016 ns   99p84MHz     12
``final``      ``ice_eco1``      9.645 ns    103p68MHz    12
``meco1``      ``ice_meco1``     9.645 ns    103p68MHz    12
``grade32``    ``ice_grade32``   8.138 ns    122p88MHz    12
``lowpower``   ``ice_lowpower``  9.645 ns    103p68MHz    12
``tall``       ``ice_tall``      9.645 ns    103p68MHz    12
``deep``       ``ice_deep``      9.645 ns    103p68MHz    13
=============  ================  ==========  ===========  =================

Each period equals the ``clk`` period of the run's ``effective.sdc`` and
the Makefiles' period of that layout (``ICE_VIEW_PERIOD``,
``ECO_CLK_PERIOD``, ``GRADE_PERIOD``, ``LOWPOWER_PERIOD``, ``TALL_PERIOD``
and ``DEEP_PERIOD``), and each model name is the one that the layout's views
target writes. Every run's port table and model has 13 ``fb_addr`` pins,
except the derivative's with 14. The derivative's layout holds the 2048x64
banks, so its call also set ``ICE_SRAM_MACROS`` to ``DEEP_SRAM_MACROS``, as
``make deep-port-arcs`` gets it from the derivative's own make. Without it
each of the three sessions stopped at the DEF (``unknown library cell
referenced (RM_IHPSG13_1P_2048x64_c2_bm_bist)``) and the target failed at
all three corners.

The seven calls ran two at a time, with four threads each, in 6 to 8
seconds each. Their outputs are in ``build/views/port_arcs_corners/``.

Results
-------

=============  =====  ===================  ===================  ===================  ===================  ===================  ===================
View set       Arcs   Slow setup           Slow hold            Typical setup        Typical hold         Fast setup           Fast hold
=============  =====  ===================  ===================  ===================  ===================  ===================  ===================
``base``       268    +0.068 scan_out[10]  -0.021 fb_rdata[4]   +0.079 scan_out[10]  -0.002 fb_rdata[4]   +0.085 scan_out[10]  +0.007 fb_rdata[4]
``final``      268    +0.068 scan_out[10]  -0.021 fb_rdata[4]   +0.079 scan_out[10]  -0.002 fb_rdata[4]   +0.085 scan_out[10]  +0.007 fb_rdata[4]
``meco1``      268    +0.069 scan_out[10]  -0.021 fb_rdata[4]   +0.079 scan_out[10]  -0.002 fb_rdata[4]   +0.085 scan_out[10]  +0.007 fb_rdata[4]
``grade32``    268    +0.063 scan_out[5]   -0.010 fb_rdata[21]  +0.074 scan_out[5]   +0.002 fb_rdata[21]  +0.080 scan_out[5]   +0.008 fb_rdata[21]
``lowpower``   268    +0.060 scan_out[2]   -0.010 fb_rdata[35]  +0.069 scan_out[2]   +0.004 fb_rdata[35]  +0.078 scan_out[2]   +0.011 fb_rdata[35]
``tall``       268    +0.004 scan_out[5]   +0.009 fb_rdata[50]  +0.039 scan_out[5]   +0.015 fb_rdata[35]  +0.059 scan_out[5]   +0.017 stat_data[10]
``deep``       269    +0.054 scan_out[2]   -0.015 fb_rdata[6]   +0.070 scan_out[2]   +0.000 fb_rdata[6]   +0.078 scan_out[2]   +0.009 fb_rdata[2]
=============  =====  ===================  ===================  ===================  ===================  ===================  ===================

Least margin in ns on the safe side, at the pins, with its port. The arcs
column gives the count compared at each corner and check, the same at all
six pairs, namely 262 ports of ``clk`` and 6 of ``ring_clk``, and the derivative's
``fb_addr[13]`` besides. The setup check holds the inputs' setup arcs and
the clock-to-output arcs, and the hold check the hold arcs and the minimum
clock-to-output arcs. The clock-to-output arcs are taken with the chip's 5%
derate of the block, as the script prints them. Every least margin of the
table lies at an output, at the clock-to-output arc for setup and at the
minimum one for hold. The least margin of an input's constraint arc over
all seven sets is +0.010 ns at setup (slow, ``tall``, ``ring_shift``) and
+0.008 ns at hold (slow, ``lowpower``, ``ring_update``).

The slow and fast figures of the grade equal those of
``make port-arcs-grade32`` on the same run, which was run again unchanged
(exit 0), byte for byte in its session tables and script outputs. The least
margins at slow setup and fast hold of the other layouts equal those after
the fix in Hand-off views at the sign-off corners (Cut resistance and guard
band), where the derivative is the tall one.

Unsafe arcs
-----------

Only minimum clock-to-output arcs of ``clk`` are on the unsafe side, at the
slow corner on six of the seven sets and at the typical corner on the three
revisions. The tall derivative has none.

=========================  =======  =====  ======================================  ==================  ================
View set                   Corner   Arcs   Ports                                   Short by            Worst port
=========================  =======  =====  ======================================  ==================  ================
``base``, ``final``,       slow     42     33 ``fb_rdata``, 8 ``stat_data``,       0.001 to 0.021      ``fb_rdata[4]``
``meco1``                                  ``job_ready``
``base``, ``final``,       typical  1      ``fb_rdata[4]``                         0.002               ``fb_rdata[4]``
``meco1``
``grade32``                slow     15     15 ``fb_rdata``                         0.001 to 0.010      ``fb_rdata[21]``
``lowpower``               slow     11     7 ``fb_rdata``, 4 ``stat_data``         0.001 to 0.010      ``fb_rdata[35]``
``deep``                   slow     29     20 ``fb_rdata``, 8 ``stat_data``,       0.001 to 0.015      ``fb_rdata[6]``
                                           ``job_ready``
=========================  =======  =====  ======================================  ==================  ================

Shortfalls in ns after the chip's derate. The three revisions miss at the
same 42 ports. The ``unsafe`` line of each ``<corner>_hold_clk.txt`` lists
every port with its margin. The derivative's typical hold at
``fb_rdata[6]`` (+0.000 ns) and the grade's at ``fb_rdata[21]``
(+0.002 ns) pass by less than the 3 ps to which the session agrees with
sign-off.

The model's early clock-to-output arc, taken with the chip's early derate
of 0.95, stands above sign-off's path at the pins by a share of the arc that
barely changes with the corner, so the shortfall grows with the delay. At
the base revision's ``fb_rdata[4]`` the lines read:

==========  ========  =======  =======  =====  ======
Corner      Sign-off  Drivers  At pins  Model  Margin
==========  ========  =======  =======  =====  ======
slow        3.731     -0.043   3.687    3.904  -0.021
typical     2.299     -0.029   2.270    2.392  -0.002
fast        1.517     -0.020   1.497    1.569  +0.007
==========  ========  =======  =======  =====  ======

Times in ns. Without the guard band's 0.02 ns, 0.95 times the model lies
0.041, 0.021 and 0.013 ns above the figure at the pins, 1.1%, 0.9% and 0.8%
of it. The band is the same at every corner and was sized on the fast
corner's shortfalls (Hand-off views at the sign-off corners, Cut resistance
and guard band), so it covers the fast arcs and not the slow ones, which are
2.5 times as long. The source of the share was not traced. A chip that
checks hold at the slow or typical corner with these models would take the
block's outputs to change up to 0.021 ns later than sign-off's paths do. By
the rule that set the present band (the worst shortfall and 3 ps, divided by
0.95 and rounded up to 0.01 ns, here added to the present 0.02 ns), the
minimum clock-to-output band would have to be 0.05 ns in the slow models and
0.03 ns in the typical ones. The band and the models were not changed here,
and ``make port-arcs-corners`` fails on every set but ``tall`` until they
are.

The derivative's models of release 1.7
--------------------------------------

The derivative's models were written again for its layout of release 1.7
(commit eb62f2e) and compared the same way with ``make
deep-port-arcs-corners``, on the recorded sign-off run of that commit
(Deep-residual derivative, Release 1.7). They show the same pattern:

=============  =====  ===================  ===================  ===================  ===================  ===================  ===================
View set       Arcs   Slow setup           Slow hold            Typical setup        Typical hold         Fast setup           Fast hold
=============  =====  ===================  ===================  ===================  ===================  ===================  ===================
``deep``, 1.7  269    +0.067 scan_out[10]  -0.019 fb_rdata[23]  +0.077 scan_out[10]  -0.001 fb_rdata[23]  +0.083 scan_out[10]  +0.008 fb_rdata[23]
=============  =====  ===================  ===================  ===================  ===================  ===================  ===================

At the slow corner 32 minimum clock-to-output arcs are short, by 0.001 to
0.019 ns (21 ``fb_rdata``, 10 ``stat_data`` and ``job_ready``), and at the
typical corner one, ``fb_rdata[23]`` by 0.001 ns.

For the chip
------------

The released models keep their files, so the band is not changed in them.
Instead the integration notes ask a chip that checks hold at the slow or
typical corner with any of these models to take 0.03 ns off every minimum
clock-to-output arc, on top of the 5% derate (Integration, Views). With
that, the least margin of every set above is +0.009 ns at the slow corner
and +0.028 ns at the typical one. The setup arcs and the fast models need
nothing more.

Checks of the target
--------------------

The target was seen to fail on each kind of bad input, with make's exit
status 2.

* On a folder of links to the tall derivative's run without the typical
  ``sta.tsv``, the slow and fast corners ran and passed, and the target
  reported ``typ: missing ...`` and ``failed at typ``.
* On the derivative's run without its macro list, every session failed at
  the DEF and the target reported all three corners.
* With ``PORT_ARCS_FB_TOP=13`` on the tall derivative, the script stopped on
  ``no sign-off slack or budget for fb_addr[13]`` at every corner and check
  of ``clk``, while the ``ring_clk`` comparisons still ran.
* The unsafe arcs above fail it on six of the seven sets. On ``tall`` the
  target exits 0.

A ``PORT_ARCS_FB_TOP`` that is too small is not caught. The target then
leaves out the upper ``fb_addr`` pins and can pass. The count of arcs in
the table is the check for that.

Not compared
------------

The spare-cell revision (``ice_spares``) has no committed views, since
``make views-commit`` writes none for it and its run's report lists no view
file, so it was not compared. The ``shift`` mode is not in the models, and
the clocks' pulse width and period arcs and the setup arcs of ``rst_n`` and
``ring_rst_n`` (bounded by a maximum delay, not a budget) were not
compared. Each input was read at the session's transition of that corner and
each output at 10 fF. The comparison against sign-off's paths without
``--session`` was not run at the new corners.
