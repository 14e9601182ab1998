Clock raise, round 1
====================

The first timing round of the raise to 9.645 ns (103.68 MHz), run by
``make eco-round1`` and ``make eco-equiv1`` with ``eco/eco.mk`` on the
routed database of the base revision (``make final`` at commit af791e0), and
then the whole sign-off run of the round (``signoff run
signoff/ice_eco1.toml``) on cores 8 to 14. The round takes 15 seconds, the
equivalence proof 50 seconds.

Start
-----

The base revision meets the raised clock as it stands. Timed at 9.645 ns on
the parasitics of its own sign-off run, the worst setup path at the slow
corner keeps +0.775 ns. It is the path that the first full pass named: the
finger request goes through the row compare to the write enable of bank 3,
over an ``and3_2`` and an ``a22oi_1`` whose outputs rise in 1.2 to 1.3 ns.
Eleven endpoints have less than 1.1 ns of slack, and none fails. The
repair's first report gave the worst slack as +0.775 ns and the TNS against
its 1.1 ns margin as -2.4 ns over those 11 endpoints (the row itself is kept
with the tool's log excerpts in ``tools/``).

Round
-----

The round resizes and buffers against a setup margin of 1.1 ns at the slow
corner, near what the base revision signed off with at 10.016 ns, because
the wires of the changed nets are only known after the round is routed.
Pin swaps, cloning, buffer removal, rebuilt logic and cell moves are
switched off, and so is the last pass of the repair, which would reach into
the clock tree. Registers keep their cells, so the sinks of the frozen tree do
not change. The hold repair at a margin of 0 found no
miss, but padded three fast-corner endpoints that met hold by less than its
allowance for coupling.

Fill is removed, the changed cells are legalised with every other cell
locked, and the wires of the 50 nets on a changed cell are removed before
the incremental global route. Detailed routing started from 9 violations on
Metal2 (7 shorts) and ended with none after one more iteration, with no
antenna violation. Fill is then placed again.

==========================  ======================================
Change                      Cells
==========================  ======================================
gates upsized               22 (inverters, ``nand2``, ``nor2b``,
                            ``nand2b``, ``and2``, buffers)
hold buffers added          3 (``sg13g2_buf_1``)
moved by legalisation       4, all among the resized
total touched               25 of 44,770 instances (0.056%)
nets rerouted (sign-off)    54
==========================  ======================================

The gates on the bank 3 path that the first full pass named (``and3_2``,
``a22oi_1``, ``nand3_1``) have no larger size in the library. The repair
upsized their neighbours instead, which is enough for the margin, so their
slews stay near 1.2 ns. A second round could buffer their loads if later
work needs the slack.

Bank 3 write enable
-------------------

The path from the finger request to the write enable of bank 3 was read
again on both revisions, timed with the hand-off SPEF at the slow corner
(maximum RC). In the base revision its worst start is the request's valid
register, and in the final revision the request's row address.

===============================  ===========================  ===========================
Stage                            Base revision (10.016 ns)    Final revision (9.645 ns)
===============================  ===========================  ===========================
request register                 (1912, 1251) um, 1.1 mm      (1912, 1225) um, row
                                 from the east edge           address bit 9
first long net                   ``and3_2`` drives 0.41 pF,   ``buf_2`` at the register
                                 690 um south, 1.30 ns slew,  drives 0.40 pF, 1.26 ns
                                 1.13 ns                      slew, 1.10 ns
row compare                      ``a22oi_1`` drives 0.12 pF,  the same cell, 1.52 ns
                                 315 um west, 1.00 ns         (slower input slew)
bank select                      ``nand3_1`` drives 0.09 pF,  the same cell, 0.95 ns;
                                 1.10 ns                      ``inv_2`` and ``nand2b_2``
                                                              after it, upsized by the
                                                              round
slack                            +1.321 ns                    +1.732 ns (sign-off +1.580)
===============================  ===========================  ===========================

The placer puts the request registers where their loads pull them, near
the middle of the band, since the request reaches all eight banks. The
regions of the floorplan bound only each bank's capture and write registers,
within 60 um of its pin edge, and not the compare logic between the request
and the bank. The repair treats these nets as it treats any other: none of
them breaks a slew, capacitance or fanout limit of the library, so the
design repair leaves them alone, and the timing repair works only on paths
within its setup margin (0.4 ns at the tree, 1.1 ns in the round). The two
inverters that the placement repair put on the long net of the base
revision stand at its far end, at the row compare, and the round upsized
only the last two gates before the macro. No buffer stands at a driver, and
the compare is not duplicated, because the RTL has one request register for
all banks and is frozen.

If a faster grade made this path critical (at 28 times the chip rate,
9.301 ns, every slack falls by 0.344 ns, which leaves this path near
+1.2 ns and the pulse shaper near +0.78 ns), a timing round would put a
buffer at each of the three drivers. From the slow Liberty tables, without
the wire's resistance, ``and3_2`` and ``buf_8`` take 0.70 ns for the 0.41 pF
net against 1.21 ns, ``a22oi_1`` and ``buf_4`` 0.69 ns against 1.24 ns, and
``nand3_1`` and ``buf_4`` 0.66 ns against 1.06 ns, about 1.5 ns in all. A
region for the request registers and the row compare at the middle of the
band, or a request register for each half of the band, would shorten the
nets themselves, but the first is a placement change outside a timing round
and the second an RTL change.

Results
-------

===============================  ============  ==============  ==============
Figure at 9.645 ns, ``func``     base          round 1, own    round 1,
                                               extraction      sign-off
===============================  ============  ==============  ==============
setup, slow                      +0.775        +1.21           +1.120
setup, fast                      +3.29         +3.26           +3.302
hold, slow                       +0.260        +0.27           +0.255
hold, fast                       +0.071        +0.09           +0.076
TNS, setup and hold              0             0               0
bank 3 write enable, slow        +0.775        -               +1.580
===============================  ============  ==============  ==============

Slacks in ns. The base column is the base database timed at 9.645 ns on its
sign-off parasitics. The own extraction is the round's script, with the
kit's rules and the cut resistances of sign-off. The bank 3 figure in the
last column was timed on the round's database with the parasitics that the
sign-off run extracted. The worst setup path of the round is in the pulse
shaper (``product[9]`` to ``sample[32]``), and the worst hold path at the
fast corner runs from ``scan_in[13]`` to ``product[206]``.

The round's netlist was proved equal to the frozen RTL with scan held off.
The proof ended with a pass verdict and exit code 0.

Sign-off
--------

The configuration ``signoff/ice_eco1.toml`` includes the same limits, runs
the bench at 9.645 ns through its own design description, and compares the
round with the base DEF for ports, logic, the clock tree, pins and their
order, the outline, and the wires and vias on TopMetal1, which holds only
the grid. Every check of the design passed. The verdict of the first run
was FAIL only because ``record`` had no row for ``ice_eco1`` in
``runs/signoff.csv``, as in the first run of the base revision. The run
with ``--record`` at commit c4aaec4, on the same round, gave SIGNOFF PASS
(30 passed; rebuilt, levels, faults and record not applicable) and wrote the
row. Lines from the first report:

::

    PASS  frozen       8 of 8 items passed, 217 s
    PASS  slack        39 of 39 items passed, 258 s
    PASS  clocks       16 of 16 items passed, 568 s
    PASS  gatesim      24 of 24 items passed, 636 s
    PASS  rtl          7 of 7 items passed, 707 s
            note: not a full proof: 30 of 25110 compare points rest on 20000 random cycles (u_regen.u_pulse_shaper.product[10], ...)
    PASS  ir           2 of 2 items passed, 723 s
    PASS  drc          3 of 3 items passed, 896 s
    PASS  lvs          12 of 12 items passed, 933 s
    PASS  mutants      2 of 2 items passed, 1072 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for ice_eco1: run once with --record, and commit it
    SIGNOFF FAIL ice_eco1 (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

and from the recording run:

::

    PASS  frozen       8 of 8 items passed, 204 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ice_eco1: 30 passed; not applicable: rebuilt, levels, faults, record

=====================================  ==========================================
Figure                                 Value
=====================================  ==========================================
period                                 9.645 ns
worst setup, slow                      +1.120 ns, pulse shaper
worst hold, slow and fast              +0.255 ns, +0.076 ns
frozen: added, resized, moved          3, 22, 4 cells; 54 nets rerouted
clock latency, skew                    2.618 ns, 0.412 ns
port skew                              0.110 ns
clock slew at the typical corner       64 ps
static IR drop                         0.094% (1.13 mV), limit 3%
power (workload, typical)              36.5 mW
sustained workload                     669 cycles a pass (limit 720)
DRC, router violations                 0, 0
=====================================  ==========================================

The project's own checks on the round's netlist, run with ``make xcheck``
and ``make scan-sim``, pass: no control output is unknown after reset, and
all 7,381 scan flops shift through their 17 chains (the two faulty copies
fail, as they must).

Not checked
-----------

The kit's extra DRC rules and its density rules were not run. The own
extraction of the round took one parasitics file for both corners, where
sign-off scales its capacitance by 1.12 and 0.88.
