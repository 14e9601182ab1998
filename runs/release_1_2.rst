Release 1.2
===========

The release run rebuilt the five layouts from a clean clone at commit
1b7b2ed, with an empty build folder, eight cores and the specification's
limits beside the clone, so that ``lock`` was compared. It ran::

    make signoff
    make handoff
    signoff run signoff/NAME.toml --release -j 4     (five configurations, two at a time)

``make signoff`` rebuilt the base revision and the grade's layout, signed off
the base revision, ran the clock raise's round, the spare-cell stage and the
status change, and signed off these three and the grade two at a time. It
exited 0.

======================================  ============  ===================================================
Step                                    Wall time     Verdict
======================================  ============  ===================================================
``make signoff``, 1b7b2ed               4,305 s       exit 0; SIGNOFF PASS ice: 32 passed; ice_eco1: 32;
                                                      ice_spares: 31; ice_meco1: 32; ice_grade32: 32;
                                                      equivalence checks equal on all five; four-state and shift
                                                      checks pass on all five netlists
``make handoff``                        63 s          views of the three revisions and the grade written
``--release``, ice and ice_grade32      1,817 s       SIGNOFF PASS ice: 32 passed; ice_grade32: 32 passed
``--release``, ice_eco1 and ice_spares  1,665 s       SIGNOFF PASS ice_eco1: 32 passed; ice_spares: 31
                                                      passed
``--release``, ice_meco1                1,539 s       SIGNOFF PASS ice_meco1: 32 passed
======================================  ============  ===================================================

The exit code of ``make signoff`` was read by attaching ``strace -e
trace=none`` to it (``+++ exited with 0 +++``), because its first parent
script had been stopped to change the grouping of the release runs below.

The first attempt
-----------------

A first release run at commit 9d14c4f ran while three runs of the kit's
extra DRC rules (5.5 to 6 GB each) went on beside it. Its ``make signoff``
signed off the base revision and the grade, and then the kernel stopped the
sign-off run of round 1 for lack of memory (``Out of memory: Killed process
... (python3) ... anon-rss:7306436kB``), so ``make signoff`` exited 2 after
3,046 s. The same had happened in a rehearsal clone at commit c3e0bc6, with
four sign-off runs side by side. Commit 9d14c4f had already cut ``make
signoff`` to two sign-off runs at a time; the second attempt ran with one or
two deck runs beside it, which were marked as the first to stop should memory
run out, and lost nothing. The release runs went two at a time for the same
reason.

Figures against the README
--------------------------

==================================  ============  ============  ============  ============  ============
Figure                              Base          Round 1       Spare cells   Status        Grade
                                                                              change
==================================  ============  ============  ============  ============  ============
period                              10.016 ns     9.645 ns      9.645 ns      9.645 ns      8.138 ns
setup, slow                         +1.149 ns     +1.120 ns     +1.120 ns     +1.120 ns     +0.433 ns
setup, fast                         +3.488 ns     +3.302 ns     +3.302 ns     +3.302 ns     +2.539 ns
hold, slow and fast                 +0.255,       +0.255,       +0.255,       +0.256,       +0.271,
                                    +0.064        +0.076        +0.076        +0.076        +0.096
static IR drop                      0.089%        0.094%        0.094%        0.094%        0.133%
power, sustained workload           34.6 mW       36.5 mW       36.5 mW       36.5 mW       43.2 mW
sustained pass (cycles)             669, 668      669, 668      669, 668      669, 668      668, 669
uncontended pass (cycles)           641, 642      641, 642      641, 642      641, 642      641, 642
mutants, all and control            29/30, 17/20  29/30, 17/20  29/30, 17/20  29/30, 17/20  29/30, 17/20
placed cells                        44,760        44,763        45,666        45,666        46,682
utilization                         56.11%        56.11%        56.36%        56.36%        56.48%
port skew                           0.110 ns      0.110 ns      0.110 ns      0.110 ns      0.142 ns
==================================  ============  ============  ============  ============  ============

The pass figures of the three revisions are at 26 and 27 clocks a chip; the
grade's are its two runs at 32 clocks a chip. The four released layouts gave
the figures of release 1.1, and the grade's DEF equals, byte for byte, that of
the working build whose runs are recorded in Speed grade at 122.88 MHz.

Stage stamps
------------

The stamps of the layout stages now hash their settings without the build
and checkout paths. The working build folder, with the base revision and the
grade built, was moved to another folder and the link to it renewed, and
then::

    $ make NUM_CORES=8 final grade-close
    make --no-print-directory -f .../Makefile BUILD_DIR=.../build/grade32/flow ... final

    real    0m4.696s

printed the grade's sub-make call and nothing else: no stage found its
inputs changed and no program ran. The base revision's build in that folder
had itself come from a rehearsal clone in another folder, and ``make final``
ran nothing there either.

Not run
-------

The density rules were not run. The Murphi models (``make model``) were not
run again. ``make meco-bench-unpatched`` and ``make bench-checks`` are not
part of ``make signoff``; ``make bench-checks`` ran in CI's rehearsals of
commits 9d14c4f and 2902c16, which passed in 8 minutes 47 seconds and 7
minutes 51 seconds. The kit's extra DRC rules ran apart from the release run
(Runs, The kit's whole DRC deck).
