The kit's whole DRC deck on both revisions
==========================================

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
