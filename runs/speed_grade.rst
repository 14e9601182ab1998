Speed grade at 122.88 MHz
=========================

The grade is the final revision's function (the frozen RTL with
``eco/status_codes.patch``) laid out again at 8.138 ns in the released
outline and pins (Plan, Speed grade at 122.88 MHz). Its layout was built with
``make grade-place-report``, ``grade-global-route``, ``grade-final``,
``grade-spares`` and ``grade-close`` in the working tree at commits e17da5b
to 5459daa, on cores 8 to 14, and signed off with ``signoff run
signoff/ice_grade32.toml``. Synthesis took 20 seconds, placement one minute,
tree and global route 1 minute 44 seconds, detailed route and final 50
seconds, the spare stage 21 seconds and the closing stage 4 minutes 16
seconds, most of it in the two checks of the open extractor.

Synthesis and placement
-----------------------

Synthesis at 8.138 ns gave 36,015 cells (35,828 at 10.016 ns for the base
revision), and its estimate with wires by fan-out put the worst path at
-1.61 ns, a pulse shaper product (-1.70 ns at 10.016 ns for the base). The
pins were set back to the released abstract (``FLW-0953: 274 pins placed as
in views/meco1/ice_top.lef``).

The first placement, with ideal clocks, checked the plan's budgets:

================  ===============  ============================================
Group             Slack (ns)       Against the plan
================  ===============  ============================================
out of the SRAMs  -0.37            the bank read with no advance yet: 7.87 ns
                                   of data against 7.51 ns required, as the
                                   plan's read bound needs 0.28 to 0.38 ns
into the SRAMs    +1.45            inside the 5.60 ns left with the advance
in to register    +0.45            port budgets as derived
register to out   +1.24
recovery          -0.03            reset release to 7,200 flip-flops, a
                                   chain of 36 buffers; repaired after the
                                   tree (+1.49 ns at global route)
================  ===============  ============================================

Tree and global route
---------------------

The spine script set the SRAM clock pins 1.16 to 1.28 ns before the mean of
the flip-flops at the slow corner and 0.49 to 0.65 ns at the fast corner,
the advance that the plan keeps. The flip-flop arrivals spread over 0.134 ns
after the tree.

===========================  ============  ============  =============
Figure                       After tree    Global route  Plan
===========================  ============  ============  =============
setup, slow                  +0.68         +0.72
hold, slow and fast          +0.34, +0.10  +0.34, +0.10
out of the SRAMs, slow       +0.76         +0.88         about +0.9
into the SRAMs, slow         +0.96         +0.97
hold into the SRAMs, slow    +0.40         +0.46         met unaided
hold into the SRAMs, fast    +0.17         +0.25         met unaided
overflow                     -             0             routable
===========================  ============  ============  =============

Global routing used 30.6% of Metal2 and 39.6% of Metal3 (31.2% and 39.3% in
the base revision). The worst path at global route ran from the pulse
shaper's history to its samples (+0.715 ns). Detailed routing ended with no
violation and no antenna fault, and 45,751 cells were placed, 991 more than
the base revision (2.2%), for 0.2% more design area.

.. image:: ../doc/images/ice_grade32.png

The closed grade (``make grade-picture``): the ten SRAMs in their released
places, the logic cells in grey and the spare groups in red.

The spare stage added 133 groups (931 instances, 1.99% of instances), with
every logic cell within 130.2 um of a group, and the utilization rose to
56.48%.

First sign-off, and the closing stage
-------------------------------------

The first sign-off run of the layout with spares failed two checks:

::

    FAIL  parasitics   0 of 3 items passed
        fail slow_1p08V_125C: 1 of 46734 loaded nets have no or partial parasitics (unrouted or open?): spare_117_hi
    FAIL  electrical   17 of 19 items passed
        fail capacitance/func/slow_1p08V_125C: 1 pins over; worst rebuffer12709/X 329.6 fF (at most 300)

Its worst setup path at the slow corner kept +0.083 ns, against +0.72 ns at
global route. It is the finger port's half select, which crosses the band in
cycle 3: ``east_bank[2]`` drives an ``or2_2`` into 378 fF, and an
``a22oi_1``, a ``buf_1`` and an ``a21oi_2`` follow with slews of 1.1 to
1.45 ns into 82, 174 and 288 fF. At global route the worst path had
+0.715 ns, so the detailed wires of these nets took far more delay than the
estimate had given them.

The tie net of spare group 117 is whole in the layout: the router reported
no violation, and the net's extracted network in the router's own extractor
joins every load. The open extractor that sign-off runs splits it, leaving
the flip-flop's reset pin without a resistor to the tie cell (its SPEF has
two separate networks for the net). The same extraction run by hand in the
open tools from the DEF gave the same split, and the router's extractor
from the same DEF did not.

The closing stage (``eco/grade32_close.tcl``) therefore works from
extracted wires, with the capacitance times 1.12 at the slow corner as
sign-off takes it, and takes the nets to route again from
``eco/open_nets.tcl``, which runs the open extractor on the DEF. It sized
``rebuffer12709`` up to ``buf_2``, repaired setup with a margin of 0.3 ns,
which sized ``rebuffer11711`` (the ``buf_1`` of the half select) up to
``buf_2``, and routed the tie net again. Two cells changed and five nets
were routed again, with every other cell locked.

================================  ===============  ===============
Figure, router's timer            Before           After
================================  ===============  ===============
setup, slow (capacitance x 1.12)  +0.150           +0.440
hold, slow and fast               +0.270, +0.100   +0.270, +0.100
drivers over their limits         1                0
nets split by the open extractor  1                0
================================  ===============  ===============

The open extractor's check was seen to fail on the layout before the stage
(``open_before.txt``: ``spare_117_hi``) and passes on the layout after it.

Sign-off of the grade
---------------------

The second sign-off run, on the closed layout at commit 5459daa, gave the
figures below (``build/signoff/ice_grade32``). Setup and hold are sign-off's
at 8.138 ns.

=================================  ==================  ==================
Figure                             First run           Closed layout
=================================  ==================  ==================
setup, slow                        +0.083 ns           +0.433 ns
setup, fast                        -                   +2.539 ns
hold, slow and fast                +0.271, -           +0.271, +0.096 ns
parasitics                         1 net split         pass
electrical                         1 pin over          pass
=================================  ==================  ==================

The frozen check held the ports, pins, pin order and outline equal to the
base revision's DEF, and the grade's abstract equals the released one
(``views/meco1/ice_top.lef``) in its size, pins and obstructions, line for
line apart from the pins' antenna figures.

The paths that the plan named were read again with the router's timer on
sign-off's parasitics of the closed layout, at the slow corner:

=====================================  ==============  ====================
Path                                   Round 1,        Grade, 8.138 ns
                                       9.645 ns
=====================================  ==============  ====================
pulse shaper products                  +1.120 ns       +0.89 ns
bank 3 write enable                    +1.580 ns       +0.91 ns
worst SRAM write enable (bank 1)       -               +0.79 ns
=====================================  ==============  ====================

The products kept 1.28 ns more than the unchanged layout would have had
(about -0.39 ns), from synthesis and repair at the faster clock. The bank 3
path starts at the request's valid register and still has the ``and3_2``
into 0.36 pF (1.15 ns slew) that round 1 named, and the repair at the
faster clock put buffers and inverters on the rest of it.

Not run or not checked
----------------------

The kit's extra DRC rules ran on the grade's GDS separately (Runs, The
kit's whole DRC deck). The density rules were not run. The grade's timing
at 27 or 26 clocks a chip is not a target, and was not signed off.
