Low-power stepping
==================

The stepping is the final revision's function at 9.645 ns in the released
outline and pins, with the clock gates of ``eco/lowpower.patch`` and a new
layout (Plan, Low-power stepping). Its goal is the standard cells' power at
least 15% under the final revision's 30.319 mW, that is at most 25.771 mW,
with the macros at most 6.408 mW, on the sustained workload at 27 clocks a
chip at the typical corner (Runs, Power of the final revision at the chip
rate). Every power figure below comes from the sign-off command's power check
(``--only power``) on that workload, on the layout named.

Layouts that decided something
------------------------------

========================  ==========================================  =========  ==========  ======================
Layout                    Change                                      Total      Standard    Against the final
                                                                      (mW)       cells (mW)  revision's cells
========================  ==========================================  =========  ==========  ======================
final revision            released layout (status change)             36.727     30.319      -
new layout, same RTL      the stepping's flow on the final RTL        36.495     30.100      -0.7%
clock gates               ``eco/lowpower.patch``                      26.826     20.437      -32.6%
 + cluster span 50 um     ``-sink_clustering_max_diameter 50``        26.668     20.279      -33.1%
 + skew bound 0.3 ns      ``-max_skew 0.3``                           26.826     20.437      -32.6%
 + power recovery         slack above 0.3 ns to smaller cells         26.758     20.369      -32.8%
 + leaf buffers of 4      ``-sink_clustering_buffer sg13g2_buf_4``    26.192     19.803      -34.7%
 + both tree settings     span 50 um and leaf buffers of 4            27.193     20.803      -31.4%
 + leaf buffers of 4,     gates moved to the middle of their          26.310     19.921      -34.3%
   gates moved            registers before the tree
 + leaf buffers of 2      ``-sink_clustering_buffer sg13g2_buf_2``    26.167     19.778      -34.8%
========================  ==========================================  =========  ==========  ======================

The macros took 6.389 to 6.394 mW in every layout, against 6.408 mW in the
final revision: the SRAM pins carry the same values in every cycle, and the
small difference comes from the wires into them.

The clock gates
---------------

The breakdown's first line is the 3,106 flip-flops that are clocked every
cycle (13.475 mW). The patch gates about 2,300 of them, whose clock pins cost
10.1 mW, so the expected saving was up to 10 mW of the registers' power and
part of the tree behind the gates, less what the gates cost while open.

=================================  ===============  ===============
Figure                             Final revision   Clock gates
=================================  ===============  ===============
registers                          16.300 mW        8.758 mW
clock tree and gates               7.991 mW         5.628 mW
combinational                      6.027 mW         6.051 mW
flip-flops clocked every cycle     3,106            797
clock gates                        59               97
=================================  ===============  ===============

The registers lost 7.54 mW and the tree 2.36 mW, 9.90 mW together against
the 10 mW expected. The 6,378 flip-flops behind gates still take 5.16 mW,
because the gates of the regeneration pipeline and the lanes are open
through every pass. The 797 flip-flops that still run every cycle take
3.37 mW; the largest groups are the configuration copy (67 bits, 0.30 mW),
the front end's port register (64 bits, 0.24 mW), the user table's read data
and the scheduler's judged entry.

The tree
--------

After the gates, the tree was the largest group that the layout decides:
1,659 cells and 5.63 mW, with 510 leaf buffers of 8 (1.23 mW) and 37 of 16
(0.59 mW) for clusters of at most 8 sinks, the fanout limit. A buffer of 4
drives 8 sinks within the slew that sign-off allows at the clock pins
(150 ps at the typical corner), so the expected saving was most of the
difference between those buffers and buffers of 4, about 0.6 mW. Driving
the clusters with buffers of 4 gave 5.15 mW, 0.48 mW less in the tree and
0.63 mW less in all, and sign-off's clocks, slack and electrical checks
passed on that layout (``--only clocks,slack,electrical``: setup +0.939 ns,
hold +0.067 ns). Buffers of 2 saved 0.03 mW more, with 0.39 ns less setup
slack before the closing stage, and were not taken.

A cluster span of 50 um alone saved 0.16 mW, but with the buffers of 4 it
cost 1.00 mW: the builder then made many small clusters with more levels
above them. A skew bound of 0.3 ns instead of 0.15 ns left the same tree.

Gates near their registers
--------------------------

The placer puts a gate between its enable logic and its registers. In the
layout with the clock gates, the median gate stood 19.3 um from the middle
of its registers, and the banks' capture gates about 410 um, at one end of
their 64 registers along a bank's 784 um pin edge (``make lowpower-gates``).
A stage that moved the 85 gates farther than 50 um to the middle of their
registers before the tree (commit 9389883) gave 0.12 mW more, because the
tree builder already starts each subtree near its sinks and the moved gates
lengthened their enables. It was dropped.

Downsizing after routing
------------------------

The closing stage can give the setup slack above its margin of 0.3 ns at the
slow corner to smaller cells (``repair_timing -recover_power``). On the layout
with the clock gates it resized 1,324 cells, 1,252 of them down, and took
setup from +0.55 ns to +0.31 ns before routing, for 0.07 mW, because the
cells with slack are mostly the quiet ones. After the changed nets were
routed again one driver exceeded its slew limit on the extracted wires. The
step was dropped (commit a316e03).

The released layout
-------------------

The stepping's flow with the clock gates and leaf buffers of 4 (commit
dc2d441) gave the layout of the "+ leaf buffers of 4" row again, DEF for
DEF, and its whole sign-off run (``signoff run signoff/ice_lowpower.toml
--record``) passed every check but the mutant check (Mutants): SIGNOFF OPEN.
The closing stage sized up one driver over its limit, added or resized 4
cells and routed 8 nets again, and the open extractor split none.

==============================  ====================  ====================
Figure                          Final revision        Stepping
==============================  ====================  ====================
power, workload at 27           36.727 mW             26.192 mW
standard cells                  30.319 mW             19.803 mW (-34.7%)
macros                          6.408 mW              6.389 mW
setup, slow and fast            +1.120, +3.302 ns     +0.939, +3.153 ns
hold, slow and fast             +0.256, +0.076 ns     +0.278, +0.067 ns
static IR drop                  0.094%                0.068%
sustained pass (cycles)         669, 668              668, 669 (max 669)
uncontended pass (cycles)       641, 642              641, 642
utilization with spares         56.36%                56.40%
spare groups                    129, 134.1 um         127, 132.4 um
==============================  ====================  ====================

``scripts/check_power_goal.py`` on the run's report::

    power 26.192 mW, macros 6.389 mW (goal at most 6.408), standard cells 19.803 mW (goal at most 25.771)
    check_power_goal: both goals met

The netlist was proved equal to the stepping's patched RTL and to the final
revision's RTL without the gates (``make lowpower-equiv``, both proved),
the four-state check passed on the patched RTL and
on the netlist, and the scan shift simulation passed through all 17 chains,
with its own fault seen to fail. The LEF of ``make views-lowpower`` equals
``views/meco1/ice_top.lef`` line for line apart from its title and the pins'
antenna figures.

Mutants
-------

With no mutant on, every run must pass on the RTL as the mutant check
flattens it. The ``powerup`` run (``+verilator+rand+reset+2
+verilator+seed+7``) does not on the stepping's flattened model::

    CHECK FAIL cycle 3 time 27000: ring_so is not the default R[0] during ring_rst_n

Its two-state random start puts the ring's reset synchroniser at 0. The
bench lowers ``ring_rst_n`` at 0.1 ns so that asynchronously reset flops
clear whatever their start, but the synchroniser's output, which resets the
ring, then makes no edge, and the ring's flops keep their start values until
``ring_clk`` first rises at 27.1 ns. Silicon holds them in reset from the
start. The same binary passes with seeds 1 to 6, 8 and 9. The weakness is the
locked bench's and not the stepping's: the RTL run of the final revision
fails the same check with seeds 1, 4, 10, 15 and 16, and the stepping's RTL
run with 3, 9, 11, 12, 14, 15 and 16, while seed 7 passes on both RTL
benches. The bench is locked for this release, so the item stays in
``signoff/pending``.

``make mutants-lowpower-draw`` runs the same check on a copy of the
stepping's description whose ``powerup`` run draws seed 8, and nothing
else changed. It caught 29 of 30 mutants over all modules (1 proved
equivalent, 22 set aside by rule) and 18 of 20 in control logic (1 proved
equivalent), against bars of 26 and 14. The survivors are the final
revision's 16, 90 and 105, listed in the bench's notes. The one mutant drawn
in the new gate logic, ``take`` stuck at 1 in the front end's gate enable,
was proved to change no output: it only opens the gate more often. The
review's two enable faults that the bench misses (row P2) are found by the
proof against the final revision's RTL. Coverage on the stepping's RTL in
its sign-off run: lines 99.37%, branches 96.72%.

In release 1.5 the bench judges the first reset of each clock domain from
its second edge (``tb/README.rst``, Start draws), and the configured seed 7
runs on the flattened model. ``signoff run signoff/ice_lowpower.toml --only
lock,design,bench,mutants,coverage -j 4`` caught 29 of 30 mutants over all
modules and 18 of 20 in control logic, with the same survivors 16, 90 and
105, and covered 99.369% of the lines and 96.717% of the branches. The row of
``signoff/pending`` was removed, and ``make mutants-lowpower-draw`` with it.

Picture
-------

The closed layout of the stepping (``make lowpower-picture``): the released
floorplan, with the 127 spare groups in red.

.. image:: ../doc/images/ice_lowpower.png

Not run
-------

The density rules were not run on the stepping. Its extra DRC rules ran once
in release 1.5, with no marker (Runs, The kit's whole DRC deck). Glitch power is left out of every figure, since the workload runs
without cell delays. The registers that the final revision loads in every
cycle (797 flip-flops, 3.37 mW) were left ungated, because gating them
changes what they hold in cycles where they are unused and needs a proof of
its own. The buffers of 2 at the leaves were measured only for power and
setup before the closing stage.
