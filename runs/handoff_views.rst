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
the setup uncertainty, the port budget and the clock latency at the
reference pin of the budgets (2.618 ns). The model is read at 40 ps of
transition and 10 fF of external load. The table is from the base revision;
the final revision gives the same model and sign-off figures, with budgets
and slacks smaller by the change of the period.

================  ========  =======  =========  ========  ==========
Port              Arc       Budget   Sign-off   Model     Difference
================  ========  =======  =========  ========  ==========
``job_valid``     setup     4.985    0.632      0.604     -0.028
``job_data[60]``  setup     4.985    0.210      0.189     -0.022
``stat_ready``    setup     4.985    0.424      0.411     -0.013
``fb_req``        setup     4.050    -0.010     -0.162    -0.152
``job_ready``     output    4.985    3.739      3.574     -0.165
``stat_valid``    output    4.985    3.393      3.238     -0.155
``stat_data[0]``  output    4.985    3.425      3.273     -0.151
``fb_ready``      output    4.050    4.195      3.980     -0.215
``fb_rvalid``     output    4.050    3.556      3.375     -0.182
``fb_rdata[0]``   output    4.050    4.281      4.069     -0.212
================  ========  =======  =========  ========  ==========

Times in ns at 10.016 ns. With the nominal parasitics of the first views the
differences were -0.111, -0.043, +0.009, -0.157 for the inputs and -0.25 to
-0.65 for the outputs, the outputs read at 10 fF without the wire inside the
block (the model's load axis counts that wire, up to 84 fF on ``fb_rvalid``).

The setup arcs of ``job_valid``, ``job_data[60]`` and ``stat_ready`` agree
within 0.03 ns. Sign-off lists an input only where it starts the worst path
to an endpoint, so its figure for ``fb_req`` (14 endpoints) is a bound and
the model's worst path from that pin ends elsewhere. Every clock-to-output
arc is 4.4 to 5.1% below sign-off's path, which is the 5% late derate: the
model writer applies the SDC's derates to the input arcs and leaves them out
of the output arcs (a model written with the derates at 1.0 had the same
output arcs). The chip derates the block as it derates a cell (Integration,
Views), which restores the outputs and takes about 0.03 ns more from the
input arcs than sign-off does.

Not checked
-----------

Hold arcs and the fast corner were not compared with sign-off. The typical
models are written from nominal parasitics, for which sign-off has no slack
table of its own at the port budgets.
