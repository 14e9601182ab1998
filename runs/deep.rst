Deep-residual derivative
========================

The derivative is the low-power stepping's function at 9.645 ns with a
residual of 16,384 chips in eight 2048x64 banks (Plan, Deep-residual
derivative). Its RTL is the frozen RTL with ``eco/status_codes.patch``,
``eco/lowpower.patch`` and ``eco/deep.patch``, its floorplan
``flow/floorplan_deep.tcl`` with the settings of ``flow/config_deep.mk``,
and its stages are those of the stepping: placement with a setup margin of
0.2 ns, the stepping's tree with an SRAM clock advance of 1.5 ns, routing,
the spare stage and the closing stage (``make deep-close``). Placement
figures come from ``make deep-place-report`` (placement parasitics, slow
corner, ideal clocks), global route from the stage's own report, and the rest
from the sign-off command. The first layout ran on the working tree before
commit fd5837f, the second and third on commits 595de61 and 87946ae, the
third being the closed one; each was deterministic at 8 threads, and a copy
of the third in a second build folder gave the same DEF byte for byte.

Outline and floorplan
---------------------

Synthesis gave 36,174 cells, 170 more than the stepping's, from the wider
rows, pair registers and finger address. ``make deep-outline`` derived the
core from them::

    cells after scan and repair    0.8350 mm2
    macros                         4.1769 mm2
    core at 56%                    8.9498 mm2
    CORE_WIDTH = 3784
    CORE_HEIGHT = 2365

The rows make the core 3783.8 by 2362.5 um (1.602:1) and the die 3804 by
2385 um, 9,072,540 um2, against the limit of 9,250,000 um2. The floorplan
places the banks in two rows of four, two columns flush with each side edge,
with a middle column of 605.9 um for the south pins and the clock::

    [INFO FLW-0987] band 1069.1 um high, middle column 605.9 um wide

The floorplan check passed every rule, and its eight faults were refused,
including the two of the derivative (an odd bank in the north row, the
outline read as tall).

The grid script, which the released layouts share, now takes its list of
SRAM masters from the flow's settings. The base revision's synthesis and
floorplan, run again with it at commit 087ad9a, gave the same netlist and
the same floorplan DEF byte for byte as the build of release 1.5.

Placement and global route
--------------------------

The first placement was the only one. Its worst paths with ideal clocks were
the reads of the banks into their capture registers, -0.463 ns at every
bank, as the read budget expects before the SRAM clock's advance; every
other group met its budget (register to register +1.72 ns, into the SRAMs
+2.10 ns). Hold with ideal clocks was -0.633 ns, into the SRAM inputs, which
the advance and the hold repair take.

The global placer gathered the pulse shaper, the code generator and the
residual controller in the middle of the band and spread the bank
registers along the pin edges (``doc/images/ice_deep.png``). The global
route ended with no overflow on any layer (Metal2 23%, Metal3 28%, Metal4 4%,
Metal5 11% of their resources). Its congestion map shows the most demand
along the bank pin edges, where the registers of each bank lie, under 100%
everywhere, and not at the band's west end or the middle column, which the
plan had named (design review M7).

.. image:: ../doc/images/ice_deep_congestion.png

The map is the open global router's on the same database, layers and
adjustments, with the macros drawn as blocked (``make
deep-congestion-image``).

=======================  ===========  ===========  ===========  ===========
Stage                    Setup slow   Hold slow    Setup fast   Hold fast
=======================  ===========  ===========  ===========  ===========
placement, ideal clocks  -0.463       -0.633       -            -
global route             +0.73        +0.30        +2.96        +0.10
spare stage              +0.710       +0.260       +3.140       +0.040
closing stage            +0.770       +0.320       +3.140       +0.060
=======================  ===========  ===========  ===========  ===========

Clock tree and SRAM clock
-------------------------

The SRAM clock pins led the flip-flops' mean by 1.375 to 1.556 ns at the
slow corner (aim 1.5 ns) and by 0.636 to 0.739 ns at the fast one. To reach
that lead the spine's script delayed the flip-flops' tree at its root by
19 ``sg13g2_buf_16`` stages (about 1.9 ns), the fallback of the plan (design
review M2), so the flip-flops' mean insertion delay is 3.460 ns at the slow
corner and 1.605 ns at the fast one, against the plan's expectation of 2.7
and 1.2 ns without the fallback and 3.25 ns with it. The spine reaches the
farthest bank's clock pin in about 2.0 ns, 0.8 ns later than the plan's
1.2 ns. The longer insertion costs the output ports' budgets, which still
passed at both corners, and no path from register to register, since the
delay lies on the trunk that every flip-flop shares.

A port without a buffer
-----------------------

The first sign-off of the closed layout failed one item::

    FAIL  electrical   18 of 19 items passed
            fail port_buffers: 1 ports meet logic with no buffer or pad between: stat_ready

The placer's port buffering had inserted 169 input buffers and passed over
``stat_ready``, whose only load was a ``nand2``. The stepping and the tall
derivative have one there. ``flow/port_buffers.tcl``, after global
placement, now puts a buffer beside the pin of any input whose loads are not
all buffers, clocks, resets and ``scan_mode`` aside. In the second layout the
repairs after the tree removed that buffer again as a plain one, and the
check failed the same way; the buffer is now kept from the repairs, and
stays to the closed layout::

    [INFO FLW-0991] input stat_ready drove sg13g2_nand2_2 and now drives port_buffer15249

Spare cells
-----------

The spare stage with the released tiles of 175 um stopped on the second
layout, with a logic cell 152.0 um from its nearest group against the bound
of 150 um: the band's logic is thinner and more scattered than on the
released die. With tiles of 150 um it added 199 groups (1,393 instances)
with every logic cell within 136.2 um of a group, and brought utilization
to 56.26%.

Sign-off
--------

The closed layout's sign-off passed every check that does not need the
derivative's bench (``--only`` without the bench groups), and a second run
of the bench, gate simulation, power, drop and goals passed all but the die
area goal, which that run could not measure without the layout's groups.
The layout and the first run are of commit 87946ae's files, the second run
of commit 265c666's. The netlist was proved equal to the
patched RTL (``make deep-equiv``), the four-state check passed on the
RTL and the netlist, and the scan shift passed through all 17 chains, with
its two faults refused (``make deep-checks``)::

    PASS  electrical   19 of 19 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          12 of 12 items passed
    PASS  bench        16 of 16 items passed
            note: the runs took 43 s in all; over 40 s makes gatesim and mutants slow
    PASS  gatesim      24 of 24 items passed
    figures: setup_slack_ns=0.763829 hold_slack_ns=0.049424 power_mw=29.266 macro_power_mw=8.640 ir_drop_pct=0.1025

The worst setup path at the slow corner is the read of bank 5 into its finger
capture register, +0.764 ns, so the read binds as the plan expected, with
0.39 ns more than its estimate of +0.37 ns, since the SRAM clock leads by up
to 1.556 ns and the flip-flops' latency grew. The worst hold path is
``ant_data[60]`` into the front end's port register at the fast corner,
+0.049 ns with the minimum input budget of 0 ns.

==============================  ====================  ======================
Figure                          Stepping              Deep derivative
==============================  ====================  ======================
core                            3016.8 x 1882.4 um    3783.8 x 2362.5 um
die                             3037 x 1905 um        3804 x 2385 um
                                                      (9,072,540 um2)
macros                          2.355 mm2             4.177 mm2
utilization with spares         56.40%                56.26%
setup, slow and fast            +0.939, +3.153 ns     +0.764, +3.164 ns
hold, slow and fast             +0.278, +0.067 ns     +0.264, +0.049 ns
clock insertion, slow and fast  2.693, 1.186 ns       3.520, 1.593 ns
clock skew                      0.273 ns              0.275 ns
port skew                       0.105 ns              0.127 ns
static IR drop                  0.068%                0.103%
power, workload at 27           26.192 mW             29.266 mW
standard cells                  19.803 mW             20.626 mW
macros                          6.389 mW              8.640 mW
sustained pass (cycles)         668, 669              668, 669
uncontended pass (cycles)       641, 642              642
spare groups                    127, 132.4 um         199, 136.2 um
wire length                     4.998 m               4.962 m
==============================  ====================  ======================

The macros take 2.251 mW more than in the stepping, 35% more, for the same
accesses: the kit's typical Liberty gives the 2048x64 122.4 pJ a read and
155.4 pJ a write against 91.8 and 110.9 pJ for the 1024x64, 33 to 40% more,
and the decision memory and the user table are unchanged. The standard cells
take 0.823 mW more than in the stepping, most of it the clock's, whose trunk
now holds the 19 delay stages of the SRAM clock's lead, against the goal of
25.771 mW. The static drop rose from 0.068% to 0.103%, with the macros'
current, against 3%.

Hand-off views
--------------

``make views-deep`` wrote the derivative's models with the guard band of
the other layouts (Runs, Hand-off views at the sign-off corners), and ``make
deep-port-arcs`` compared them at the pins with the layout sign-off run above,
as for the speed grade. Every arc is on the safe side once the chip derates
the block by 5%::

    setup: 263 arcs at the pins, clock-to-output derated by 0.05, least margin +0.054 ns (scan_out[2], output)
    setup: 6 arcs at the pins, clock-to-output derated by 0.05, least margin +0.097 ns (scan_out[16], output)
    hold: 263 arcs at the pins, clock-to-output derated by 0.05, least margin +0.009 ns (fb_rdata[2], min output)
    hold: 6 arcs at the pins, clock-to-output derated by 0.05, least margin +0.019 ns (ring_so, min output)

Against sign-off's own paths with their drivers, at the ports that the
record of the views compares (``flow/port_arcs.py`` without a session), the
slow model's setup and clock-to-output arcs are safe by +0.023 ns at least
(``fb_ready``) and the fast model's hold and minimum clock-to-output arcs by
+0.002 ns at least (``stat_ready``)::

    setup: 9 arcs against sign-off's paths, clock-to-output derated by 0.05, least margin +0.023 ns (fb_ready, output)
    hold: 13 arcs against sign-off's paths, clock-to-output derated by 0.05, least margin +0.002 ns (stat_ready, hold)

The ``job_data`` inputs other than ``job_data[60]`` have no slack of their own
in sign-off's table at the slow corner and were compared at the pins only.

Recorded sign-off
-----------------

A whole sign-off run of the closed layout with ``--record``, at commit
e112640's files (the layout of commit 87946ae), took 1,969 s and wrote the
derivative's rows into ``runs/signoff.csv``::

    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          12 of 12 items passed
    PASS  goals        4 of 4 items passed
    SIGNOFF PASS ice_deep: 30 passed; not applicable: frozen, levels, faults, record

Its figures equal those above. ``make deep-signoff`` then ran at commit
455eeae: it proved the netlist equal, wrote the views again, which the
``rebuilt`` check held equal to the committed ones, and gave SIGNOFF PASS
with the ``record`` check against those rows (31 passed), followed by the
power goal's check and the four-state and scan checks::

    SIGNOFF PASS ice_deep: 31 passed; not applicable: frozen, levels, faults
    check_power_goal: the standard cells' goal met
    scan-sim: all runs passed

The mutants that survive are the stepping's
three, reasoned in ``tb/README.rst``, and 37 of 25,207 compare points of the
rtl check rest on random cycles.

Release 1.7: the banks' own clock tree
--------------------------------------

Release 1.6 reached its lead of 1.5 ns by delaying every flip-flop: 19
``sg13g2_buf_16`` on the flip-flops' trunk and 6 to 11 ``sg13g2_buf_4`` in
front of each macro's clock pin, which put the flip-flops' mean insertion at
3.521 ns (Plan, Deep-residual derivative, Clock of release 1.6, where the old
clock is timed stage by stage on that layout's own database). Release 1.7
gives the banks' clock pins a tree of their own, balanced by construction,
and leaves the flip-flops' tree as the tree builder makes it (Plan,
Deep-residual derivative, Clock). Placement and the stages before the tree
are unchanged, so every layout below shares release 1.6's placement, and its
DEF up to the tree.

Placement and global route
~~~~~~~~~~~~~~~~~~~~~~~~~~

The placement was judged first, against the plan's arrangement, which had
the job intake, the scheduler, the code generator and the chip mapper at the
band's west end. In the placement the job intake lies 0.34 to 0.99 mm from
the west edge, the scheduler 0.99 to 1.61 mm, the code generator and the
pulse shaper in the band's middle, and the lanes, the FIFO and the finger port
2.3 to 2.6 mm from the west edge (10th to 90th percentile of each unit's
cells, from the placed DEF). The worst paths with ideal clocks are the reads
of the banks, the port paths keep at least 0.86 ns at the slow corner (the
``job_`` inputs, in the closed layout's sign-off below), and the congestion
map is at most full only along the bank pin edges, not at the band's west
end or at the logic in its middle:

.. image:: ../doc/images/ice_deep_congestion.png

So no unit was bounded to a region, and the plan's arrangement was written
again from the placement. The map is the open global router's on the closed
layout's global route (``make deep-congestion-image``), and
``doc/images/ice_deep.png`` is the closed layout with its spare groups.

The trees
~~~~~~~~~

Four trees of the banks' clock were laid out to global route and judged
there, each on the placement above, in a scratch clone at commit 8b26cbd
with the scripts as they stood. Figures are the stage report's at global
route, at the slow corner: the flip-flops' mean and spread, the banks' clock
pins, and the worst read of a bank into its capture registers.

=================================  ==========  ==========  ================  ========
Tree of the banks                  Flip-flops  Spread      Banks' pins       Read
=================================  ==========  ==========  ================  ========
H of ``buf_16``, side branch at    1.695 ns    0.298 ns    0.830 to 0.888    +0.18 ns
the west node
H of ``inv_16``, side branch at    1.735 ns    0.309 ns    0.654 to 0.720    +0.40 ns
the west node
trunk of two ``inv_16`` to the     1.626 ns    0.282 ns    0.780 to 0.848    +0.27 ns
band's middle, shared by both
trees, H below it
H of ``inv_16``, side branch from  1.739 ns    0.331 ns    0.693 to 0.730    +0.39 ns
the top (taken)
=================================  ==========  ==========  ================  ========

The buffers' own delay set the first tree: each ``buf_16`` took 0.13 to 0.20
ns on its branch, where the wire took 0.02 to 0.05 ns. Inverters brought the
banks' pins 0.17 ns earlier. The shared trunk removes the derate on its own
1.2 mm, but the tree builder, rooted in the band's middle, made the
flip-flops' tree below it about 0.4 ns shallower, and the lead fell by 0.2
ns. In the
second tree the other three macros' branch loaded the west half, whose banks
came 0.05 ns after the east half's; from the top, every bank's branch
carries the same load, and the banks lie within 0.04 ns. A bound of 0.10 ns
on the tree builder's skew, in place of the stepping's 0.15 ns, gave the
same tree. The fourth tree was taken.

The read's target was not reached. A slack of +0.70 ns needs a lead of
1.33 ns at bank 1 (Plan, Deep-residual derivative, Read budget of the
2048x64), and the flip-flops at their own insertion of about 1.8 ns lead the
banks' pins by 0.94 to 1.03 ns. The next setup paths, from the chip mapper
into the pulse shaper's samples, keep +0.676 ns, so the block's worst setup
would stop there even with the lead. The three other ways that were measured took the
lead lower, and the two that would reach it, 0.3 ns more on every
flip-flop's clock or the capture registers clocked 0.3 ns late, bring back
the chain that this release removes or put the flip-flops' spread near
0.6 ns against its target of 0.30 ns. The best figure stands listed.

The closed layout
~~~~~~~~~~~~~~~~~

The layout with the fourth tree ran through routing, the spare stage and the
closing stage. The closing stage left every net whole (no split net before
or after), and gave +0.410 ns of setup and +0.090 ns of hold by its own
report. The scratch clone's DEF and the one that commit afdf021 builds are
the same byte for byte. A timing sign-off run of it (``--only timing``)
passed all 8 groups::

    PASS  clocks       16 of 16 items passed
    figures: setup_slack_ns=0.3317 hold_slack_ns=0.041224 clock_latency_ns=1.791 clock_skew_ns=0.295 port_skew_ns=0.120

The worst setup path is the read of bank 1 into ``ahead_data[44]``, +0.332
ns, as the budget expects: bank 1's pin is the latest of the eight (0.847
ns), and its earliest capture register sits at the flip-flops' mean (1.786
against 1.791 ns), where most capture registers lie 0.03 to 0.15 ns after
it. The worst hold path is at the fast corner,
+0.041 ns. ``make deep-clock-lead`` measured each bank's lead on the same
run's files:

=========  ==========  ==========  ==========  ==========
Bank       Pin, slow   Lead, slow  Pin, fast   Lead, fast
=========  ==========  ==========  ==========  ==========
0          0.819       0.973       0.482       0.327
1          0.847       0.944       0.502       0.306
2          0.820       0.972       0.484       0.325
3          0.841       0.950       0.499       0.310
4          0.776       1.015       0.446       0.363
5          0.769       1.022       0.445       0.364
6          0.767       1.025       0.442       0.367
7          0.769       1.023       0.444       0.365
=========  ==========  ==========  ==========  ==========

The flip-flops' mean is 1.791 ns at the slow corner (1.685 to 1.980 ns) and
0.809 ns at the fast one (0.766 to 0.873 ns), so every bank lies in the
planned windows of 0.90 to 1.10 ns and 0.25 to 0.40 ns. The decision
memory and the user table lead by 1.058 to 1.063 ns and 0.380 to 0.385 ns.
The same script on release 1.6's sign-off run failed, as it must, with all
eight banks outside both windows (leads of 1.435 to 1.653 ns at the slow
corner and 0.690 to 0.753 ns at the fast one).

Sign-off of the closed layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A whole sign-off run with ``--record`` at commit eb62f2e, the layout of
commit afdf021 with its views committed, took 1,216 s and wrote the
derivative's rows into ``runs/signoff.csv``::

    PASS  drc          3 of 3 items passed
    PASS  lvs          12 of 12 items passed
    PASS  goals        4 of 4 items passed
    SIGNOFF PASS ice_deep: 30 passed; not applicable: frozen, levels, faults, record
    figures: setup_slack_ns=0.3317 hold_slack_ns=0.041224 power_mw=28.243 die_area_um2=9.0725e+06 bench_pass_cycles=669

``scripts/check_power_goal.py`` gave 19.603 mW for the standard cells
against the goal of 25.771 mW. On the same run, ``make deep-clock-lead``
gave the table above, ``make deep-port-arcs`` found every arc of the new
models on the safe side at the pins (setup, 263 arcs, by +0.067 ns at least,
``scan_out[10]``; hold, 263 arcs, by +0.008 ns at least, ``fb_rdata[23]``;
the six ``ring_clk`` arcs of each by +0.098 and +0.017 ns), ``make
deep-equiv`` proved the netlist equal to the patched RTL, and ``make
deep-checks`` passed the four-state check on the RTL and the netlist and the
scan shift through all 17 chains.

Removing the chain and the pads was expected to save their 0.788 mW and the
difference between the old spine's 0.598 mW and the new tree's, which
sign-off gives as 0.393 mW for its 20 cells, 0.993 mW in all. The standard
cells took 1.023 mW less, 19.603 against 20.626 mW, of which 0.984 mW is
the clock group's (4.583 against 5.567 mW). The flip-flops' tree is the same
size as before, 1,615 cells taking 3.983 against 3.975 mW.

==============================  ======================  ======================
Figure                          Release 1.6             Release 1.7
==============================  ======================  ======================
flip-flops' mean insertion,     3.520, 1.593 ns         1.791, 0.809 ns
slow and fast
flip-flops' spread (clock       0.275 ns                0.295 ns
skew)
port skew                       0.127 ns                0.120 ns
banks' clock pins, slow         1.87 to 2.09 ns         0.77 to 0.85 ns
lead of the banks, slow         1.435 to 1.653 ns       0.944 to 1.025 ns
lead of the banks, fast         0.690 to 0.753 ns       0.306 to 0.367 ns
cells of the macro clock        26 spine, 94 pads,      20 ``inv_16``
                                19 chain
setup, slow and fast            +0.764, +3.164 ns       +0.332, +3.192 ns
hold, slow and fast             +0.264, +0.049 ns       +0.310, +0.041 ns
power, workload at 27           29.266 mW               28.243 mW
standard cells                  20.626 mW               19.603 mW
macros                          8.640 mW                8.640 mW
static IR drop                  0.103%                  0.086%
utilization with spares         56.26%                  56.21%
placed cells                    46,653                  46,459
spare groups, farthest cell     199, 136.2 um           195, 140.7 um
wire length                     4.962 m                 4.966 m
sustained, uncontended pass     669, 642 cycles         669, 642 cycles
==============================  ======================  ======================

Every other target of the derivative is unchanged: the outline, die and pin
map, the budgets, the routing layers and the grid. The setup target of
+0.70 ns is missed by 0.37 ns, with the cause given above.

Not run
-------

The kit's density rules were not run on the derivative, as on every layout.
The release run of 1.6 rebuilt the derivative with the same DEF and gave the
same figures (Runs, Release 1.6). Its extra DRC rules were stopped on memory
before their extra group ended (Runs, The kit's whole DRC deck), and have not
yet been run on the layout of release 1.7.
