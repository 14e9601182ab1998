Release 1.8
===========

The release run rebuilt every layout from a clean clone at commit 81a2dc0,
with eight cores and the specification's limits beside the clone, so that
``lock`` was compared. The clone and its build folder stayed at that commit
from the start to the end of the run. Every sign-off run of ``make signoff``
was a release run, so the separate ``--release`` runs of earlier releases
were not repeated. The run was::

    make signoff SIGNOFF_FLAGS=--release
    make handoff

Beside it ran the last hour of the kit's extra DRC rules on release 1.7's
derivative (one core) and a CI rehearsal. The commits after 81a2dc0 change
the floorplan faults of CI (``tests/cases/floorplan_faults.py``, which
``make signoff`` does not run), and add records and documents.

=====================================  =========  ===================================================
Step                                   Wall time  Verdict
=====================================  =========  ===================================================
``make signoff SIGNOFF_FLAGS=          8,511 s    exit 0; SIGNOFF PASS ice: 32 passed; ice_eco1: 32;
--release``                                       ice_spares: 31; ice_meco1: 32; ice_grade32: 32;
                                                  ice_lowpower: 32; ice_tall: 32; ice_deep: 31; every
                                                  report gives ``release`` as true and no check not
                                                  run; the stepping's and the tall derivative's power
                                                  goals and the deep derivative's standard-cell goal
                                                  met; every bank of the deep derivative within its
                                                  lead windows; the four-state and shift checks pass
                                                  on all eight
``make handoff``                       101 s      exit 0; views of every layout written
=====================================  =========  ===================================================

The run's figures equal those of the recorded runs in ``expiry_mark.rst``
(setup, hold, power, IR drop, utilization and cell counts of all eight), and
the record check held each within 2% of ``runs/signoff.csv``.

Every layout's DEF in the release run equals byte for byte the one that the
working tree's recorded run signed off (MD5, first bytes):

=================  ================
Layout             DEF
=================  ================
``ice``            ``a9f28abead77``
``ice_eco1``       ``7967739a08bc``
``ice_spares``     ``161ac413fabf``
``ice_meco1``      ``94fd5ce298db``
``ice_grade32``    ``7aa7ac9627ce``
``ice_lowpower``   ``7dd5a535a100``
``ice_tall``       ``47d0b517430a``
``ice_deep``       ``c8a054ac3e42``
=================  ================

Not run: the kit's extra DRC rules and the density rules on the new GDS
files, and the comparison of the new models with sign-off at every corner
(``make port-arcs-corners``).

CI rehearsal
------------

``.ci/run`` on a clean clone of commit 4997d95, with a cleared environment
and an empty ``HOME``, passed in 1,295 s. It ran beside the release run's
sign-off runs and the DRC run, with about twice the machine's cores busy;
the previous rehearsal, alone on the machine, took 718 s. An earlier
rehearsal at 81a2dc0 failed on the floorplan fault that moves ``job_valid``,
which found a FIXED pin (commit 4997d95).
