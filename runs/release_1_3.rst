Release 1.3
===========

Release 1.3 changes no RTL, no patch and no layout. It corrects the status
bound of expired jobs in Interface for every revision and for the speed
grade, makes the bench judge it, and adds mutants and coverage of the
patched benches to CI (Runs, The status bound of expired jobs). The five
layouts and their sign-off stay those of release 1.2 (``runs/release_1_2.rst``,
commit 1b7b2ed), so the release run is the bench part of sign-off on every
configuration and CI.

The run used a clean clone at commit bd7ddd5, with an empty build folder,
eight cores and the specification's limits beside the clone, so that
``lock`` was compared. It ran CI (``.ci/run`` with an empty ``HOME``), then
the bench part of sign-off on the five configurations side by side, then
mutants and coverage at 9.645 ns, which CI does not run::

    bash .ci/run
    signoff run signoff/NAME.toml -j 3 --only lock,design,bench     (five configurations)
    signoff run signoff/ice_eco1.toml -j 8 --only lock,design,bench,mutants,coverage

==========================================  ===========  ==================================================
Step                                        Wall time    Verdict
==========================================  ===========  ==================================================
CI, ``make ci``                             751 s        exit 0; lock, design, bench, coverage and mutants
                                                         pass on ``ice``, ``ice_meco1`` and
                                                         ``ice_grade32``; bench-checks, bench-expiry-tight,
                                                         place-check and the early run pass
bench part, ``ice``                         86 s         lock 2 of 2, design 14 of 14, bench 16 of 16
bench part, ``ice_eco1``                    82 s         lock 1 of 1, design 14 of 14, bench 16 of 16
bench part, ``ice_spares``                  88 s         lock 1 of 1, design 14 of 14, bench 16 of 16
bench part, ``ice_meco1``                   97 s         lock 1 of 1, design 14 of 14, bench 16 of 16
bench part, ``ice_grade32``                 94 s         lock 1 of 1, design 14 of 14, bench 16 of 16
mutants and coverage, ``ice_eco1``          295 s        bench 16 of 16, coverage 3 of 3, mutants 2 of 2
==========================================  ===========  ==================================================

Each verdict line was ``SIGNOFF PARTIAL`` with no check failed, as ``--only``
gives. The bench figures were those of release 1.2: 669 cycles a pass in the
sustained workload (668 in the grade at 32 clocks a chip) and 641 uncontended.

Bench quality
-------------

=================  ==========  ==========  =======  ========  =======
Configuration      Mutants     Control     Lines    Branches  Run
=================  ==========  ==========  =======  ========  =======
``ice``            29 of 30    17 of 20    99.35%   98.94%    CI
``ice_eco1``       29 of 30    17 of 20    99.35%   98.94%    release
``ice_meco1``      29 of 30    17 of 20    99.36%   98.95%    CI
``ice_grade32``    29 of 30    17 of 20    99.36%   98.95%    CI
=================  ==========  ==========  =======  ========  =======

The survivors are the four of release 1.2 in every configuration, and no new
one appeared (tb/README.rst, Limits). The 13 faults of ``signoff/ice.toml``
were run once more on the new bench, outside the release clone, at commit
bd7ddd5 in the working checkout with the layout of release 1.2 for the two
scan faults (``signoff run signoff/ice.toml -j 4 --only
lock,design,bench,faults``): 13 of 13 passed, in 799 s.

The bound less one cycle failed the ``deadlines`` run on the expiry check
alone in CI (``make bench-expiry-tight``):

::

    CHECK FAIL cycle 261940 ...: expiry case e31: entry 31 at phase 16 in expected entry 31
      not reported within 67 cycles, expired in cycle 261872, sent in cycle 261940, took 68 cycles
    CHECK FAIL cycle 287284 ...: expiry case pair: phase 16 pair job 1 in expected entry 31
      not reported within 99 cycles, expired in cycle 287184, sent in cycle 287284, took 100 cycles

Not run
-------

No layout was built, so no full sign-off, ``make signoff``, ``make handoff``
or ``--release`` run belongs to this release; their figures are those of
release 1.2. The kit's density rules remain unrun.
