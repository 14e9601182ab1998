Spare cells and the status codes
================================

Release 1.1 prepares the final revision for metal-only changes and then makes
one. ``make eco-spares`` places spare groups on the routed database of round 1
of the clock raise (``eco/spares.tcl``), and ``make eco-status`` wires spare
gates into the intake's status registers on that database
(``eco/status_codes.tcl``), so that a rejection reports its cause. Each stage
has its own sign-off configuration, ``signoff/ice_spares.toml`` and
``signoff/ice_meco1.toml``. The runs below were made on the uncommitted tree
on top of commit d51e9f1 and the commits that follow it up to 8fce377, on a
build of round 1 whose DEF equals that of the release 1.0 run byte for byte.
The spare stage takes 20 seconds, the change 20 seconds and each
equivalence proof about 30 seconds on eight threads.

Spare groups
------------

A group is one ``sg13g2_sdfrbpq_1``, one each of ``nand2_1``, ``nor2_1``,
``a21oi_1`` and ``o21ai_1``, and one ``tielo`` and one ``tiehi`` that hold its
15 inputs (8 low, 7 high). The script counts the logic cells in tiles of
175 um, puts one group at the centroid of each tile that has logic and one
more for each full 1,000 cells, locks every existing cell, legalises the new
ones into free sites, routes the tie nets and places fill again.

::

    groups 129, spare instances 903 (7 a group), of which gates and flip-flops 645
    instances without fill 45676, spare share 1.98% (gates and flip-flops 1.41%)
    spare area 14277.5 um2, 0.45% of the cell and macro area
    largest distance from a logic cell to its nearest group 134.1 um, at (2297.5, 391.2)

.. image:: ../doc/images/ice_spares.png

The map (``make spares-picture``, drawn from the stage's DEF) shows the
groups in red over the SRAMs and the logic cells. Groups spread by up to 12 um around their centroids, except one in the
congested band near bank 3 (``spare_057``), whose flip-flop found its site
63 um from the target, so the group spreads 31 um. The list of groups with
their places is written to ``reports/groups.txt`` in the stage's folder.

The spare-cell revision signed off as a whole except for the run record,
which had no row yet (``signoff run signoff/ice_spares.toml``, 30 checks
passed). The figures were then recorded with the checks that give them.
The frozen check reports 903 cells added and none moved, removed or resized,
and 480 nets rerouted: the 258 tie nets and the neighbours that the router
moved. The spare flip-flops are clocked by nothing; sign-off's clock,
constraint and structure checks pass with them.

==============================  ================  ================
Figure (sign-off, 9.645 ns)     Round 1           Spare cells
==============================  ================  ================
setup, slow corner              +1.120 ns         +1.120 ns
hold, slow and fast             +0.255, +0.076    +0.255, +0.076
setup, fast corner              +3.302 ns         +3.302 ns
static IR drop                  0.094%            0.094%
utilization                     56.11%            56.36%
placed cells                    44,763            45,666
cell area                       831,148 um2       845,425 um2
power, sustained workload       36.50 mW          36.50 mW
wire length                     5.004 m           5.011 m
==============================  ================  ================

The change of status codes
--------------------------

The RTL change is ``eco/status_codes.patch``, applied by ``make meco-src`` to
a copy of ``rtl/`` and ``tb/``. The script finds the registers by their
names, checks the cells of their present input logic, takes the select of
the rejected word's fields from the multiplexer of ``status_word[0]`` on
``job_data[48]``, and builds the new code bits and selections from the
nearest free spares:

::

    not_wide       spare_060_nand2  at (449.8, 737.1) um, 72.3 um from the registers
    not_rw13       spare_060_a21oi  at (445.4, 737.1) um, 76.5 um
    not_rw12       spare_060_nor2   at (441.1, 737.1) um, 80.7 um
    pick13         spare_060_o21ai  at (443.0, 737.1) um, 78.9 um
    keep13         spare_055_nand2  at (601.4, 744.7) um, 85.5 um
    fresh12        spare_055_nor2   at (600.5, 729.5) um, 81.3 um
    not_pick12     spare_055_a21oi  at (601.4, 733.3) um, 82.8 um
    hold_second13  spare_048_nand2  at (454.6, 661.5) um, 87.1 um
    next_second13  spare_055_o21ai  at (599.0, 733.3) um, 80.5 um
    hold_second12  spare_049_nand2  at (604.8, 665.3) um, 100.6 um
    next_second12  spare_048_o21ai  at (464.2, 657.7) um, 82.9 um

Two inputs of existing gates are rewired (the old ``status_word`` gates of
bits 13 and 12), the data inputs of ``status_second[13]`` and
``status_second[12]`` move to new gates, and the ``and2`` and ``nand2``
that fed them lose their output nets. The script checks that every
instance keeps its master, place and orientation before it routes.

The first version connected every new load to the copy of its signal with
the fewest loads. Sign-off's timing of that database gave +0.677 ns at the
slow corner, on ``status_second[13]`` from ``job_data[60]``: the weak root of
the second register's load signal (an ``o21ai_1``) had taken four new loads,
and the existing ``status_second`` paths had lost 1.1 ns. Spreading the new
loads over the copies gave +0.855 ns. The path report then showed the root
of the type decode, a ``nor2_2`` that drives only an ``inv_4``, with 92.7 fF
and a 0.62 ns slew after two new loads. The script now leaves such inner
nodes of a buffer tree to the tree, unless no other copy can take a load.

==========================================  ==========  =============  ==========
Worst setup at the slow corner (sign-off)   First       Spread loads   Final
==========================================  ==========  =============  ==========
block                                       +0.677      +0.855         +1.120
changed registers                           +0.677      +0.855         +1.390
``status_second[8]`` (unchanged logic)      +0.769      +1.090         +1.816
==========================================  ==========  =============  ==========

The same register had +1.877 ns on the spare-cell database.

Timing of the changed registers in the final version, from sign-off's timing
tables (``timing/func/*/sta.tsv``) at 9.645 ns:

==========================  =======================  ===================  ===================
Register, data input        Setup slow (start)       Setup fast           Hold fast
==========================  =======================  ===================  ===================
``status_word[13]``         +1.390 (``job_data[60]``)  +3.367             +0.276
``status_word[12]``         +1.525 (``job_data[63]``)  +3.422             +0.289
``status_second[13]``       +1.440 (``job_data[63]``)  +3.372             +0.374
``status_second[12]``       +1.535 (``job_data[63]``)  +3.402             +0.364
==========================  =======================  ===================  ===================

The equivalence check proves the changed netlist equal to the patched RTL, and the
spare-cell netlist equal to the frozen RTL (``make eco-equiv-status`` and
``make eco-equiv-spares``, exit 0).

The frozen check of the changed revision, against the spare-cell database
with ``base_layers`` kept, counts 0 cells added, removed, resized or moved
and 44 nets rerouted (the script's own count of nets whose pins changed is
33; sign-off also counts the nets whose wires the router moved). Both ECO
revisions signed off in the release run (Release 1.1).

The scan trace of the project's shift check refused the spare flip-flops at
first, as scan flops on no chain. It now accepts a flop off the chains only
when its clock comes from a tie cell and its outputs load nothing, and
reports them apart (``scan flops 7510, on chains 7381, off chains 0, spares
off chains 129``). A copy of the spare-cell netlist with one spare clocked
from a leaf net, and one with a spare's output driving a gate, were both
refused.
