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

Not run
-------

The kit's density rules were not run on the derivative, as on every layout.
The release run of 1.6 rebuilt the derivative with the same DEF and gave the
same figures (Runs, Release 1.6). Its extra DRC rules were stopped on memory
before their extra group ended (Runs, The kit's whole DRC deck).
