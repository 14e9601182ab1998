Release 1.1
===========

The release run rebuilt the four layouts from a clean clone, with an empty
build folder, eight cores and the specification's limits beside the clone,
so that ``lock`` was compared. It ran::

    make signoff
    make handoff
    signoff run signoff/ice.toml --release -j 4
    signoff run signoff/ice_eco1.toml --release -j 4
    signoff run signoff/ice_spares.toml --release -j 4
    signoff run signoff/ice_meco1.toml --release -j 4

with the four release runs side by side.

The first ``make signoff``, at commit e395c06, signed off the base revision
and then stopped: the stamps of the spare and change stages read round 1's
and the spare stage's DEF, for which make had no rule. Commit aa42238 gave
make those rules, and ``make signoff`` ran again in the same clone. It
rebuilt no layout (every stage's inputs had the same content), signed off
the base revision again and then the three ECO layouts side by side. Two of
the project's own checks then failed, and each was fixed and run again in
the same clone on the same layouts:

- The four-state check of the changed netlist waited for result 9 after its
  rejected message and timed out, because the changed revision reports 11
  for it. Commit 57b7435 lets the patched copy of that bench take 9, 10 or
  11; the check then passed.
- The scan trace refused the 129 spare flip-flops as scan flops on no chain.
  Commit f0fa9f1 accepts a flop off the chains only when its clock comes
  from a tie cell and its outputs load nothing; a spare clocked from a leaf
  net, and one whose output drives a gate, were both refused. The shift
  simulation of the spare-cell and changed netlists then passed.

The DEFs of the four layouts equal, byte for byte, those of the working
builds whose runs are recorded in Spare cells and the status codes.

======================================  ============  ===================================================
Step                                    Wall time     Verdict
======================================  ============  ===================================================
``make signoff``, aa42238               2,657 s       SIGNOFF PASS ice: 32 passed; ice_eco1: 32 passed;
                                                      ice_spares: 31 passed; ice_meco1: 32 passed;
                                                      equivalence checks equal on all four; four-state and shift
                                                      checks pass on the base and round 1 netlists;
                                                      make exits 2 on the two failures above
four-state and shift checks of the      about 240 s   pass on the spare-cell and changed netlists
spare-cell and changed netlists,
f0fa9f1
``make handoff``                        35 s          views of the three revisions written
``--release``, four configurations      2,281 s       SIGNOFF PASS ice: 32 passed; ice_eco1: 32
                                                      passed; ice_spares: 31 passed; ice_meco1: 32
                                                      passed; the mutant checks took 1,900 to 1,921 s
                                                      each, four side by side
======================================  ============  ===================================================

Figures against the README
--------------------------

======================================  ================  ================  ================  ================
Figure                                  Base              Round 1           Spare cells       Status change
======================================  ================  ================  ================  ================
setup, slow                             +1.149 ns         +1.120 ns         +1.120 ns         +1.120 ns
setup, fast                             +3.488 ns         +3.302 ns         +3.302 ns         +3.302 ns
hold, slow and fast                     +0.255, +0.064    +0.255, +0.076    +0.255, +0.076    +0.256, +0.076
static IR drop                          0.089%            0.094%            0.094%            0.094%
power, sustained workload               34.6 mW           36.5 mW           36.5 mW           36.5 mW
sustained pass, 26 and 27               669, 668          669, 668          669, 668          669, 668
uncontended pass, 26 and 27             641, 642          641, 642          641, 642          641, 642
mutants, all and control                29/30, 17/20      29/30, 17/20      29/30, 17/20      29/30, 17/20
placed cells                            44,760            44,763            45,666            45,666
utilization                             56.11%            56.11%            56.36%            56.36%
cells added, removed, resized, moved    -                 3, 0, 22, 4       903, 0, 0, 0      0, 0, 0, 0
nets rerouted                           -                 54                480               44
======================================  ================  ================  ================  ================

The pass figures are the bench's on the RTL (the patched RTL for the status
change). The gate simulation of the changed revision's routed netlist gives
the same (``FIGURE pass_cycles 669`` and ``668``, ``uncontended_pass_cycles
641`` and ``642``, in its ``gatesim/final`` logs). Every figure lies within
the run record's 2% (``record``), and nothing was recorded again.

Not run
-------

The kit's extra DRC rules are left out of the release runs, as a release
over 10,000 cells allows, and were not run on the spare-cell and changed
GDS. The density rules were not run. The Murphi models (``make model``) were
not run again. ``make meco-bench-unpatched`` and ``make bench-checks`` are
not part of ``make signoff``; they ran in the working tree (Testbench).
