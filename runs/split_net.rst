The split tie net of the speed grade
====================================

The first sign-off of the speed grade found one loaded net without whole
parasitics, ``spare_117_hi`` (Runs, Speed grade at 122.88 MHz). The grade's
closing stage routes such nets again, and this record traces the cause on
the layout of the spare stage of the release run of 1.2 (commit 1b7b2ed).

The net ``spare_117_hi`` joins the tie cell ``spare_117_tiehi`` to the reset
of the group's flip-flop and to the three inputs of each of its ``a21oi_1``
and ``o21ai_1``, eight pins in all. In the DEF of the spare stage it is a
Metal2 trunk at x 622.08 um from the tie cell's via (y 1316.70) up to y
1327.62, a Metal3 run east to x 631.20 and a short Metal2 drop onto
``RESET_B``. Wrong-way Metal2 stubs along y 1320.90 reach the six gate
inputs. Every via lies inside its pin shape in the kit's cell LEF, and the
wiring has no patch, RECT, virtual or zero-length segment. At (622.08,
1320.90) five items of the net meet on Metal2: the ends of both trunk
segments, the ends of the stubs to the east and to the west, and the top of
the Via1 onto ``A1`` of ``spare_117_a21oi``.

The shapes are connected. In the GDS of the spare stage, KLayout's
connectivity from Metal1 to Metal3, in a window round the group, puts the
vias on the tie cell, the flip-flop and four gate inputs, the Metal2 at the
junction and the Metal3 run on one net, and ``spare_117_lo`` on another.
Magic, on a flat clip of the same metal with a label at four of the pins,
reports the four labels as one node and the label on ``spare_117_lo`` apart.
The router's own extraction joins every load, with one node at the junction
and 47.26 ohm from it to the node above ``RESET_B``.

The open extractor keeps all of the metal but loses the junction. Its
network of the net, extracted from the DEF with ``extract_parasitics``
(OpenROAD 26Q2, the kit's rules and sign-off's cut resistances), falls into
two parts. Node 6 (the tie cell's part) and node 60 (the end of the
flip-flop's part) both lie at (622.08, 1320.90), and no resistor joins them:

::

    1 *261899:L_HI *39550:6 21.936
    9 *39550:6 *261894:A1 20
    11 *261895:RESET_B *39550:56 44.5584
    12 *39550:56 *39550:60 23.0448

OpenDB's wire ordering (``orderWires``) on the same DEF shows the same
break. The tree from the tie cell takes three of the four branches at the
junction, and the trunk to the flip-flop becomes a path of its own from
``RESET_B`` that ends at the junction with no link back. The extractor gives
no warning. The result depends only on the order of the net's paths in the
DEF, an order that carries no meaning in DEF. With the two trunk lines
swapped, and no other change, the extraction of the whole layout has no
split net. A DEF of three cells and nine wiring lines (four Metal2 segments
and five vias round the same junction, with the flip-flop placed so that its
``RESET_B`` lies under the trunk) shows the same split, and its swapped
order does not.

=======================================  =========  ======  ======
Wiring of the net                        Items at   Orders  Orders
                                         junction   tried   split
=======================================  =========  ======  ======
spare stage, as written                  5          1       1
spare stage, two trunk lines swapped     5          1       0
closing stage (trunk at x 622.56)        4          1       0
three-cell case, random orders           5          240     12
three-cell case less the west stub       4          240     0
=======================================  =========  ======  ======

The extractor is at fault, and the layout needs no change in the flow.
Neither the router's detailed route of the tie nets nor the spare stage
produced an open. The closing stage cured the net because the reroute moved
the trunk to x 622.56, where at most four items meet, and the same
extraction of the closed layout's DEF has no split net. That was chance, so
the open extractor's check of ``eco/open_nets.tcl`` stays the guard against
a split net. The spare stage's DEF has four points where five items of one
net meet, each in a different net, and only this one splits. The closed
layout keeps the other three (``scan_en_tree_0_224_net``, ``spare_011_lo``
and ``spare_083_hi``), which extract whole in their present order.

Sign-off's LVS extracts the GDS with Magic, which joins touching shapes and
never reads the DEF's path order. It would not have seen an open on the
spare stage's layout, because there was none in the geometry. It passed on
the closed layout, where the open extractor joins the net as well.

The smallest case is kept as ``tests/cases/five_way_split.def`` and
``tests/cases/five_way_whole.def``, the same three cells and nine wiring
lines in two orders. ``make open-split-case`` runs the closing stage's check
of the open extractor (``eco/open_nets.tcl``) on both and fails unless the
first lists ``spare_117_hi`` and the second lists nothing. It passed at this
commit:

::

    open-split-case: the first order splits spare_117_hi and the second extracts it whole

This is a weakness of the open extractor that sign-off runs, and it stays
listed. Any layout can meet it wherever five items of one net meet at one
point, so every later layout keeps the check of ``eco/open_nets.tcl`` and
the reroute of what it lists.

Not checked
-----------

Sign-off's LVS was not run on the spare stage's layout. The Magic run was on
a flat clip of Metal1 to Metal3 round the group. The extractor's source was
not read, so the condition (five items at one point and some orders of the
paths) comes from the trials above alone, and only OpenROAD 26Q2 was tried.
The base revision's layouts were not searched for five-way junctions.
