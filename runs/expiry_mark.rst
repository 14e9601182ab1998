Expired jobs held by the status queue
=====================================

Release 1.8 mends a fault of the scheduler that every layout carried, and lays
every layout out again with the mend.

The fault
---------

The scheduler sweeps its 32 entries one a cycle and judges each busy entry
against the chip count ``T`` with 16-bit differences (``D - T``, ``T - WE``
and ``WS + N - M - T``). An expired job whose status word cannot enter a
full queue keeps its entry, and before the mend nothing recorded that it had
expired. Once ``T`` ran about 32,768 chips past its deadline, ``D - T`` and
the overwrite difference read as positive again, so the entry counted as
waiting and was never reported. When ``T - WE`` also read as positive,
65,536 chips after its first window, the remaining passes ran on the samples
of that later count.

The mend, ``eco/expiry.patch``, adds one mark a table entry. A sweep that
finds a live entry expired sets it, and a new job written into the entry
clears it. A marked entry is never a candidate, and it is reported once it is
idle and its word can be queued. The frozen RTL is unchanged. ``make
ice-src`` patches a copy into ``build/ice/src``, which the base revision, its
round and the spare and status layouts read, and the other layouts apply the
patch first in their own chains.

The test
--------

The ``deadlines`` run now ends with the held-expiry phase (``tb/README.rst``,
Held expiry), since a design description takes at most 12 runs. Ten
one-finger jobs fill the queue with ``stat_ready`` low, four four-finger jobs
run passes and expire behind them, and ``stat_ready`` stays low until none
of the 14 reads as expired in 16 bits. ``make bench-held-expiry-unmended``
runs the phase alone on the frozen RTL, and it runs in CI::

    bench-held-expiry-unmended: the frozen RTL left held jobs unreported, as it must
    CHECK FAIL cycle 531722 time 5325723000: held expiry: four-finger job 0, expired in cycle 71280
      and held with stat_ready low up to cycle 531204, has no status by cycle 531722 (X + 69 + 32 x 10)

On copies of the base revision, the final revision with the status codes,
the stepping and the deep-residual derivative, the phase failed without the
patch, each time with the four four-finger jobs unreported, and passed with
it. ``make bench-checks`` passed all 12 runs on the mended base revision at
commit 77b03e8 (working tree).

Why the spare cells were not used
---------------------------------

The mend needs 32 flip-flops, a decode of the judged entry and the gates of
the candidate and report terms, in the scheduler. A spare group holds one
flip-flop and four gates. On the spare-cell layout, 4 groups have their
flip-flop within 150 um of the centroid of the scheduler's 2,360 cells, 13
within 300 um and 34 within 500 um (173 groups, ``build/eco/spares``), so
the spares do not suffice for a metal-only change. Every layout was laid out
again instead, and the spare-cell and status-change layouts follow from the
new base revision through the same stages as before: round 1 of the raise,
the spare stage and the metal-only status change. No ECO script or patch
fell out of use.

What the new layouts needed
---------------------------

Each layout was run once with the mend, and the faults below were found by
sign-off or by the flow's own stages. Each fix went into the flow before the
runs recorded here.

- The base revision's pins moved with the new netlist (the placer places
  them). Pins are frozen, so the base now takes them from the released
  abstract in ``views/base`` (``flow/released_pins.tcl``), as the grade and
  the stepping do. The new abstract has the same pin shapes, and a second
  layout from it gave the same DEF byte for byte.
- The repairs removed the only buffer of ``ring_update``, which failed
  sign-off's port buffer item. The base buffers each input after global
  placement and keeps the buffer (``flow/port_buffers.tcl``), as the
  deep-residual derivative does.
- One register of bank 7 was joined by the tree builder to a leaf buffer
  384 um away, across the bank, with 253 ps of slew at the typical corner
  against 150 ps. A register over 300 um from its leaf buffer now gets a
  ``buf_4`` of its own beside it (``flow/clock_reach.tcl``, base only). The
  next farthest register, 284 um away, met the limit.
- The first base layout also missed hold on five input paths at the fast
  corner (``ant_data[17]`` at -0.045 ns). No fix was aimed at it, and the
  layout with the two fixes above met hold at +0.070 ns.
- The spare stage failed on the final revision (a logic cell 163 um from its
  nearest group) and on the tall derivative (155 um) against the bound of
  150 um. Both now use tiles of 150 um.
- The status change (``eco/status_codes.tcl``) met another netlist: a hold
  delay cell between ``job_data[48]`` and its multiplexer, a buffered copy of
  the select at ``status_word[12]``, and signals whose every copy drove 8
  loads. The script now follows buffers and delay cells, accepts a copy, and
  gives a signal at the fanout limit one more copy from a spare gate of its
  driver's kind (with a second spare as inverter for ``a21o``). It used 15
  spares, three of them for copies, and rerouted 45 nets.

Results
-------

The recorded sign-off runs (``--record``) of the eight layouts, on the working
tree from commit 0d47350 to 81a2dc0, each gave SIGNOFF PASS. Setup is at the
slow corner at the layout's own clock, hold the worst of the slow and fast
corners, power the sustained workload at the typical corner.

=================  ==================  ==================  ================  ================
Layout             Setup, 1.7 to 1.8   Hold, 1.7 to 1.8    Power (mW)        Placed cells
=================  ==================  ==================  ================  ================
``ice``            +1.149 / +1.001     +0.064 / +0.070     34.635 / 34.758   44,760 / 45,392
``ice_eco1``       +1.120 / +1.238     +0.076 / +0.088     36.723 / 37.034   44,763 / 46,295
``ice_spares``     +1.120 / +1.235     +0.076 / +0.088     36.725 / 37.038   45,666 / 47,506
``ice_meco1``      +1.120 / +0.612     +0.076 / +0.088     36.727 / 37.039   45,666 / 47,506
``ice_grade32``    +0.433 / +0.531     +0.096 / +0.098     43.221 / 42.960   46,682 / 46,134
``ice_lowpower``   +0.939 / +1.309     +0.067 / +0.058     26.192 / 26.398   - / 46,609
``ice_tall``       +0.865 / +0.377     +0.102 / +0.086     26.209 / 26.336   - / 46,473
``ice_deep``       +0.332 / +0.357     +0.041 / +0.040     28.243 / 28.350   46,459 / 46,597
=================  ==================  ==================  ================  ================

Round 1 of the raise started from +0.630 ns at 9.645 ns on the base
revision's parasitics and, with its margin of 1.1 ns, touched 1,428 of
46,295 instances (3.08%, against 25 in release 1.0), in one round. Every
netlist was proved equal to its patched RTL. The bench's twelve runs took
43.2 s on the base revision and 52.9 s on the tall derivative in these runs,
on a loaded machine, and 33 to 43 s in the release run; the
mutants stayed at 29 of 30 and 17 of 20 (18 of 20 on the stepping and the
derivatives). The deep-residual derivative's banks lead the flip-flops by
0.97 to 1.04 ns at the slow corner and 0.28 to 0.34 ns at the fast one,
inside their windows (``make deep-clock-lead``), its port skew is 0.200 ns,
above the 0.15 ns aimed at in release 1.7, and its clock spread 0.288 ns.

The recorded run of the deep-residual derivative ran before the held-expiry
phase joined the ``deadlines`` run; the release run (``release_1_8.rst``)
ran every bench with it.

Not run: the kit's extra DRC rules on the eight new GDS files (the rules
ran on release 1.7's deep-residual derivative, ``runs/extra_drc.rst``), and
the density rules.
