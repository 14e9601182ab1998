Hand-off views at the sign-off corners
======================================

The first views (``make handoff`` at commit d1ffbd5) were written from the
kit's nominal extraction at every corner, while sign-off times the slow corner
with maximum RC and the fast corner with minimum RC. The kit's rules are
nominal only, and sign-off derives the two corners by scaling their
capacitance by 1.12 and 0.88 with the same resistance (its ``corners`` check
says so in its note). ``flow/views.tcl`` now does the same: in a session of
its own for each corner, it extracts the routed database with the kit's
rules, writes the SPEF with the corner's capacitance unit, reads it back and
writes the timing model, and at the typical corner the abstract LEF.

The views were written by ``make views`` and ``make views-final`` at commit
bebfad7 (layouts of the base revision and of round 1 of the clock raise, with
DEF hashes equal to those of the recorded sign-off runs), on one core each.
Each revision took about 90 seconds for its three corners.

Parasitics
----------

==================================  ===============  ===============
Wire capacitance, slow corner       base revision    final revision
==================================  ===============  ===============
hand-off SPEF                       894.5 pF         894.2 pF
sign-off extraction                 888.7 pF         888.4 pF
==================================  ===============  ===============

The router's extractor gives 0.65% more capacitance than the one that
sign-off runs, with the same rules and cut resistances, on the same layout.
The difference was not traced further.

Port arcs against sign-off
--------------------------

``flow/port_arcs.py`` reads a slow model and the sign-off run's timing table
of the same revision (``timing/func/slow_1p08V_125C/sta.tsv``). For an input
it turns the port's sign-off slack into the setup that the model should
carry, and for an output into the clock-to-output delay, with the period,
the setup uncertainty, the port budget and the clock's arrival at the
reference pin of the budgets. The timing table gives that pin's latency
midway between its early and late arrival (2.618 ns), while the timer starts
and ends a setup path at the budget from the late arrival (2.749 ns, the
midpoint times the late derate of 1.05). The ``ring_shift`` paths of
sign-off's ``setup.rpt`` start at the late arrival of their own reference
pin, and a timer session on the base revision's sign-off database (its
libraries and SPEF, the release's constraints, ``report_checks`` through
each port) ends the ``job_ready`` path there, at 3.870 ns. The model is read
at 40 ps of transition and 10 fF of external load. The table is from the
base revision; the final revision gives the same model and sign-off
figures, with budgets and slacks smaller by the change of the period.

================  ========  =======  =========  ========  ==========
Port              Arc       Budget   Sign-off   Model     Difference
================  ========  =======  =========  ========  ==========
``job_valid``     setup     4.985    0.501      0.604     +0.103
``job_data[60]``  setup     4.985    0.079      0.189     +0.109
``stat_ready``    setup     4.985    0.293      0.411     +0.118
``fb_req``        setup     4.050    -0.141     -0.162    -0.021
``job_ready``     output    4.985    3.870      3.574     -0.296
``stat_valid``    output    4.985    3.524      3.238     -0.286
``stat_data[0]``  output    4.985    3.556      3.273     -0.282
``fb_ready``      output    4.050    4.326      3.980     -0.346
``fb_rvalid``     output    4.050    3.687      3.375     -0.313
``fb_rdata[0]``   output    4.050    4.412      4.069     -0.343
================  ========  =======  =========  ========  ==========

Times in ns at 10.016 ns. With the nominal parasitics of the first views the
differences were +0.020, +0.088, +0.140 and -0.026 for the inputs and -0.38
to -0.78 for the outputs, the outputs read at 10 fF without the wire inside
the block (the model's load axis counts that wire, up to 84 fF on
``fb_rvalid``). These come from the first version of the script, which
counted from the midpoint latency, shifted here by the 0.131 ns between the
two arrivals.

The setup arcs of ``job_valid``, ``job_data[60]`` and ``stat_ready`` lie
0.10 to 0.12 ns above sign-off's, on the safe side. Sign-off lists an input
only where it starts the worst path to an endpoint, so its figure for
``fb_req`` (14 endpoints) is a bound and the model's worst path from that
pin ends elsewhere. Every clock-to-output arc is 7.6 to 8.5% below
sign-off's path. The model writer applies the SDC's derates to the input
arcs and leaves them out of the output arcs (a model written with the
derates at 1.0 had the same output arcs), which accounts for a factor of
1.05. The remaining 0.11 to 0.14 ns, and the margin of the setup arcs, fit a
clock that reaches the block's registers about 0.1 ns sooner in the model
than in sign-off. The cause was not traced. The chip derates the block as it
derates a cell (Integration, Views), which takes about 0.03 ns more from the
input arcs and leaves the output arcs 0.12 to 0.15 ns below sign-off's
paths.

Hold arcs against sign-off
--------------------------

With ``--check hold`` the script reads a fast model and the timing table of
the fast corner (``timing/func/fast_1p32V_m40C/sta.tsv``, one line for each
endpoint with the slack, endpoint and startpoint of its worst path). For an
input it turns the port's hold slack into the hold time that the model
should carry, and for an output into the minimum clock-to-output delay, with
the hold uncertainty (0.05 ns), the minimum budget of every port (0 ns) and
the early arrival at the reference pin (1.060 ns, the midpoint of 1.115 ns
times the early derate of 0.95). The ``ant_data`` paths of sign-off's
``hold.rpt`` start there, and the same timer session, at the fast corner,
ends the ``stat_valid`` and ``stat_data[0]`` paths there. The model's figure
for an output is the smaller of rise and fall in the early clock-to-output
arc, which the model writer marks with an ``sdf_cond``. The model is read at
20 ps of transition at the data pins, 36 ps at ``clk`` and 10 fF of external
load, the transitions of sign-off's fast-corner port paths.

The models are those in ``build/views/base`` and ``build/views/final``, and
the timing tables those of the sign-off runs of the base revision (``ice``,
10.016 ns) and the final revision (``ice_eco1``, 9.645 ns) made by the
clean-clone release run of release 1.0 (commit 87049ea). The table is from
the base revision. The final revision gives the same figures within 1 ps.

================  ==========  =========  ========  ==========
Port              Arc         Sign-off   Model     Difference
================  ==========  =========  ========  ==========
``job_valid``     hold        0.819      0.722     -0.098
``job_data[60]``  hold        0.891      0.795     -0.097
``stat_ready``    hold        0.709      0.630     -0.079
``fb_req``        hold        0.655      0.697     +0.042
``ant_valid``     hold        0.733      0.744     +0.012
``ant_frame``     hold        0.669      0.729     +0.060
``ant_data[0]``   hold        0.875      0.778     -0.098
``job_ready``     min output  1.386      1.372     -0.014
``stat_valid``    min output  1.329      1.313     -0.016
``stat_data[0]``  min output  1.346      1.333     -0.013
``fb_ready``      min output  1.538      1.515     -0.023
``fb_rvalid``     min output  1.362      1.336     -0.026
``fb_rdata[0]``   min output  1.556      1.539     -0.018
================  ==========  =========  ========  ==========

Times in ns. Sign-off's figure for an input is the least hold that the pin
needs, because the table lists the pin only where it starts the worst path
to an endpoint. For every input but ``fb_req`` the timer session's worst
hold path from the pin has the listed slack. From ``fb_req`` it has 0.247 ns
(to an endpoint where another start is worse), which asks 0.763 ns of the
model, 0.07 ns more than it carries.

The hold arcs of ``job_valid``, ``job_data[60]``, ``stat_ready``,
``ant_data[0]`` and ``fb_req`` are 0.07 to 0.10 ns short, about as much as
the setup arcs stand above sign-off's, which fits the same early clock in
the model. A chip-level hold check with the model would pass a path into
these pins that arrives up to 0.10 ns too early. The chip must therefore
hold the block's inputs to their minimum budget of 0 ns, at which sign-off
leaves at least 0.118 ns of slack, or add 0.10 ns of hold margin there. The
minimum clock-to-output arcs are 0.013 to 0.026 ns below sign-off's paths,
which is on the safe side for hold at the receiving end.

Not checked
-----------

The setup arcs of the fast models, the hold arcs of the slow models and the
``ring_`` and ``scan_`` ports were not compared with sign-off, and each
corner was read at one transition and load. The timer session was run on
the base revision only. The typical models are written from nominal
parasitics, for which sign-off has no slack table of its own at the port
budgets.

Speed grade
-----------

The grade's models in ``views/grade32`` were compared with the grade's
sign-off run (``ice_grade32`` at 8.138 ns, setup +0.433 ns and hold
+0.096 ns), both made in the release run of release 1.2 at commit 1b7b2ed,
the models by ``make handoff`` and the sign-off run by ``make signoff``. The
three committed models are equal to the run's ``build/views/grade32`` by
``cmp``. The script reads the grade's budgets from the run's timing tables
(4.050 ns for ``job_`` and ``stat_``, 3.628 ns for ``ant_``, 3.291 ns for
``fb_`` and 3.255 ns for ``scan_``), so it needs only the period. Its
``--clock`` option compares the ports of ``ring_clk`` at 40 ns: the ``ring_``
ports and ``scan_in[16]`` and ``scan_out[16]``, with 16 ns budgets.

Every port with a budget was compared, not a sample.
Sign-off's table at the slow corner lists no setup slack for 61 of the 65
``job_`` inputs, 13 of the 14 ``fb_`` inputs, ``ring_si`` and
``ring_update``, and it lists ``ant_valid`` and ``ant_frame`` 0.71 and
0.96 ns above their worst paths. At the fast corner it lists no ``ring_``
input, and ``fb_req`` and ``stat_ready`` 0.071 and 0.050 ns above their
worst paths. A timer session in the router's binary therefore read the run's
DEF, the corner's libraries and SPEF and the run's ``effective.sdc``, with
the reference pins of the budgets that sign-off chose and its loads in fF,
and found the worst path from each input and to each output
(``find_timing_paths``). With ``--session`` the script takes the inputs'
slacks from that session, so no input figure below is a bound. The session's
worst slacks lie within 1.7 ps of sign-off's, and where the table lists the
same path from an input the slacks agree within 2.5 ps. Its output slacks on
``clk`` are 0.12 to 0.15 ns lower at the slow corner and 0.05 to 0.06 ns
lower at the fast one, those on ``ring_clk`` up to 0.011 ns. The router's
timer ends an output path at the reference pin's early arrival plus the
credit of the clock path that it shares with the launching register, while
sign-off's slacks match an end at the late arrival. The gap therefore
shrinks where that credit is larger. At ``scan_out[8]``, ``scan_out[12]``
and ``scan_out[13]``, with 0.16 to 0.20 ns of credit at the slow corner
against 0.11 to 0.14 ns at the other outputs of ``clk``, the session is
0.06 to 0.10 ns lower at the slow corner and 0.03 to 0.04 ns lower at the
fast one. The outputs therefore keep sign-off's slacks, and the session's
data arrival at every output lies within 2.5 ps of the figure that the
script derives from them.

Sign-off drives every input, ``clk`` included, with ``sg13g2_buf_4``, and
the delay of that cell into the pin's net is part of each path. A chip that
times the block with its model adds the delay of its own driver into the
model's pin capacitance, which holds the block's wire. Some of the grade's
pins carry long nets (290 fF at ``scan_in[15]``, 187 fF at ``fb_addr[9]``
in the slow model), into which the cell takes up to 0.250 ns at the slow
corner. The session reads that delay from each worst path and from the clock
paths (at ``clk`` 0.048 ns late and 0.043 ns early at the slow corner, 0.022
and 0.020 ns at the fast one), and the script takes it out of sign-off's
figure to give the figure at the pins. The model is read at each input's
transition in the session (33 to 471 ps at the slow corner, 11 to 95 ps at
the fast one), at 79 and 36 ps at ``clk``, at 108 and 48 ps at
``ring_clk``, and at 10 fF of external load. Without ``--clock`` and
``--session`` the script works as before. On the base revision's case above,
with the base revision's sign-off run of the same release run, it gives the
two port tables above digit for digit.

``make port-arcs-grade32`` runs the session (``flow/port_session.tcl``) at
the slow and the fast corner, each in a session of its own, and then the
script with ``--session`` on every port with a budget of ``clk`` and of
``ring_clk``. The script's ``--groups`` option adds the worst port, the
spread and the margin of each group below its port lines. The target reads
the sign-off run in ``PORT_ARCS_SIGNOFF`` (by default
``build/signoff/ice_grade32``, which ``make signoff`` writes) and the models
in ``PORT_ARCS_VIEWS`` whose names end in ``PORT_ARCS_PERIOD_NAME`` (by
default ``views/grade32`` and ``122p88MHz``), at ``PORT_ARCS_PERIOD`` (by
default 8.138 ns). It writes the session's tables
(``ports_slow.tsv``, ``ports_fast.tsv``), their logs and the script's output
(``setup_clk.txt``, ``setup_ring_clk.txt``, ``hold_clk.txt``,
``hold_ring_clk.txt``) to ``PORT_ARCS_DIR``, by default
``build/views/port_arcs``. It stops if a file of the run or a model is
missing, or if a session or the script fails. The figures of this section
were made by the target on the grade's sign-off run of the release run,
whose checkout is ``<release run>``::

    make port-arcs-grade32 PORT_ARCS_SIGNOFF=<release run>/build/signoff/ice_grade32

The target took about 5 seconds. The comparisons of the session with
sign-off's tables above were read from the session's tables and the run's
``sta.tsv`` files, outside the target.

Setup and clock-to-output arcs of the slow model, at the worst port of each
group:

==========  ==========  =====  ================  ========  =======  =======  =======  ==========  ================
Group       Arc         Ports  Worst port        Sign-off  Drivers  At pins  Model    Difference  All ports
==========  ==========  =====  ================  ========  =======  =======  =======  ==========  ================
``job_``    setup       65     ``job_data[12]``  -0.566    +0.036   -0.530   -0.563   -0.033      -0.033 to +0.020
``stat_``   setup       1      ``stat_ready``    0.321     +0.024   0.345    0.367    +0.022      +0.022
``ant_``    setup       66     ``ant_data[27]``  -1.162    -0.079   -1.241   -1.266   -0.025      -0.025 to +0.019
``fb_``     setup       14     ``fb_addr[9]``    -1.197    -0.153   -1.351   -1.367   -0.016      -0.016 to +0.023
``scan_``   setup       16     ``scan_in[15]``   -0.990    -0.207   -1.196   -1.244   -0.048      -0.048 to +0.014
``ring_``   setup       3      ``ring_si``       0.750     -0.130   0.621    0.590    -0.030      -0.030 to +0.041
chain 16    setup       1      ``scan_in[16]``   -0.024    +0.052   0.029    0.029    +0.000      +0.000
``job_``    output      1      ``job_ready``     3.613     -0.048   3.565    3.407    -0.158      -0.158
``stat_``   output      17     ``stat_valid``    3.800     -0.048   3.752    3.592    -0.161      -0.161 to -0.142
``fb_``     output      66     ``fb_rdata[15]``  4.746     -0.048   4.698    4.484    -0.214      -0.214 to -0.150
``scan_``   output      16     ``scan_out[3]``   6.036     -0.048   5.988    5.677    -0.311      -0.311 to -0.161
``ring_``   output      1      ``ring_so``       2.745     -0.068   2.677    2.529    -0.148      -0.148
chain 16    output      1      ``scan_out[16]``  2.215     -0.068   2.148    2.035    -0.112      -0.112
==========  ==========  =====  ================  ========  =======  =======  =======  ==========  ================

Hold and minimum clock-to-output arcs of the fast model:

==========  ==========  =====  ================  ========  =======  =======  =======  ==========  ================
Group       Arc         Ports  Worst port        Sign-off  Drivers  At pins  Model    Difference  All ports
==========  ==========  =====  ================  ========  =======  =======  =======  ==========  ================
``job_``    hold        65     ``job_data[44]``  0.783     -0.020   0.763    0.762    -0.001      -0.001 to +0.012
``stat_``   hold        1      ``stat_ready``    0.705     -0.016   0.690    0.688    -0.001      -0.001
``ant_``    hold        66     ``ant_data[55]``  0.743     -0.012   0.731    0.730    -0.002      -0.002 to +0.012
``fb_``     hold        14     ``fb_addr[10]``   0.801     +0.009   0.810    0.813    +0.002      +0.002 to +0.024
``scan_``   hold        16     ``scan_in[4]``    0.715     -0.007   0.708    0.708    0.000       0.000 to +0.041
``ring_``   hold        3      ``ring_shift``    -0.093    +0.020   -0.074   -0.055   +0.018      +0.018 to +0.022
chain 16    hold        1      ``scan_in[16]``   0.153     -0.022   0.130    0.132    +0.002      +0.002
``job_``    min output  1      ``job_ready``     1.375     -0.020   1.355    1.431    +0.075      +0.075
``stat_``   min output  17     ``stat_valid``    1.426     -0.020   1.406    1.485    +0.078      +0.072 to +0.078
``fb_``     min output  66     ``fb_rdata[1]``   1.554     -0.020   1.535    1.626    +0.091      +0.077 to +0.091
``scan_``   min output  16     ``scan_out[9]``   1.732     -0.020   1.712    1.808    +0.096      +0.073 to +0.096
``ring_``   min output  1      ``ring_so``       0.930     -0.023   0.906    0.947    +0.040      +0.040
chain 16    min output  1      ``scan_out[16]``  0.788     -0.023   0.765    0.800    +0.035      +0.035
==========  ==========  =====  ================  ========  =======  =======  =======  ==========  ================

Times in ns. The drivers' column is what the chip adds itself, the
difference is the model less the figure at the pins, and the last column
gives the difference over every port of the group. ``scan_`` holds chains 0
to 15, on ``clk`` in ``func``, and chain 16 runs on ``ring_clk``.

At the pins, the setup arcs lie within -0.048 and +0.041 ns of sign-off's
worst paths and the hold arcs within -0.002 and +0.041 ns, so the model's
constraint arcs follow sign-off closely. The clock-to-output arcs are 0.11
to 0.31 ns below sign-off's paths and the minimum clock-to-output arcs 0.035
to 0.096 ns above them. Both fit the finding above that the model writer
leaves the SDC's derates out of the output arcs: with the chip's derate of
the block by 5% (Integration, Views), the clock-to-output arcs lie between
-0.032 and +0.038 ns of sign-off's paths at the pins, and the minimum ones
between -0.012 and +0.011 ns.

When the chip times the grade from these models, with that derate and with
its own drivers into the models' pin capacitances, it must add the margins
below to its checks at the block's pins: the setup margin to the model's
setup arc, the hold margin to its hold arc, the clock-to-output margin to its
late delay, and the minimum clock-to-output margin taken off its early
delay. Each is the worst shortfall of the group after the derate, rounded up
to the next 0.01 ns. A group that falls within 3 ps of sign-off on the safe
side, the agreement of the session with sign-off, gets 0.01 ns. Without the
derate the clock-to-output margins would be 0.12 to 0.32 ns and the minimum
ones 0.04 to 0.10 ns.

===========================  =======  ===============  =======  ===============
Group                        Setup    Clock-to-output  Hold     Minimum
                                                                clock-to-output
===========================  =======  ===============  =======  ===============
``job_``                     0.04     0                0.01     0.01
``stat_``                    0        0                0.01     0.01
``ant_``                     0.03     no outputs       0.01     no outputs
``fb_``                      0.02     0                0.01     0.02
``scan_``, chains 0 to 15    0.05     0.04             0.01     0.01
``ring_``                    0.03     0.03             0        0
``scan_``, chain 16          0.01     0.02             0.01     0
===========================  =======  ===============  =======  ===============

Margins in ns, from the two tables above and the derate, as the margin
column of the target's group lines gives them.

By the revisions' method (the table's slacks, with 40 ps at the slow
corner and 20 and 36 ps at the fast one) the grade's ports of the revisions'
tables give setup arcs +0.039 to +0.079 ns from sign-off (``job_data[60]``
has no slack in the table), clock-to-output arcs -0.221 to -0.266 ns, hold
arcs -0.019 to +0.059 ns and minimum clock-to-output arcs +0.055 to
+0.069 ns, against -0.021 to +0.118, -0.282 to -0.346, -0.098 to +0.060
and -0.013 to -0.026 ns for the base revision. These figures of the grade
come from the script alone, without ``--session``. For the base revision the
target was run on its sign-off run of the same release run::

    make port-arcs-grade32 PORT_ARCS_SIGNOFF=<release run>/build/signoff/ice \
      PORT_ARCS_VIEWS=views/base PORT_ARCS_PERIOD=10.016 PORT_ARCS_PERIOD_NAME=99p84MHz \
      PORT_ARCS_DIR=build/views/port_arcs_base

Its port lines give for those ports at the pins setup arcs +0.049 to
+0.095 ns, clock-to-output arcs -0.044 to -0.074 ns after the derate, hold
arcs -0.081 to +0.046 ns, with five of the seven inputs 0.061 to 0.081 ns
short, and minimum clock-to-output arcs -0.006 to +0.007 ns. The drivers
thus account for part of the revisions' differences, but not for their short
hold arcs. The grade's models follow sign-off more closely than the base
revision's at every check but the minimum clock-to-output arcs, which need
the derate to stay on the safe side.

The setup arcs of ``rst_n`` and ``ring_rst_n`` were not compared, because
sign-off bounds these pins by a maximum delay of one ``clk`` period without
clock latency, not by a budget. Neither were the pulse width and period arcs
of the clocks, the setup arcs of the fast model, the hold arcs of the slow
model and the typical model, although the run has a typical timing table.
The ``shift`` mode is not in the models, which are written with the
functional constraints. Each port was read at one transition and each output
at 10 fF. The chip's timer lumps the model's pin capacitance, which gives its
driver more delay than sign-off's cell has into the wired net. That is on
the safe side for setup and not for hold, and it was not measured. The
session was run on the grade's and the base revision's sign-off runs only.

Cut resistance and guard band
-----------------------------

The clock-to-output arcs of the revisions' slow models lay up to 0.15 ns
below sign-off's paths after the chip's derate, and the hold arcs of their
fast models up to 0.10 ns short (Port arcs against sign-off, Hold arcs
against sign-off). The cause is the resistance of the vias. The platform's
RC settings of the stock flow give every cut from Via1 to Via4 2 ohms,
TopVia1 0.4 ohms and TopVia2 0.22 ohms, a tenth of the kit's 20, 4.0 and
2.2 ohms, and the routed databases of the base revision, the final revision
and the status change keep those values. The router's extractor takes the
resistance of a cut from the database, while sign-off's extraction sets the
kit's values first. The closing stages of the grade, the stepping and the
derivative set the kit's values before they extract and write their
databases, which is why the grade's models followed sign-off closely and the
revisions' did not. The statement under Parasitics that both extractions
used the same cut resistances was wrong for the revisions, while its 0.65%
of capacitance stands.

``flow/views.tcl`` now sets the kit's cut resistances (``ECO_CUT_RESISTANCE``,
as the ECO stages do) before it extracts. In the final revision's slow SPEF
the ``clk`` net had 24.4 ohms against 114.9 ohms in sign-off's and now has
114.4 ohms, and the root net ``clknet_0_clk`` 434 ohms against 760, now 758.
The capacitance of every net and the pin capacitances of the models are
unchanged but for the last digit, and the LEF is unchanged. With a band of
zero, the fixed script writes the grade's, the stepping's and the
derivative's models equal to the committed ones but for the band's note, and
changes those of the three revisions. The clock reaches sign-off's reference
pin of the slow corner as follows.

==================================================================  =====  =====
Session on the final revision                                       Early  Late
==================================================================  =====  =====
views, the database's cut resistances                               2.355  2.602
views, the kit's cut resistances                                    2.416  2.670
views, the kit's cut resistances and ``sg13g2_buf_4`` on ``clk``    2.503  2.767
sign-off                                                            2.487  2.749
==================================================================  =====  =====

Times in ns at ``u_job_intake.code_number[23]$_DFFE_PP0P_/CLK``. Sign-off's
figures are its midpoint of 2.618 ns times 0.95 and 1.05. The driver on
``clk`` stands for the chip's own, which the chip adds itself when it times
with the model.

Each candidate of the finding was tried alone on the final revision, in a
session that reads the database, the SDC and the SPEF as the views do, and
the model it wrote was compared by the script as in the first two tables.

====================================  ================  ================  ================  ================
Change in the session                 Setup             Clock-to-output   Hold              Minimum
                                                                                            clock-to-output
====================================  ================  ================  ================  ================
``sg13g2_buf_4`` on ``clk``           0                 0                 0                 0
80 ps of transition at ``clk``        0                 0                 0                 0
ideal clocks                          +2.326 to +2.388  -2.522 to -2.505  -1.096 to -1.061  -1.038 to -1.016
no reconvergence credit               0                 0                 0                 0
derates at 1.0                        -0.247 to -0.213  0                 -0.069 to -0.061  0
nominal capacitance at both corners   -0.083 to +0.022  -0.178 to -0.088  +0.012 to +0.034  +0.037 to +0.069
the kit's cut resistances             -0.072 to -0.046  +0.067 to +0.090  +0.002 to +0.086  +0.069 to +0.089
sign-off's own SPEF                   -0.094 to -0.050  +0.044 to +0.072  -0.006 to +0.082  +0.063 to +0.083
====================================  ================  ================  ================  ================

Moves of the model's arcs in ns, against the model written unchanged, at the
ports of the first two tables. The model writer tabulates its arcs over the
transition at each pin and leaves out the driving cell, the transition, the
reconvergence credit and, in the clock-to-output arcs, the derates. The clock
is propagated in the views session, and an ideal clock moves every arc by the
tree's latency. The reference pin's early and late arrival enter the script,
not the model, and the script's figure for every output lies within 4 ps of
the data arrival that the timer session on sign-off's files reports, on the
final revision and the derivative. Of the changes, only the kit's cut
resistances move the arcs towards sign-off by about the gap, as sign-off's
own SPEF does, and they leave every capacitance as it was.

After the fix, compared at the pins at every port with a budget as for the
grade, the models of the six layouts still fall up to 0.140 ns short at
setup (the derivative's ``ring_shift``), 0.091 ns at the clock-to-output
after the derate (the derivative's ``scan_out[5]``), 0.006 ns at hold and
0.012 ns at the minimum clock-to-output. A views session that reads
sign-off's own SPEF instead gives models within 1 ps of sign-off at the pins
on the final revision and the derivative, except for setup at inputs with
long nets (up to 0.047 ns, at the derivative's ``scan_in[14]``), where the
chip's lumped pin capacitance stands for sign-off's driver into the wired
net. The rest is the router's extractor. On nets of more than 22 fF it gives
0.93 to 1.14 times sign-off's capacitance (median 0.998, 0.5 to 0.65% more
in all), and on the derivative's ``ring_so`` path 4 to 5% less than
sign-off. A full cure would take sign-off's extraction into the views. The
models carry a guard band instead.

The views script raises every setup, hold and late clock-to-output table of
a model by the band, lowers the early clock-to-output tables (those with an
``sdf_cond``) by it, and notes the band in a comment at the head of the
model. The band is ``ICE_GUARD_BAND`` in ``flow/views.mk``, the same for
every layout and corner. Each figure is the worst shortfall over the six
layouts after the fix, plus the 3 ps of the session's agreement with
sign-off, divided by 1.05 or 0.95 for the clock-to-output arcs, which the
chip derates together with the band, and rounded up to 0.01 ns. The
shortfalls were taken in both forms of the comparison, at the pins with
``--session`` and against sign-off's paths with its drivers, so that the
models are on the safe side by either.

===========================  ====================================  ====================================  =====
Arc                          At the pins                           Against sign-off's paths              Band
===========================  ====================================  ====================================  =====
setup                        0.140, derivative, ``ring_shift``     0.135, stepping, ``fb_req``           0.15
clock-to-output              0.091, derivative, ``scan_out[5]``    0.078, derivative, ``job_ready``      0.09
hold                         0.006, derivative, ``fb_addr[10]``    0.023, stepping, ``ant_data[0]``      0.03
minimum clock-to-output      0.012, revisions, ``fb_rdata[4]``     none                                  0.02
===========================  ====================================  ====================================  =====

Shortfalls in ns of the models written by the fixed script with a band of
zero, the clock-to-output arcs after the derate. Against sign-off's paths
the ports are those of the first two tables, without ``job_data[60]`` at
setup on the grade, the stepping and the derivative, whose tables list no
slack for it.

``flow/port_arcs.py`` now prints for each arc the margin on the safe side
(``safe by``), with the chip's derate on the clock-to-output arcs and at the
pins with ``--session``, and ends with the least margin. It exits with 1 if
any compared arc is on the unsafe side. On the committed models of the final
revision it does so in both forms (``7 of 10 setup arcs on the unsafe
side``, ``4 of 13 hold arcs``), and ``make port-arcs-grade32`` stops on the
grade's committed models with ``126 of 262 setup arcs on the unsafe side``.
On the new models of the grade the target passes, with least margins of
+0.063 ns at setup and +0.008 ns at hold.

Least margin in ns at the pins, over the 268 arcs of each check, before and
after:

================  ==================  ==================  ==================  ==================
Layout            Setup               Clock-to-output     Hold                Minimum
                                                                              clock-to-output
================  ==================  ==================  ==================  ==================
base revision     -0.096 / +0.099     -0.175 / +0.068     -0.117 / +0.026     +0.034 / +0.007
final revision    -0.096 / +0.099     -0.175 / +0.068     -0.117 / +0.025     +0.034 / +0.007
status change     -0.095 / +0.099     -0.175 / +0.069     -0.120 / +0.025     +0.034 / +0.007
speed grade       -0.048 / +0.102     -0.031 / +0.063     -0.002 / +0.028     -0.011 / +0.008
stepping          -0.057 / +0.093     -0.035 / +0.060     -0.004 / +0.026     -0.008 / +0.011
derivative        -0.140 / +0.010     -0.091 / +0.004     -0.006 / +0.024     -0.002 / +0.017
================  ==================  ==================  ==================  ==================

Least margin in ns against sign-off's paths, at the ports of the first two
tables, before and after:

================  ==================  ==================  ==================  ==================
Layout            Setup               Clock-to-output     Hold                Minimum
                                                                              clock-to-output
================  ==================  ==================  ==================  ==================
base revision     -0.021 / +0.057     -0.147 / +0.036     -0.098 / +0.010     +0.080 / +0.032
final revision    -0.021 / +0.057     -0.147 / +0.036     -0.098 / +0.010     +0.080 / +0.032
status change     -0.021 / +0.057     -0.147 / +0.036     -0.100 / +0.010     +0.081 / +0.032
speed grade       +0.039 / +0.189     -0.059 / +0.035     -0.019 / +0.011     +0.012 / +0.031
stepping          -0.135 / +0.015     -0.062 / +0.032     -0.023 / +0.007     +0.014 / +0.033
derivative        +0.021 / +0.171     -0.078 / +0.017     -0.021 / +0.009     +0.019 / +0.038
================  ==================  ==================  ==================  ==================

The final revision and the derivative by port group, at the pins:

=========  ==========  =====  ======  ======  ==========  ==========  ==================================
Group      Arc         Ports  Final   Final   Derivative  Derivative  Worst port after
                              before  after   before      after       (final, derivative)
=========  ==========  =====  ======  ======  ==========  ==========  ==================================
``job_``   setup       65     -0.004  +0.117  -0.006      +0.144      ``job_data[16]``, ``job_data[9]``
``stat_``  setup       1      +0.074  +0.171  +0.032      +0.182      ``stat_ready``
``ant_``   setup       66     -0.096  +0.099  -0.021      +0.129      ``ant_frame``, ``ant_valid``
``fb_``    setup       14     +0.064  +0.146  -0.031      +0.119      ``fb_addr[3]``, ``fb_addr[5]``
``scan_``  setup       16     -0.039  +0.102  -0.074      +0.076      ``scan_in[11]``, ``scan_in[14]``
``job_``   output      1      -0.045  +0.121  -0.007      +0.088      ``job_ready``
``stat_``  output      17     -0.055  +0.112  -0.011      +0.083      ``stat_data[4]``, ``stat_data[1]``
``fb_``    output      66     -0.082  +0.103  -0.002      +0.093      ``fb_rdata[38]``, ``fb_rdata[30]``
``scan_``  output      16     -0.175  +0.068  -0.091      +0.004      ``scan_out[10]``, ``scan_out[5]``
``ring_``  setup       3      -0.003  +0.127  -0.140      +0.010      ``ring_si``, ``ring_shift``
chain 16   setup       1      +0.018  +0.137  +0.003      +0.153      ``scan_in[16]``
``ring_``  output      1      -0.032  +0.117  -0.062      +0.032      ``ring_so``
chain 16   output      1      -0.054  +0.107  -0.080      +0.015      ``scan_out[16]``
``job_``   hold        65     -0.117  +0.026  -0.005      +0.025      ``job_data[53]``, ``job_data[54]``
``stat_``  hold        1      -0.061  +0.032  -0.004      +0.026      ``stat_ready``
``ant_``   hold        66     -0.091  +0.025  -0.005      +0.025      ``ant_data[42]``, ``ant_data[14]``
``fb_``    hold        14     -0.085  +0.030  -0.006      +0.024      ``fb_addr[10]``
``scan_``  hold        16     -0.079  +0.030  -0.003      +0.027      ``scan_in[14]``, ``scan_in[4]``
``job_``   min output  1      +0.062  +0.013  +0.003      +0.022      ``job_ready``
``stat_``  min output  17     +0.057  +0.011  -0.002      +0.017      ``stat_data[10]``
``fb_``    min output  66     +0.066  +0.007  -0.001      +0.018      ``fb_rdata[4]``, ``fb_rdata[20]``
``scan_``  min output  16     +0.072  +0.015  +0.005      +0.024      ``scan_out[12]``, ``scan_out[0]``
``ring_``  hold        3      -0.013  +0.042  +0.024      +0.054      ``ring_shift``
chain 16   hold        1      -0.017  +0.044  +0.000      +0.030      ``scan_in[16]``
``ring_``  min output  1      +0.034  +0.007  +0.019      +0.038      ``ring_so``
chain 16   min output  1      +0.044  +0.011  +0.025      +0.044      ``scan_out[16]``
=========  ==========  =====  ======  ======  ==========  ==========  ==================================

Least margin of each group in ns. The final revision's ports of the first
two tables, against sign-off's paths:

================  ==========  ========  ========  ========  ========  ========
Port              Arc         Sign-off  Model     Model     Margin    Margin
                                        before    after     before    after
================  ==========  ========  ========  ========  ========  ========
``job_valid``     setup       0.501     0.604     0.697     +0.103    +0.196
``job_data[60]``  setup       0.079     0.189     0.293     +0.109    +0.213
``stat_ready``    setup       0.293     0.411     0.509     +0.118    +0.216
``fb_req``        setup       -0.141    -0.162    -0.085    -0.021    +0.057
``job_ready``     output      3.870     3.574     3.732     -0.117    +0.049
``stat_valid``    output      3.524     3.238     3.395     -0.124    +0.041
``stat_data[0]``  output      3.556     3.273     3.430     -0.119    +0.046
``fb_ready``      output      4.326     3.980     4.160     -0.147    +0.042
``fb_rvalid``     output      3.687     3.375     3.546     -0.144    +0.036
``fb_rdata[0]``   output      4.412     4.069     4.242     -0.140    +0.042
``job_valid``     hold        0.819     0.722     0.838     -0.098    +0.018
``job_data[60]``  hold        0.891     0.795     0.902     -0.097    +0.010
``stat_ready``    hold        0.709     0.630     0.723     -0.079    +0.014
``fb_req``        hold        0.655     0.698     0.808     +0.042    +0.153
``ant_valid``     hold        0.733     0.744     0.817     +0.012    +0.084
``ant_frame``     hold        0.669     0.729     0.761     +0.060    +0.092
``ant_data[0]``   hold        0.875     0.778     0.891     -0.098    +0.016
``job_ready``     min output  1.386     1.372     1.424     +0.082    +0.032
``stat_valid``    min output  1.329     1.313     1.364     +0.081    +0.034
``stat_data[0]``  min output  1.346     1.333     1.382     +0.080    +0.033
``fb_ready``      min output  1.538     1.515     1.584     +0.099    +0.033
``fb_rvalid``     min output  1.362     1.336     1.395     +0.093    +0.036
``fb_rdata[0]``   min output  1.556     1.539     1.602     +0.094    +0.034
================  ==========  ========  ========  ========  ========  ========

Times in ns, at 9.645 ns. The model after the fix carries the band, so each
clock-to-output arc is higher by 0.09 ns and each minimum one lower by
0.02 ns than the cut resistances alone make it. Each band is smaller than
sign-off's slack at the budgets, so a chip path that keeps its budget, with
drivers like sign-off's, still meets the new models at every port of the six
layouts, by at least 0.030 ns (hold at the stepping's ``scan_in[14]``).

The figures come from sign-off runs with ``--only slack`` of the six
configurations at commit cfad447, on the routed databases of release 1.5,
each into a folder of its own (about 5.5 minutes each on one core). Every
run's worst setup and hold slack equals that of release 1.5 to the ps. The
timer session (``flow/port_session.tcl``) ran on each at both corners as
``make port-arcs-grade32`` runs it. The models were written by
``flow/views.tcl`` with the settings that make gives the views targets (the
commands that ``make -n`` lists for them with ``-o`` on each target's routed
files), into a folder of their own outside the repository, three layouts at a time on one core
each, in 89 seconds for all six, once with a band of zero and once with the
band. The candidates' sessions read the final revision's hand-off SPEF of
release 1.5, or for the cut resistances a SPEF extracted with the kit's
values.

``make views`` and the other views targets, and ``make views-commit``, were
not run. ``make -n`` of each lists the flow's stages as well, and the
content stamps of the floorplan (``flow/pdn.tcl`` has changed since the
build), of round 1 and of the sources of the grade, the stepping and the
derivative (``tb/ice_tb.sv``, ``tb/ice_model.sv``) differ from those of the
1.5 build, so make would build the databases again. The committed views in
``views/`` are therefore still those of release 1.5, and the new models
exist only outside the repository. Until the views are written and committed
with the fixed script, the tables above describe models that the repository
does not hold, and sign-off's ``rebuilt`` check will fail once
``build/views`` holds new models and ``views/`` the old ones.

Not checked: the typical models carry the band but were not compared with
sign-off, nor were the setup arcs of the fast models, the hold arcs of the
slow models, the ``shift`` mode and the clocks' pulse width and period arcs.
Each port was read at one transition and each output at 10 fF. The band
holds for the six layouts on which it was derived, and a new layout needs its
own comparison.
