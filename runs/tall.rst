Tall derivative
===============

The derivative is the low-power stepping's function at 9.645 ns in an outline
1.6 times as tall as it is wide, with ``job_`` and ``stat_`` on the north
edge, ``fb_`` on the east edge and the rest on the south edge (Plan, Tall
derivative). Its floorplan is ``flow/floorplan_tall.tcl`` with the settings of
``flow/config_tall.mk``, and its stages are those of the stepping: placement
with a setup margin of 0.2 ns, the stepping's tree, routing, the spare stage
and the closing stage (``make tall-close``). Placement figures come from
``make tall-place-report`` (placement parasitics, slow corner, ideal clocks
for hold), global route from the stage's own report, and the rest from the
sign-off command. The placements ran on the working tree before commit
f8a34f0 with the settings named; the later stages on commit b385fdb's files.

Placements that decided the floorplan
-------------------------------------

=========================  ==================================  =========  ===========  ==============
Placement                  Change                              Setup      Hold, ideal  Overflow at
                                                               (ns)       (ns)         placement
=========================  ==================================  =========  ===========  ==============
1                          zones of the first plan: middle     +0.746     -0.638       4,234 tracks
                           180 um, north 400, side gaps 20
2                          spine beside the banks held to a    -1.310     -0.658       1,912 tracks
                           partial density of 40%
3                          middle zone 390 um, north 300,      +0.663     -0.625       31 tracks
                           south 117
4 (kept)                   banks and memories flush with the   +0.109     -0.634       194 tracks
                           side edges, spine 315.5 um
=========================  ==================================  =========  ===========  ==============

The first placement packed the spine between the bank columns with the pulse
shaper's product registers and the odd banks' capture registers, from the
north zone down to the lower channel. The placement's congestion report put
1,765 of its 1,795 congested gcells in the spine (x 800 to 1,100 um, y 700
to 1,300 um), beside banks 1 and 3, where the spine is the only way north and
south below Metal5. With the spine beside the bank rows held to a partial density, the
global placer kept it empty, the overflow halved, and the pulse shaper,
still in the north zone, reached its lower lane through the spine with long
unbuffered wires. Its worst path, from the chip mapper into the pulse shaper,
had a ``nand2_1`` driving 0.145 pF at a slew of 1.35 ns.

The cause was the place of the pulse shaper: it feeds both lanes, and the
north zone is one bank row from the upper channel and three from the lower.
A middle zone of 390 um, taken from the north and south zones, is one bank
row from each channel, and placement 3 put the pulse shaper, the residual
controller and the finger port there. The overflow fell to 31 tracks and
setup to +0.663 ns. Placement 4 then put the banks and the north memories
flush with the side edges (design review D5: rows in a 20 um side gap reach
a TopMetal1 stripe of one net only), which widened the spine to 315.5 um.
Its overflow of 194 tracks and setup of +0.109 ns lie within the spread
that a placement change of this size gives, and it was judged at global
route.

::

    [INFO FLW-0968] channels 300.0 um, middle zone 390.0, north zone 300.0, south zone 117.0, spine 315.5

Global route and routing
------------------------

After the tree, the SRAM clock pins led the flip-flops' mean by 1.16 to 1.30
ns at the slow corner (aim 1.2 ns) and by 0.51 to 0.65 ns at the fast one.
The flip-flops' mean insertion delay was 2.652 ns at the slow corner and
1.284 ns at the fast one.

================  ===========  ===========  ===========  ===========
Stage             Setup slow   Hold slow    Setup fast   Hold fast
================  ===========  ===========  ===========  ===========
tree, repaired    +1.21        +0.26        +3.13        +0.10
global route      +0.82        +0.20        +3.10        +0.07
spare stage       +1.020       +0.300       +3.210       +0.080
closing stage     +0.770       +0.290       +3.240       +0.080
================  ===========  ===========  ===========  ===========

The global route ended with 210 tracks of overflow on 167 gcell edges and
none short of real tracks, in the mouths of the spine at both channels and
at the middle zone (congestion map, ``build/tall/flow/route/congestion.png``).
The spine beside banks 4 and 6 carries 519 nets and beside banks 1 and 3
384, against about 1,000 vertical tracks after the layer adjustments.
Detailed routing ended with no violation after its repair passes (917, 520,
370, 256, 181, then 0), and the antenna repair with none.

The spare stage added 143 groups (1,001 instances), with every logic cell
within 120.3 um of a group, and brought utilization to 56.51%
(``doc/images/ice_tall.png``, ``make tall-picture``).

A split net
-----------

The open extractor split one net, ``spare_089_hi``, the tie net of a spare
group, at a point where five wire ends and vias meet (Runs, The split tie
net of the speed grade). The closing stage routed it again and the reroute
came out the same, so the net stayed split. The closing stage of the
derivative therefore ends with ``eco/open_nudge.tcl`` for a net that is still
listed: its driver moves two sites along its row, with every other cell
locked, and the net is routed again::

    nudge: spare_089_tiehi from (1327.2, 2014.74) to (1328.16, 2014.74)
    open nets after the drivers moved: 0

Sign-off
--------

The first sign-off of the closed layout (``make tall-signoff``) passed every
check but ``record``, which has no row for a new configuration until a run
with ``--record``. The netlist was proved equal to the stepping's patched
RTL (``make tall-equiv``), the four-state check passed on the patched RTL
and the netlist, the scan shift simulation passed through all 17 chains,
and ``scripts/check_power_goal.py`` passed::

    power 26.209 mW, macros 6.387 mW (goal at most 6.408), standard cells 19.822 mW (goal at most 25.771)
    check_power_goal: both goals met

==============================  ====================  ====================
Figure                          Stepping              Tall derivative
==============================  ====================  ====================
core                            3016.8 x 1882.4 um    1884.5 x 3012.7 um
die                             3037 x 1905 um        1905 x 3037 um
setup, slow and fast            +0.939, +3.153 ns     +0.865, +3.226 ns
hold, slow and fast             +0.278, +0.067 ns     +0.279, +0.102 ns
clock insertion, slow and fast  2.693, 1.186 ns       2.565, 1.088 ns
clock skew                      0.273 ns              0.514 ns
port skew                       0.105 ns              0.364 ns
static IR drop                  0.068%                0.088%
power, workload at 27           26.192 mW             26.209 mW
standard cells                  19.803 mW             19.822 mW
macros                          6.389 mW              6.387 mW
sustained pass (cycles)         668, 669 (max 669)    668, 669 (max 669)
uncontended pass (cycles)       641, 642              641, 642
utilization with spares         56.40%                56.51%
spare groups                    127, 132.4 um         143, 120.3 um
wire length                     4.998 m               4.907 m
==============================  ====================  ====================

The worst setup path at the slow corner lies inside the pulse shaper, from
``history_active[2]`` to ``sample[24]`` (+0.865 ns), as in the stepping,
where the shaper's own logic sets it. The insertion delay came out 0.13 ns
under the stepping's, as the plan expected from the shorter distance to the
farthest flip-flop, but the skew over all flip-flops doubled and the port
skew grew from 0.105 to 0.364 ns: the port registers of ``job_`` and
``stat_`` lie 3 mm from the clock pin and those of ``ant_`` next to it. Port
skew has no limit of its own, and the port budgets passed at both corners.
The static drop rose from 0.068% to 0.088% against the plan's estimate of
0.068%, far under 3%.

The kit's extra DRC rules ran once on the closed layout, with no marker
(Runs, The kit's whole DRC deck). Not run: the kit's density rules, as on
every layout.
