Kamancheh-ICE integration notes
===============================

The engine is handed to chip integration as a hard block, the flat level
``ice`` with the top module ``ice_top``. The baseband chip holds six
instances, one for each cell, each with its own demodulator, front end and
finger bank. Two revisions were delivered first, the base revision signed off at
99.84 MHz and the final revision at 103.68 MHz after the timing ECO. They
share the outline, the pins, the macros, the power grid and the clock tree
above its leaf buffers (Plan, Clock raise), so a chip floorplan made for the
base revision holds for the final one. Release 1.1 added spare cells and the
status codes to the final revision, release 1.2 a speed grade at 122.88 MHz
in the same outline and pins (Speed grade at 122.88 MHz), and release 1.4 a
low-power stepping of the final revision, also in the same outline and pins
(Low-power stepping).

Views
-----

Every view is built by the Makefile from the routed database of its revision
(``make handoff``). The LEF and the Liberty models are also kept in the
repository, in ``views/base``, ``views/final`` (the final revision of release
1.0), ``views/meco1`` (the final revision from release 1.1, with spare
cells and the status codes), ``views/grade32`` (the speed grade of
release 1.2), ``views/lowpower`` (the low-power stepping of release 1.4),
``views/tall`` (the tall derivative of release 1.5) and ``views/deep`` (the
deep-residual derivative of release 1.6). Release 1.8 laid every layout out
again with the mended scheduler and rewrote all of these views; the pins,
outlines and supply straps are unchanged. Each sign-off
configuration holds them equal to the ones that its build writes.

===========  =====================================================  ====================
View         Content                                                Made for
===========  =====================================================  ====================
GDS          the whole layout, with the standard cells and the ten  each revision
             SRAMs merged, without metal fill
LEF          outline, pins and obstructions (equal in both          each revision
             revisions)
Liberty      timing model of the block                              each revision, at
                                                                    ``slow_1p08V_125C``,
                                                                    ``typ_1p20V_25C`` and
                                                                    ``fast_1p32V_m40C``
SPEF         parasitics of the routed design: maximum RC at the     each revision and
             slow corner, nominal at the typical one and minimum    corner
             RC at the fast one
netlist      Verilog of the routed design                           each revision
SDC          constraints of the block                               each revision, in
                                                                    ``func`` and
                                                                    ``shift``
===========  =====================================================  ====================

Each corner's SPEF is extracted as sign-off extracts it, with the kit's
rules and the kit's resistance for every cut. The rules are nominal, and the
maximum and minimum RC take their capacitance times 1.12 and 0.88 with the
same resistance. The Liberty model of a corner is written from that corner's
SPEF. Its clock-to-output arcs leave out the SDC's derates, so the chip must
derate the block as it derates a cell, by 5% early and late.

The router's extractor still differs from sign-off's by a few percent on
some nets, so every model carries a guard band, the same for every layout
and corner. It is written into the model's tables, and a comment at the
head of each Liberty file states it.

==============================  ==========
Arcs                            Guard band
==============================  ==========
setup                           +0.15 ns
hold                            +0.03 ns
clock-to-output                 +0.09 ns
minimum clock-to-output         -0.02 ns
==============================  ==========

With the chip's derate, every setup, hold and clock-to-output arc of the
slow and fast models of the six layouts up to release 1.5 is then at least
as pessimistic as sign-off's path through its port, both at the block's pins
with the chip's own drivers and against sign-off's paths with its drivers
(Runs, Hand-off views at the sign-off corners, Cut resistance and guard
band). The deep-residual derivative's models of release 1.7 were compared
at the pins, where each of their 269 arcs a corner is on the safe side, by
+0.067 ns at least at the slow corner and +0.008 ns at the fast one (Runs,
Deep-residual derivative, Release 1.7). The margins
that the grade's earlier models asked (Speed grade at 122.88 MHz) are
covered by the band.

The slow and typical models were later compared with sign-off at both
checks too (Runs, Hand-off models at every corner). Their minimum
clock-to-output arcs are up to 0.021 ns short of sign-off's paths at the
slow corner and 0.002 ns at the typical one, because the band was sized on
the fast corner's arcs, which are shorter. A chip that checks hold at the
slow or typical corner with these models must therefore take 0.03 ns off
every minimum clock-to-output arc of the block, beside the 5% derate. Every
other arc needs no margin of the chip's own.
Each band is smaller than sign-off's slack at the port budgets, so a chip
path that keeps its budget still meets the models. The typical models carry
the same band.

Placement on the chip
---------------------

The block must not be turned by 90 degrees on the chip. Its supply pins are
vertical TopMetal1 stripes, which the chip's horizontal TopMetal2 straps must
cross. A mirror about the x axis keeps every interface on its edge. A mirror
about the y axis, or a turn by 180 degrees, swaps the east and west edges, so
the finger bank then abuts on the west.

The ``fb_`` pins lie on the east edge, where the finger bank abuts, so that
their nets are short. The ``job_`` and ``stat_`` pins face west, towards the
demodulator across the die, and the ``ant_``, ``ring_``, ``scan_``, ``clk``
and ``rst_n`` pins lie on the south edge. The planned core is 3.0 by 1.87 mm
(Plan, Floorplan), about 34 mm2 for the six instances.

Pins and budgets
----------------

The external delays of Plan, Ports and budgets are the chip's share of every
path through a pin, referred to ``clk`` at the block's ``clk`` pin. They are
fractions of the ``clk`` period, so the final revision asks more of the chip
in ns than the base one. The chip's paths must stay within them.

==============================  ==========  =======================  =======================
Pins                            Edge        Base, 10.016 ns          Final, 9.645 ns
==============================  ==========  =======================  =======================
``job_*``, ``stat_*``           west        4.985 ns in and out      4.800 ns in and out
``ant_*``                       south       4.465 ns in              4.300 ns in
``fb_*``                        east        4.050 ns in and out      3.900 ns in and out
``ring_*``                      south       16 ns of 40 ns, in and   the same
                                            out, on ``ring_clk``
``scan_*`` in ``shift``         south       16 ns of 40 ns           the same
``scan_*`` in ``func``          south       4.006 ns (idle)          3.858 ns (idle)
==============================  ==========  =======================  =======================

The block's own share, with its clock insertion delay, is in its Liberty
views, which are the views to time the chip with. The block is closed with
every input driven by ``sg13g2_buf_4`` and every output loaded with 10 fF,
so a long chip net must be buffered next to the pin.

Clocks and resets
-----------------

``clk`` is the baseband clock, 26 times the chip rate for the base revision
and 27 times for the final one, and 40 ns in ``shift``. ``ring_clk`` runs at
25 MHz and is asynchronous to ``clk``, so the chip may take it from any source
and needs no phase relation between the two.

``rst_n`` and ``ring_rst_n`` are asynchronous inputs, released through
synchronisers inside the block, so the chip drives them without synchronisers
of its own. Either may be asserted alone. Their minimum lengths and their
effect on the ports are given in Interface, Resets. After ``rst_n`` the block
waits for the first frame marker on ``ant_``, which can take up to one radio
frame (38,400 chips, 10 ms), and every user must be set up again before its
next job.

Power
-----

The block's supply pins are its ``VDD`` and ``VSS`` stripes on TopMetal1. The
chip's grid joins them from TopMetal2. Metal1 to TopMetal1 belong to the block
over its whole outline, and TopMetal2 is free over the block for the chip's
grid and wiring.

The static IR drop of the block is at most 3% on each rail, measured from its
own supply pins, and at most 2.888% for the base revision (Plan, Power grid).
The chip's drop from its supply to these pins adds to the block's, so the
chip's limit is divided between the levels, and the chip's grid must hold
its own drop at the pins of all six instances within the chip's limit less
the block's share.

The power of each revision is that of the sustained workload at its own chip
rate, at the typical corner, with parasitics extracted from its layout. It
is the current that the chip's grid must carry into each of the six
instances.

==========================  ========  =========  =========  ==========
Revision                    Clocks a  Power      Of it,     Static
                            chip                 SRAMs      IR drop
==========================  ========  =========  =========  ==========
base revision, 99.84 MHz    26        34.8 mW    5.8 mW     0.072%
final revision, all three   27        37.0 mW    6.4 mW     0.076%
layouts
speed grade, 122.88 MHz     32        43.0 mW    7.4 mW     0.121%
low-power stepping          27        26.4 mW    6.4 mW     0.067%
tall derivative             27        26.3 mW    6.4 mW     0.096%
deep-residual derivative    27        28.4 mW    8.6 mW     0.062%
==========================  ========  =========  =========  ==========

The figures are of the recorded sign-off runs of release 1.8 (Runs, Expired
jobs held by the status queue), whose layouts the release run rebuilt.

Metal fill and density
----------------------

The block is handed over without metal fill. Its rows are filled with the
kit's filler cells, without decap cells, and no fill shapes are drawn on any
layer. The kit's density rules have not been run on the block: they belong
to the chip, after the chip's fill, and the block's DRC runs leave them out.

The chip's fill must keep out of the ten SRAM outlines on every layer that
the SRAMs use, because the block's checks treat the SRAMs as black boxes and
never look inside them. Elsewhere in the outline, fill on Metal1 to
TopMetal1 must keep the kit's spacing to the block's wires and to its supply
straps on Metal5 and TopMetal1. The block has no fill blockage of its own,
so a fill tool that honours only blockages will fill the SRAM outlines, and
the chip must give it their outlines from the LEF.

Clock gating
------------

Registers with a common enable share a clock gate, ``sg13g2_slgcp_1`` with
its test enable on ``scan_en``. ``make gating`` counts, in the final netlist
of each revision and of the low-power stepping, the flip-flops whose clock
comes from a gate through the tree's buffers, with the spare flip-flops,
whose clock is tied low, apart. The figures are equal in both revisions
(final netlists of commit bebfad7); those of the stepping are from its final
netlist of commit dc2d441.

======================  ==========  ===================  =======  ===================  =======
Unit                    Flip-flops  Revisions, behind a  Share    Stepping, behind a   Share
                                    clock gate                    clock gate
======================  ==========  ===================  =======  ===================  =======
``u_regen``             1,461       1,317                90.1%    1,411                96.6%
``u_scheduler``         2,296       1,728                75.3%    2,124                92.5%
``u_residual``          2,413       1,024                42.4%    2,237                92.7%
``u_job_intake``        577         0                    0        369                  64.0%
``u_front_end``         178         0                    0        109                  61.2%
``u_config_sync``       141         0                    0        0                    0
``u_status_queue``      136         0                    0        128                  94.1%
``u_config_ring``       134         0                    0        0                    0
``u_sram_user``         41          0                    0        0                    0
reset synchronisers     4           0                    0        0                    0
all                     7,381       4,069                55.1%    6,378                86.4%
======================  ==========  ===================  =======  ===================  =======

The revisions have 59 gates: 11 in the regeneration pipeline, 16 in the
residual controller and 32 in the scheduler. The stepping has 97, the 38
added by its patch among them.

Status codes and chip verification
----------------------------------

From release 1.1 the final revision reports the cause of a rejection in
``stat_data[15:12]``: 9 for a job whose user has had no setup message since
the last reset, 10 for a job with SF code 6 or 7 (also when its user has no
setup), 11 for a message of another type (Interface, Status port). The base
revision, and the final revision of release 1.0, report 9 for all three. The
ports, the timing and every other result are the same. Chip verification
must give its model of the status port the revision of each engine, expect
9, 10 or 11 by cause in the final revision, and add one test for each cause
and one for a job with both causes. A demodulator that resends a setup
message on 9 must not do so on 10 or 11.

Status timing for the demodulator
---------------------------------

Interface (Status port, Report of an expired job) gives the latest cycle in
which the status of an expired job is sent, for every revision and for the
speed grade. Release 1.2 and earlier stated 40 cycles, which held only for
low table entries. A demodulator that waits for the status of an expired job
must allow that bound, plus one pass for a job whose pass was still running
when it expired, and must not take a late expiry report for a lost job.

A job's table entry is free again before its status word can be
transferred, so a demodulator that counts free entries from the status words
it has received is never ahead of the engine. After ``rst_n`` no word comes
for the jobs accepted before it, and the demodulator must count every entry
free again. Chip verification should model the status port with the bound
of Interface, counted from the antenna word that expires the job.

Spare cells and later changes
-----------------------------

The final revision holds 173 spare groups spread over the logic of the
engine, so that no logic cell lies more than 132 um from one (Runs, Expired
jobs held by the status queue). Each group has one scan
flip-flop (``sg13g2_sdfrbpq_1``), one ``nand2_1``, one ``nor2_1``, one
``a21oi_1`` and one ``o21ai_1``, with its inputs on one ``tielo`` and one
``tiehi`` and its outputs open. The instances are named
``spare_NNN_flop``, ``_nand2``, ``_nor2``, ``_a21oi``, ``_o21ai``,
``_tielo`` and ``_tiehi``, and their places are in the DEF and the netlist.
The spare flip-flops are off the scan chains and clocked by nothing.

A later functional fix of this revision is made in metal only: an RTL
patch in ``eco/``, applied to a copy of the frozen RTL; a script on the
routed database that connects spare gates to the logic and rewires the pins
it changes, found by name and by query (``eco/status_codes.tcl`` is the
example); an incremental route of the changed nets with every cell and the
fill in place; and a sign-off configuration with a ``[frozen]`` table that
keeps ``base_layers``. Only the masks of Metal1 to Metal5 and their vias
change. A fix that uses a spare flip-flop must also connect its clock,
reset and scan pins and join it to a chain (Plan, Spare cells).

Speed grade at 122.88 MHz
-------------------------

Release 1.2 adds a speed grade for a chip that runs the baseband at
122.88 MHz, 32 times the chip rate: a new layout of the final revision's
function, with the status codes of release 1.1, signed off at 8.138 ns. It
replaces the 103.68 MHz revision in the same place. Its outline, its pins
(shapes, layers and order), its supply pins and its obstructions are those of
the released LEF, so a chip floorplan made for the released revisions holds,
and only the antenna figures of the pins differ. Its views are in
``views/grade32`` and ``build/views/grade32`` (``make views-grade32``), with
the Liberty models named ``ice_top_CORNER_122p88MHz.lib``.

==============================  ==========  ============================
Pins                            Edge        Grade, 8.138 ns
==============================  ==========  ============================
``job_*``, ``stat_*``           west        4.050 ns in and out
``ant_*``                       south       3.628 ns in
``fb_*``                        east        3.291 ns in and out
``ring_*``                      south       16 ns of 40 ns, unchanged
``scan_*`` in ``shift``         south       16 ns of 40 ns, unchanged
``scan_*`` in ``func``          south       3.255 ns (idle)
==============================  ==========  ============================

To use the grade the chip must:

- clock ``clk`` at 8.138 ns and give one ``ant_`` word per chip period of 32
  clocks. The block counts no clocks a chip, so nothing inside it changes.
- keep its share of every path through a pin to the budgets above, which are
  the fractions of Plan, Ports and budgets at 8.138 ns. The ``fb_`` read data
  still follows the request by five cycles, now 40.7 ns.
- time the block with the grade's Liberty models, and read its SDC with the
  Tcl variable ``CLK_PERIOD`` set to 8.138 (the SDC of the views defaults to
  10.016 ns).
- swap the GDS, the netlist and the SPEF of the 103.68 MHz revision for the
  grade's, and give chip verification the grade as a final revision (status
  codes 9, 10 and 11).

The grade's models were compared with its sign-off run at every port with a
budget (Runs, Hand-off views at the sign-off corners, Speed grade). The
margins that its first models asked at the block's pins (setup up to 0.05
ns, clock-to-output up to 0.04 ns, hold and minimum clock-to-output up to
0.02 ns) are covered by the guard band that every model now carries (Views),
so the chip adds none of its own.

The grade's own static IR drop is 0.133% at most, against the block's 3% per
rail at 122.88 MHz, and it takes 43.2 mW in the sustained workload at the
typical corner (37.0 mW for the final revision at 27 clocks a chip), so the
chip's grid must carry about 18% more current for each instance.

The grade carries 133 spare groups of the same cells and names as the final
revision (Spare cells and later changes), with no logic cell more than
130.2 um from one. A later functional fix of the grade is made in metal only,
as for the final revision, on the grade's own routed database.

Low-power stepping
------------------

Release 1.4 adds a low-power stepping of the final revision for the chip's
next stepping: the same function (the final revision with the status codes of
release 1.1), the same clock of 9.645 ns and every budget of the final
revision, in a new layout with clock gates on the registers that the final
revision clocked in every cycle (Plan, Low-power stepping). Its outline, pins
(shapes, layers and order), supply pins and obstructions are those of the
released LEF, and only the pins' antenna figures differ, so it drops into the
final revision's place. Its views are in ``views/lowpower`` and
``build/views/lowpower`` (``make views-lowpower``), with the Liberty models
named ``ice_top_CORNER_103p68MHz.lib`` as the final revision's are.

To use the stepping the chip must:

- swap the GDS, the netlist, the SPEF and the Liberty models of the final
  revision for the stepping's, and give chip verification the stepping as a
  final revision (status codes 9, 10 and 11). Nothing at the ports changes,
  and the chip's SDC and budgets stay those of the final revision.
- size its grid for the stepping's power (Power), which is 10.5 mW (29%) below the
  final revision's for each instance.
- give the stepping's scan patterns the same chains: every flip-flop stays
  on its chain, and every new clock gate opens while ``scan_en`` is high.

The stepping carries 127 spare groups of the same cells and names as the
final revision, with no logic cell more than 132.4 um from one. Most of
its leaf nets of ``clk`` are behind clock gates, so a spare flip-flop used by
a later change takes the nearest leaf net that no gate drives (Plan, Spare
cells).

Tall derivative
---------------

Release 1.5 adds a derivative of the low-power stepping for a second chip,
which places its engines in a row, each tall and narrow, between the
demodulator above and the antenna front end below, with each engine's finger
bank abutting its east side (Plan, Tall derivative). It has the stepping's
function, clock of 9.645 ns and port budgets in ns, in an outline of 1905 by
3037 um (the released die turned), with new pin sides and a new pin order.
Its views are in ``views/tall`` and ``build/views/tall`` (``make
views-tall``), with the Liberty models named ``ice_top_CORNER_103p68MHz.lib``.

================================  ==========  =================================  =========
Pins                              Edge        Position (um, die origin)          Layer
================================  ==========  =================================  =========
``stat_*``                        north       x 726.2 to 835.7                   Metal2
``job_*``                         north       x 838.6 to 1079.5                  Metal2
``fb_addr``, ``fb_rdata``,        east        y 1151.2 to 1282.3                 Metal3
``fb_rvalid``
``fb_req``, ``fb_ready``          east        y 1391.5 and 1393.1                Metal3
``ant_*``                         south       x 936.5 to 1099.7                  Metal2
``clk``                           south       x 953.8                            Metal2
``rst_n``, ``ring_*``,            south       x 754.1 to 963.4                   Metal2
``scan_mode``
``scan_in``, ``scan_out``,        south       x 156.0 to 1546.1                  Metal2
``scan_en``
================================  ==========  =================================  =========

The exact shapes are in the LEF. The west edge has no pin, so engines can
stand side by side with the west edge of one against the finger bank of the
next.

The finger bank abuts the east edge. The ``fb_`` pins lie in the east end of
the middle zone, between the two bank groups, and the block's wires reach
them on Metal3 from the west, so the finger bank's wires should meet them on
Metal3 from the east, within the budgets of Pins and budgets (3.9 ns in and
out at 9.645 ns). Along the rest of the east edge the banks stand flush with
the block's core, 10 um inside the die, and carry no pin.

The block must not be turned by 90 degrees. A mirror about the y axis puts
the finger bank on the west, and a mirror about the x axis swaps the
demodulator's and the front end's edges, so the chip places the derivative
in R0.

The grid is the stepping's: vertical ``VDD`` and ``VSS`` stripes of 2.2 um on
TopMetal1 at a pitch of 75.6 um over the whole core, 3,013 um long, which are
the supply pins. The chip's horizontal TopMetal2 straps cross all of them
over the block's height, and each crossing takes a TopVia2 array. With the
chip's straps at a pitch of 100 um or less, no point of a stripe lies more
than 50 um from a crossing. The block's own static drop is 0.096% on either
rail, fed over all its supply pins, for 26.3 mW at the sustained workload at
27 clocks a chip (6.39 mW of it the SRAMs'), and the chip's drop to the pins
adds to it (Power).

The clock's insertion delay is 3.483 ns at the slow corner and the port skew
0.098 ns in release 1.8 (2.565 ns, and 0.364 ns, in release 1.7). The
Liberty models carry both in their arcs. The derivative has 170 spare
groups, with no logic cell more than 136.2 um from one (Spare cells and later changes). Its scan chains are those of the
stepping.

Deep-residual derivative
------------------------

Release 1.6 added a derivative of the low-power stepping whose residual holds
16,384 chips in eight 2048x64 banks, so that a job's deadline may lead the
front end by up to 13,824 chips (Interface, Deep-residual derivative). It has
the stepping's function, clock of 9.645 ns and port budgets in ns, on the
released pin sides, in an outline of 3804 by 2385 um (9,072,540 um2).
Release 1.7 lays it out again with a clock tree of its own for the banks
and no delay on the flip-flops' trunk, on the same outline, pins, grid and
function. Its views are in ``views/deep`` and ``build/views/deep`` (``make
views-deep``), with the Liberty models named
``ice_top_CORNER_103p68MHz.lib`` and the guard band of Views. They supersede
release 1.6's views of the derivative, which stay buildable from tag
``v1.6``; the LEF's pins and outline are the same in both. Release 1.8 lays
every layout out again with the mended scheduler, and its views supersede
those of release 1.7 in the same way, with tag ``v1.7`` for the earlier
ones.

The chip must widen the finger bank's address by one bit. ``fb_addr`` has 14
bits: ``fb_addr[12:0]`` is the chip pair and ``fb_addr[13]`` the antenna.
Every other port is the stepping's.

================================  ==========  =================================  =========
Pins                              Edge        Position (um, die origin)          Layer
================================  ==========  =================================  =========
``stat_*``                        west        y 916.9 to 1047.9                  Metal3
``job_*``                         west        y 1103.3 to 1223.5                 Metal3
``fb_rdata``, ``fb_rvalid``       east        y 1132.7 to 1255.4                 Metal3
``fb_ready``                      east        y 1353.7                           Metal3
``fb_req``, ``fb_addr``           east        y 1497.3 to 1522.5                 Metal3
``ant_*``                         south       x 1649.8 to 1973.3                 Metal2
``clk``                           south       x 1897.4                           Metal2
``rst_n``, ``ring_*``,            south       x 1659.4 to 1679.5                 Metal2
``scan_mode``
``scan_in``, ``scan_out``,        south       x 1668.0 to 2154.7                 Metal2
``scan_en``
================================  ==========  =================================  =========

The exact shapes are in the LEF. The south pins lie in the 606 um between the
two pairs of bank columns, and the south edge carries no pin under the banks.
The block must not be turned by 90 degrees, and a mirror would move the
finger bank and the demodulator to the wrong sides, so the chip places it in
R0.

The grid is the stepping's: vertical ``VDD`` and ``VSS`` stripes of 2.2 um on
TopMetal1 at a pitch of 75.6 um over the whole core, 2,362 um long, which are
the supply pins. The chip's horizontal TopMetal2 straps cross all of them
over the block's height, and each crossing takes a TopVia2 array.
With the chip's straps at a pitch of 100 um or less, no point of a stripe lies
more than 50 um from a crossing. The block's own static drop is 0.086% on
either rail, fed over all its supply pins, for 28.2 mW at the sustained
workload at 27 clocks a chip (8.64 mW of it the SRAMs', 2.25 mW more than the
stepping's for the larger banks), and the chip's drop to the pins adds to it
(Power).

The clock's insertion delay at the flip-flops is 1.744 ns at the slow corner
and 0.757 ns at the fast one, the mean of the flip-flops' arrivals from the
``clk`` pin, which the chip balances against its other engines. Release 1.6
had 3.520 and 1.593 ns, because its flip-flops' tree waited at its root for
the SRAM clock. The banks' clock pins lead the flip-flops by 0.97 to 1.04 ns
at the slow corner and 0.28 to 0.34 ns at the fast one inside the block. The port
skew is 0.200 ns and the flip-flops' spread 0.288 ns. The Liberty models
carry both in their arcs. The derivative has 195 spare groups, with no logic
cell more than 118.1 um
from one (Spare cells and later changes). Its scan chains are those of the
stepping, with 7,408 flip-flops.

Scan and test
-------------

The block has 17 scan chains, ``scan_in[16:0]`` to ``scan_out[16:0]``.
Chains 0 to 15 shift on ``clk`` and chain 16 on ``ring_clk``, both at 25 MHz
with ``scan_en`` high. In functional operation ``scan_en`` and ``scan_mode``
are held low. The SRAMs' BIST inputs are tied inactive inside the block, so
the chip has no BIST access to them.

Known weaknesses
----------------

- The timing models are written by the router's extractor, which differs
  from sign-off's by a few percent on some nets, and carry a guard band for
  it (Views). The band was derived on the layouts up to release 1.5, and the
  typical models, fast-corner setup and slow-corner hold were not compared
  with sign-off.
- The kit's density rules have not been run on the block (Metal fill and
  density). Its extra DRC rules ran once on each revision's GDS, with no
  marker, and are not part of the configured sign-off runs.
- The typical models rest on nominal parasitics, which sign-off does not
  time at the port budgets.
- The output buffer of ``fb_rvalid`` drives 84 fF of wire inside the block,
  so the pin's slew is about 0.6 ns at the slow corner with 10 fF outside.

Figures from the layout
-----------------------

The base revision's figures come from the first full pass to GDS and the
final revision's from round 1 of the clock raise (Runs).

=======================================  =============================================  =============================
Figure                                   Base revision                                  Final revision
=======================================  =============================================  =============================
die outline and area                     3037 x 1905 um, 5.785 mm2                      equal to the base revision
pin coordinates                          in the block's LEF (``make views``)            equal to the base revision
supply straps                            TopMetal1, 2.2 um, VDD and VSS pairs at a      equal to the base revision
                                         75.6 um pitch over the core; Metal5, 2.2 um
                                         at a 20 um pitch over the SRAMs
``clk`` insertion delay, slow and fast   2.591 ns at the flip-flops at the slow         tree frozen, as the base
                                         corner in release 1.8; 2.585 and 1.215 ns,
                                         SRAM clock pins 1.15 to 1.27 and 0.44 to 0.61
                                         ns earlier, in release 1.7
``ring_clk`` insertion delay             1.210 and 0.554 ns                             as the base
power at the sustained workload          34.8 mW, typical corner, 26 clocks a chip      37.0 mW at 27 clocks a chip
static IR drop, ``VDD`` and ``VSS``      0.072% at most, fed over the TopMetal1 pins    0.076% at most
scan chain lengths                       16 of 450 or 451 flip-flops, 1 of 206          equal to the base revision
=======================================  =============================================  =============================

Building the views
------------------

``make views`` writes the base revision's views into ``build/views/base``:
the GDS and the final netlist, the abstract LEF, a Liberty timing model and
a SPEF at each of the slow, typical and fast corners at 10.016 ns, and the
two SDC files. ``make views-final`` writes the same views of the final
revision of release 1.0 at 9.645 ns into ``build/views/final``, ``make
views-meco1`` those of the final revision from release 1.1 into
``build/views/meco1``, ``make views-grade32`` those of the speed grade at
8.138 ns into ``build/views/grade32``, ``make views-lowpower`` those of the
low-power stepping into ``build/views/lowpower``, ``make views-tall`` those
of the tall derivative into ``build/views/tall``, and ``make handoff`` does
all six and adds the clock gating report. Each corner is written in a session
of its own, because with several corners loaded the fast model takes the
slow delays, and the SDC's port drivers are left out while the views are
written, because the timing model would count them into every arc. The
models leave out path exceptions with ``-through`` or ``-to``, which makes
them slightly pessimistic.
