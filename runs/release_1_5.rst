Release 1.5
===========

The release run rebuilt every layout from a clean clone, with eight cores and
the specification's limits beside the clone, so that ``lock`` was compared.
The clone was made at commit ebc399b, and the layout stages that do not
depend on the bench ran first::

    make final grade-close lowpower-close tall-close

The clone was then brought to commit 5f41a19, whose later commits change the
bench's model, the review, the records and CI but no input of a layout
stage, and the release run went on in the same build folder::

    make signoff
    make handoff

``make signoff`` found the inputs of the patched source copies changed (the
bench is copied with the RTL) and of the clock raise's round, the spare
stage and the status change, which start from the base revision's sign-off
run, and no other layout stage. A first attempt at ``make -j 2`` of the
layout stages ran two of the flow's stages of one layout side by side and
stopped, since they read each other's databases. Commit 9c611b7 keeps the
flow's stages in order under a parallel make, and the attempt's build folder
was removed before the run above.

=====================================  =========  ===================================================
Step                                   Wall time  Verdict
=====================================  =========  ===================================================
layout stages, ebc399b                 ~1,320 s   exit 0
``make signoff``, 5f41a19              6,323 s    no error; SIGNOFF PASS ice: 32 passed;
                                                  ice_grade32: 32; ice_lowpower: 32; ice_tall: 32;
                                                  ice_eco1: 32; ice_spares: 31; ice_meco1: 32; both
                                                  power goals met; the four-state and shift checks
                                                  pass on all seven
``make handoff``                       87 s       views of every layout written
``--release``, ice, then ice_grade32     2,116 s,   SIGNOFF PASS on both
                                       1,285 s
``--release``, ice_lowpower, then      1,387 s,   SIGNOFF PASS on both
ice_tall                               1,247 s
``--release``, ice_eco1 and            1,383 s,   SIGNOFF PASS on all three
ice_spares, then ice_meco1             1,415 s,
                                       1,171 s
=====================================  =========  ===================================================

The release runs went one to three at a time beside the end of ``make
signoff``, each in a folder of its own.

Figures
-------

==============================  ========  ========  ========  ========  ========  ========  ========
Figure                          Base      Round 1   Spare     Status    Grade     Stepping  Tall
                                                    cells     change
==============================  ========  ========  ========  ========  ========  ========  ========
period (ns)                     10.016    9.645     9.645     9.645     8.138     9.645     9.645
setup, slow (ns)                +1.149    +1.120    +1.120    +1.120    +0.433    +0.939    +0.865
hold, worst corner (ns)         +0.064    +0.076    +0.076    +0.076    +0.096    +0.067    +0.102
power, workload (mW)            34.635    36.723    36.725    36.727    43.221    26.192    26.209
of it, SRAMs (mW)               5.799     6.408     6.408     6.408     7.390     6.389     6.387
static IR drop                  0.088%    0.093%    0.093%    0.093%    0.133%    0.068%    0.088%
pass, sustained, most (cycles)  669       669       669       669       669       669       669
pass, uncontended, most         642       642       642       642       642       642       642
==============================  ========  ========  ========  ========  ========  ========  ========

Every figure of the six released layouts equals that of release 1.4, and the
derivative's equal those of its recorded run (Runs, Tall derivative). With
the bench of 1.5, the release runs caught 96.67% of the mutants over all
modules on every configuration, and in control logic 85% on the revisions
and the grade and 90% on the stepping and the derivative. The stepping,
open at release 1.4 on its mutant check, is signed off.

Not run
-------

The density rules were not run. The kit's extra DRC rules ran once on the
stepping's and the derivative's GDS, whose DEFs equal this run's (Runs, The
kit's whole DRC deck). The Murphi models were not run again. CI's
rehearsal (``.ci/run`` from a clean clone of commit 9c611b7 with an empty
HOME) passed in 692 s.
