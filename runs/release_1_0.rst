Release 1.0
===========

The release run rebuilt both revisions from a clean clone of commit 87049ea,
with an empty build folder and eight cores, and ran::

    make signoff
    make handoff
    signoff run signoff/ice.toml --release -j 7
    signoff run signoff/ice_eco1.toml --release -j 7

The two release runs went side by side. The clone had no lock folder beside
it, so ``lock`` was not applicable there; CI's clean checkout and every run
in the working checkout compare it.

=====================================  ============  ===================================================
Step                                   Wall time     Verdict
=====================================  ============  ===================================================
``make signoff``                       1,959 s       SIGNOFF PASS ice: 31 passed; SIGNOFF PASS ice_eco1:
                                                     31 passed; four-state and shift checks pass on
                                                     both final netlists
``make handoff``                       20 s          views of both revisions written
``--release``, base                    1,019 s       SIGNOFF PASS ice: 31 passed; not applicable: lock,
                                                     frozen, levels
``--release``, final                   1,019 s       SIGNOFF PASS ice_eco1: 31 passed; not applicable:
                                                     lock, levels, faults
total                                  2,998 s
=====================================  ============  ===================================================

Figures against the README
--------------------------

Every figure equals the README's and the recording runs' of a0ec546, so
nothing was recorded again.

======================================  ================  ================
Figure                                  Base              Final
======================================  ================  ================
setup, slow                             +1.149 ns         +1.120 ns
hold, slow and fast                     +0.255, +0.064    +0.255, +0.076
static IR drop                          0.089%            0.094%
power, sustained workload               34.6 mW           36.5 mW
sustained pass, 26 clocks a chip        669 cycles        669 cycles
uncontended pass, 26 and 27             641, 642          641, 642
mutants, all and control                29/30, 17/20      29/30, 16/20
placed cells                            44,760            44,763
======================================  ================  ================

Commit 87049ea differs from the release commit only in this record, the
README and the run table, which no build reads.

Not run
-------

The kit's extra DRC rules are left out of the release runs, as a release
over 10,000 cells allows; they ran once on each GDS (``extra_drc.rst``).
The density rules were not run. The Murphi models (``make model``) were not
run again.
