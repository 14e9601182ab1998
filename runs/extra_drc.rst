The kit's whole DRC deck
========================

The configured sign-off runs leave out the kit's extra DRC rules, as a release
does over 10,000 cells. They were run here on the GDS of each revision with
``make drc-extra-ice`` and ``make drc-extra-ice_eco1``, which copy the
configuration with ``extra_rules = true`` and run only the ``drc`` check, on
one core each, side by side, at commit bebfad7.

===========================  ========================  ========================
Figure                       Base revision             Final revision
===========================  ========================  ========================
GDS (SHA-256, first bytes)   ``e5199350ba11``          ``b78ffc846455``
DEF held to the GDS          ``ad13c7c28c3a``          ``4ebc8152eb4c``
rule groups                  front end, back end,      the same
                             wells, extra
markers                      0                         0
wall time                    5,877 s                   5,830 s
===========================  ========================  ========================

Both runs gave ``PASS drc 3 of 3 items passed``. The DEF hashes equal those of
the recorded sign-off runs of the two revisions. The GDS hashes differ from
those runs because the merge writes its time into the file. The SRAMs are
black boxes for the deck, and the density rules were not run (Integration,
Metal fill and density).

Release 1.2
-----------

The extra rules were then run once on each layout that release 1.1 added and
on the speed grade, with ``make drc-extra-ice_spares``,
``drc-extra-ice_meco1`` and ``drc-extra-ice_grade32``, on one core each. The
spare-cell and changed layouts were those of a clean clone at commit c3e0bc6,
whose DEFs come from the same stages and inputs as release 1.1's; the grade's
was the closed layout of the working tree at commit 5459daa, whose DEF equals
the release run's byte for byte.

===========================  ========================  ========================  ========================
Figure                       Spare cells               Status change             Speed grade
===========================  ========================  ========================  ========================
GDS (SHA-256, first bytes)   ``edd14175b46f``          ``9425c22a14e4``          ``5ed478b1d869``
DEF held to the GDS          ``2a44ce07ff78``          ``10fc7462d072``          ``f884541fff6f``
rule groups                  front end, back end,      the same                  the same
                             wells, extra
markers                      0                         0                         0
wall time                    7,303 s                   6,441 s                   7,789 s
===========================  ========================  ========================  ========================

Each of the three runs gave ``PASS drc 3 of 3 items passed`` (``ran 862
KLayout rules``), and the DEFs of the spare-cell and changed layouts equal
those of the release run.

The first runs on the spare-cell and changed layouts were stopped
after about 100 minutes, unfinished, because three deck runs of 5.5 to 6 GB
each beside the release run's sign-off left too little memory, and the
release run's ``make signoff`` had lost a sign-off run to the kernel's
out-of-memory stop (Runs, Release 1.2). They were started again one at a
time.

Release 1.5
-----------

The extra rules were run once on the stepping's GDS and once on the tall
derivative's, with ``make drc-extra-ice_lowpower`` and ``make
drc-extra-ice_tall``, on one core each, side by side. The stepping's layout
was the closed layout of the working tree at commit ae241a6, and the
derivative's that of commit b385fdb. Both DEFs equal byte for byte those
that the release run of 1.5 rebuilt in its clean clone.

===========================  ========================  ========================
Figure                       Low-power stepping        Tall derivative
===========================  ========================  ========================
GDS (SHA-256, first bytes)   ``03dff22d8332``          ``d60a6ddb65a9``
DEF held to the GDS          ``a89ed322bf7a``          ``12ba5b400371``
rule groups                  front end, back end,      the same
                             wells, extra
markers                      0                         0
wall time                    7,940 s                   7,150 s
===========================  ========================  ========================

Both runs gave ``PASS drc 3 of 3 items passed`` (``ran 862 KLayout
rules``). The density rules were not run.

Release 1.6
-----------

The extra rules were started once on the deep-residual derivative's GDS with
``make drc-extra-ice_deep``, on one core, on the closed layout of the working
tree at commit 455eeae, whose DEF (``ae820e1a8d71``) equals byte for byte that
of the release run of 1.6. The front-end, back-end and well groups ended with
no marker. The extra group held 7.8 GB and had been given the highest
out-of-memory score, and the kernel stopped it after about three and a half
hours, while three sign-off runs of the release run went beside it (Runs,
Release 1.6). The run ended with ``ERROR drc 2 of 3 items passed, 13236 s``
and ``klayout exited with -9: no output``, so the extra rules are not run on
the derivative. The density rules were not run.

Release 1.7
-----------

The extra rules were run on release 1.7's deep-residual derivative with
``make drc-extra-ice_deep``, on one core, in a clean clone at tag ``v1.7``
(commit 2eb1bd4) whose build laid the derivative out again. Its DEF equals
byte for byte that of the release run of 1.7 (MD5 ``836c48376452``). The run
started first in its session, with the work of release 1.8 beside it; that
work's sign-off runs stayed at two at a time, so the memory held.

===========================  ========================
Figure                       Deep-residual derivative
===========================  ========================
GDS (SHA-256, first bytes)   ``e652cce6e1fe``
DEF held to the GDS          ``3104c4e1d28e``
rule groups                  front end, back end,
                             wells, extra
markers                      0
wall time                    13,727 s
===========================  ========================

The run gave ``PASS drc 3 of 3 items passed`` (``ran 862 KLayout rules``).
The extra group took 10,763 s and held 7.57 GB at its peak, the well group
526 s, the back-end group 938 s and the front-end group the rest. The
density rules were not run, and the eight GDS files of release 1.8 have not
had the extra rules.
