First full pass to GDS
======================

``make final`` and then the whole sign-off run (``signoff run
signoff/ice.toml``) at commit d81f2b1, on the layout that the committed
scripts build from the placement at four taps (482605b), eight threads. The
tree, routing and final stages took 2.5 minutes together, and the sign-off
run 16 minutes, with the kit's extra DRC rules left out as a release leaves
them out over 10,000 cells.

Clock tree
----------

The SRAM clock pins are taken off the ``clk`` net before the tree is built
and hang on a spine of their own from the port, padded until each pin
arrives 1.2 ns ahead of the flip-flops' mean at the slow corner. The lead
covers the SRAMs' input hold at the slow corner (0.85 to 1.2 ns in their
Liberty tables), less a flip-flop's clock-to-output, with the derates on the
unshared part of the paths. At the fast corner the same spine gives 0.44 to
0.61 ns against about 0.4 ns of hold. The tree builds in clusters of eight
sinks, the cells' fanout limit, with its skew bounded at 0.15 ns.

=============================  ===============  ===============
After the tree, repaired       slow             fast
=============================  ===============  ===============
flip-flops, mean insertion     2.585 ns         1.215 ns
flip-flops, spread             0.130 ns         0.101 ns
SRAM clock pins                1.315 to 1.439   0.607 to 0.772
lead of the SRAM pins          1.146 to 1.270   0.443 to 0.607
``ring_clk``, 206 flip-flops   1.210, 0.019     0.554, 0.011
=============================  ===============  ===============

Routing
-------

Global routing reserves 30% of Metal2 and Metal3 and 15% of Metal4 and
Metal5, which hold no cell pins. Its estimate ends with 8 gcell edges over
the adjusted capacity by 8 tracks, all with free tracks, where wires cross
the middle row of banks (the 20 um gap between banks 6 and 7 and the ends of
that row). Detailed routing then left no violation and no antenna
violation, with 22 diodes. The congestion map below is drawn by the open
router from the same DEF and shows no overflow. Fill is fill cells only.

.. image:: ../doc/images/ice_congestion.png

=======================  ===========  ============  ============  ============
Stage                    setup slow   hold slow     setup fast    hold fast
=======================  ===========  ============  ============  ============
placement, ideal clocks  +0.83        -0.647        -             -
tree and repair          +1.70        +0.29         +3.42         +0.10
global route             +0.93        +0.27         +3.44         +0.10
sign-off, extracted      +1.149       +0.255        +3.488        +0.064
=======================  ===========  ============  ============  ============

Slacks in ns, mode ``func`` at 10.016 ns, TNS 0 throughout. Repair after the
tree keeps 0.4 ns of setup margin for the clock raise.

Sign-off
--------

Every check passed except ``record``, which needs ``runs/signoff.csv``
written by a run with ``--record``; ``frozen``, ``rebuilt``, ``levels`` and
``faults`` had nothing to judge. The run was then repeated with
``--record`` at commit 3eff158 on the same layout, with the goal on the
base drop added, and gave SIGNOFF PASS (29 passed; frozen, rebuilt, levels,
faults and record not applicable). ``runs/signoff.csv`` holds its figures.
Lines from the first report:

::

    PASS  slack        39 of 39 items passed, 152 s
    PASS  clocks       16 of 16 items passed, 244 s
    PASS  gatesim      24 of 24 items passed, 311 s
    PASS  drc          3 of 3 items passed, 956 s
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
    PASS  lvs          12 of 12 items passed, 975 s
    PASS  rtl          7 of 7 items passed, 736 s
            note: not a full proof: 30 of 25110 compare points rest on 20000 random cycles (u_regen.u_pulse_shaper.product[10], ...)
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for ice: run once with --record, and commit it

and from the recording run:

::

    PASS  goals        2 of 2 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

=====================================  ==========================================
Figure                                 Value
=====================================  ==========================================
worst setup, slow                      +1.149 ns, finger request to the write
                                       enable of bank 3 (row compare, cycle 1)
worst hold, slow                       +0.255 ns, scheduler table
worst hold, fast                       +0.064 ns, ``ant_data[42]`` to its port
                                       register
clock latency, skew                    2.618 ns, 0.412 ns
port skew                              0.110 ns
clock slew at the typical corner       64 ps
power (workload, typical)              34.6 mW
static IR drop                         0.089% (1.06 mV)
utilization                            56.1%
cells placed, synthesized              44,760, 35,818
wire                                   5.01 m, no Metal1, none above Metal5
=====================================  ==========================================

The worst setup path is the one the plan expected: the finger request
crosses the band to the bank in cycle 1, where its row is compared with the
write register and the write-through decided. Its gates are weak (slews of
1.0 to 1.3 ns on an ``and3_2`` and an ``a22oi_1``), so resizing by the clock
raise's ECO rounds has room there.

The sustained workload ran in the gate simulations on the synthesized and
the final netlists: 669 cycles a pass at 26 clocks a chip and 668 at 27 on
both, as on the RTL.

The project's own checks on the final netlist: the four-state check after
reset passes, the shift check passes through all 17 chains (and fails on
its two faulty copies), and the final netlist is proved equal to the RTL
with scan held off.

The kit's extra DRC rules were run once, in a separate sign-off run of the
drc check on a layout whose DEF is byte-identical to this one (its GDS
differs in the hash, which was not looked into): 42 minutes, no marker. The
density rules were not run.
