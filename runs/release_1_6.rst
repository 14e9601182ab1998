Release 1.6
===========

The release run rebuilt every layout from a clean clone at commit 00efde0,
with eight cores and the specification's limits beside the clone, so that
``lock`` was compared. The clone and its build folder stayed at that commit
from the start to the end of the run. The commits after it up to the tag
``v1.6`` add this record, the README's figures and a target that scales the
derivative's congestion map, and change no input of a layout stage. The run
was::

    make signoff
    make handoff
    signoff run signoff/NAME.toml --release -j 6 --out OUT/NAME

The first ``make signoff`` built the eight layouts in about 30 minutes and
signed off seven of them. The kernel's out-of-memory stop then ended the
spare-cell revision's sign-off run (``eco-signoff-spares ... Error 137``),
because two ``--release`` runs and the derivative's extra DRC rules had been
started beside it. Four sign-off runs and the deck held up to 47 GB, where the
Makefile allows two sign-off runs at a time. The same stop ended the
derivative's first ``--release`` run. Two more ``--release`` runs had been
started too early and failed at once, since the clock raise's round and the
spare stage are built only by ``make signoff``'s second group, after the base
revision's sign-off (``there is no file build/eco/round1/ice_top.def``).

``make signoff`` was then run again in the same clone and build folder. Its
layout stages found no input changed, it ran all eight sign-off runs again,
and it exited 0. From then on at most three sign-off runs went at once, with
the deck's and the ``--release`` runs' processes the first to be stopped on
memory. Two ``make handoff`` runs were started at once by mistake, and one
stopped with a bus error while the other rewrote its files
(``views-tall ... Error 1``). ``make handoff`` was run again alone, after
both had ended.

=====================================  =========  ===================================================
Step                                   Wall time  Verdict
=====================================  =========  ===================================================
``make signoff``, first run            8,477 s    exit 2: SIGNOFF PASS on seven configurations; the
                                                  spare-cell revision's run stopped on memory
``make signoff``, again                6,179 s    exit 0; SIGNOFF PASS ice: 32 passed; ice_grade32:
                                                  32; ice_lowpower: 32; ice_deep: 31; ice_tall: 32;
                                                  ice_eco1: 32; ice_spares: 31; ice_meco1: 32; the
                                                  stepping's two power goals and the derivative's
                                                  standard-cell goal met; the four-state and shift
                                                  checks pass on all eight
``make handoff``, alone                88 s       exit 0; views of every layout written
``--release``, ice                     2,133 s    SIGNOFF PASS
``--release``, ice_eco1                2,147 s    SIGNOFF PASS
``--release``, ice_tall                1,445 s    SIGNOFF PASS
``--release``, ice_deep                2,129 s    SIGNOFF PASS
``--release``, ice_grade32             1,664 s    SIGNOFF PASS
``--release``, ice_lowpower            1,241 s    SIGNOFF PASS
``--release``, ice_spares              1,160 s    SIGNOFF PASS
``--release``, ice_meco1               1,128 s    SIGNOFF PASS
=====================================  =========  ===================================================

Each ``--release`` run had a folder of its own and went beside the second
``make signoff`` or after it. Every report gives ``release`` as true and no
check as not run. A second start of the spare-cell revision's run was
refused at once (``another run is using ...; give another --out``) and
overwrote the head of the first one's log, so that run's wall time is taken
from its folder's file times and its verdict from its report.

Figures
-------

From the ``--release`` reports.

==============================  ========  ========  ========  ========  ========  ========  ========  ========
Figure                          Base      Round 1   Spare     Status    Grade     Stepping  Tall      Deep
                                                    cells     change
==============================  ========  ========  ========  ========  ========  ========  ========  ========
period (ns)                     10.016    9.645     9.645     9.645     8.138     9.645     9.645     9.645
setup, slow (ns)                +1.149    +1.120    +1.120    +1.120    +0.433    +0.939    +0.865    +0.764
hold, worst corner (ns)         +0.064    +0.076    +0.076    +0.076    +0.096    +0.067    +0.102    +0.049
power, workload (mW)            34.635    36.723    36.725    36.727    43.221    26.192    26.209    29.266
of it, SRAMs (mW)               5.799     6.408     6.408     6.408     7.390     6.389     6.387     8.640
static IR drop                  0.088%    0.093%    0.093%    0.093%    0.133%    0.068%    0.088%    0.103%
die (mm2)                       5.785     5.785     5.785     5.785     5.785     5.785     5.785     9.073
pass, sustained, most (cycles)  669       669       669       669       669       669       669       669
pass, uncontended, most         642       642       642       642       642       642       642       642
==============================  ========  ========  ========  ========  ========  ========  ========  ========

The seven released layouts give the figures of release 1.5, and the
deep-residual derivative those of its recorded run (Runs, Deep-residual
derivative). Its DEF equals byte for byte that of the working tree at commit
455eeae. Mutants were caught at 96.67% over all modules on every
configuration, and in control logic at 85% on the revisions and the grade and
90% on the stepping and both derivatives.

Not run
-------

The density rules were not run. The kit's extra DRC rules were started on the
derivative's GDS, whose DEF is that of this run, and their extra group was
stopped on memory after about three and a half hours, unfinished (Runs, The
kit's whole DRC deck). The
Murphi models were not run again, since the derivative's pipeline keeps its
stages.
