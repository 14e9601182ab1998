Release 1.7
===========

The release run rebuilt every layout from a clean clone at commit 3fbda8b,
with eight cores and the specification's limits beside the clone, so that
``lock`` was compared. The clone and its build folder stayed at that commit
from the start to the end of the run, and nothing else heavy ran beside it.
The commits after it up to the tag ``v1.7`` add the design review's rows and
the plan's corrections, the comparison of the models at every corner (a new
make target and its record), this record and the README's figures, and
change no input of a layout stage. The run was::

    make signoff
    make handoff
    signoff run signoff/NAME.toml --release -j 6 --out OUT/NAME

with the ``--release`` runs two at a time after ``make handoff``.

=====================================  =========  ===================================================
Step                                   Wall time  Verdict
=====================================  =========  ===================================================
``make signoff``                       6,730 s    exit 0; SIGNOFF PASS ice: 32 passed; ice_eco1: 32;
                                                  ice_spares: 31; ice_meco1: 32; ice_grade32: 32;
                                                  ice_lowpower: 32; ice_tall: 32; ice_deep: 31; the
                                                  stepping's two power goals and the derivative's
                                                  standard-cell goal met; every bank of the
                                                  derivative within its lead windows; the four-state
                                                  and shift checks pass on all eight
``make handoff``                       108 s      exit 0; views of every layout written
``--release``, ice                     1,730 s    SIGNOFF PASS
``--release``, ice_eco1                1,217 s    SIGNOFF PASS
``--release``, ice_deep                1,665 s    SIGNOFF PASS
``--release``, ice_grade32             1,298 s    SIGNOFF PASS
``--release``, ice_tall                1,363 s    SIGNOFF PASS
``--release``, ice_lowpower            1,339 s    SIGNOFF PASS
``--release``, ice_spares              1,350 s    SIGNOFF PASS
``--release``, ice_meco1               1,392 s    SIGNOFF PASS
=====================================  =========  ===================================================

Every report of the ``--release`` runs gives ``release`` as true and no
check as not run.

The derivative's DEF equals byte for byte that of its recorded sign-off run
(Runs, Deep-residual derivative, Release 1.7), and its figures are those of
that run: setup +0.332 ns, hold +0.041 ns, 28.243 mW (8.640 mW in the SRAMs
and 19.603 mW in the standard cells), static drop 0.086%, clock insertion
1.791 ns at the slow corner and 0.809 ns at the fast one. Every other
layout's figures equal those of release 1.6's run: setup +1.149, +1.120,
+1.120, +1.120, +0.433, +0.939 and +0.865 ns for ``ice``, ``ice_eco1``,
``ice_spares``, ``ice_meco1``, ``ice_grade32``, ``ice_lowpower`` and
``ice_tall``, and the power and drop of the integration notes.

CI's ``.ci/run`` ran on a clean clone of commit 250c7ea, with an empty home
folder and a cleared environment, and passed in 718 s (``ci: all checks
passed``, the powerup run 32 of 32 on each design). The later commits change
only records and documents.

Not run
-------

The kit's extra DRC rules were not run on the derivative's new GDS in this
session, since they take over three and a half hours on one core and must
run with nothing heavy beside them, and the release run took the machine.
The density rules were not run on any layout.
