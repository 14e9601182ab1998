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
