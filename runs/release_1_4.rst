Release 1.4
===========

The release run rebuilt every layout from a clean clone at commit 62e33eb,
with eight cores and the specification's limits beside the clone, so that
``lock`` was compared, and ran::

    make signoff
    make handoff

A first attempt at commit 915ccef stopped after 975 s: ``make signoff`` then
started the base revision's sign-off beside the clock raise's round, which
reads the base revision's sign-off parasitics and found none (``eco: no
.../build/signoff/ice/parasitics/slow_1p08V_125C.spef``). Commit 62e33eb
signs off the base revision and the grade first and the other four after
them. The second attempt used a fresh clone and the build folder of the
first, whose layouts came from the same files, and no layout stage found its
inputs changed.

================================================  =========  ===================================================
Step                                              Wall time  Verdict
================================================  =========  ===================================================
``make signoff``, 62e33eb                         3,964 s    exit 0; SIGNOFF PASS ice: 32 passed; ice_grade32:
                                                             32; ice_eco1: 32; ice_spares: 31; ice_meco1: 32;
                                                             SIGNOFF OPEN ice_lowpower: 31 passed, open:
                                                             mutants; the stepping's power goal met; the
                                                             four-state and shift checks pass on all six
``make handoff``                                  64 s       views of the three revisions, the grade and the
                                                             stepping written
``--release``, ice, ice_grade32 and ice_eco1      2,197 s    SIGNOFF PASS on all three
``--release``, ice_spares, ice_meco1 and          1,652 s    SIGNOFF PASS ice_spares and ice_meco1; SIGNOFF
ice_lowpower                                                 FAIL ice_lowpower: 31 passed, failed: mutants,
                                                             since a release allows no open item
================================================  =========  ===================================================

The release runs went three at a time. The first attempt's script went on
after its failed ``make signoff`` and started release runs of its own in the
shared build folder; they ran beside the second attempt, failed for want of
the round's layouts, and were set aside. The second attempt's ``make
signoff`` rebuilt no layout stage and ran every sign-off run afresh.

Figures
-------

==================================  ========  ========  ========  ========  ========  ========
Figure                              Base      Round 1   Spare     Status    Grade     Stepping
                                                        cells     change
==================================  ========  ========  ========  ========  ========  ========
period (ns)                         10.016    9.645     9.645     9.645     8.138     9.645
setup, slow (ns)                    +1.149    +1.120    +1.120    +1.120    +0.433    +0.939
hold, worst corner (ns)             +0.064    +0.076    +0.076    +0.076    +0.096    +0.067
power, workload (mW)                34.635    36.723    36.725    36.727    43.221    26.192
of it, SRAMs (mW)                   5.799     6.408     6.408     6.408     7.390     6.389
static IR drop                      0.088%    0.093%    0.093%    0.093%    0.133%    0.068%
pass, sustained, first run          669       668       668       668       668       668
pass, uncontended, first run        641       641       641       641       641       641
==================================  ========  ========  ========  ========  ========  ========

The power of the three final-revision layouts is now that of the workload at
27 clocks a chip; the other figures equal those of release 1.2. The
stepping's figures equal those of its working layout (Runs, Low-power
stepping): standard cells 19.803 mW against 30.319 mW, 34.7% less.

Not run
-------

The density rules and the kit's extra DRC rules were not run. The Murphi
models were not run again. ``make bench-checks`` and the mutant draw of the
stepping ran in CI's rehearsal of commit 915ccef (``.ci/run`` from a clean
clone with an empty HOME: exit 0 in 810 s).
