First placement and the channel at the west end
===============================================

The first placement ran on a snapshot of the RTL with the first shaper (five
taps, 56,616 cells after synthesis), with the outline derived for it at
3181 by 1988 um and the banks placed as the plan draws them.

Congestion
----------

With an 80 um channel between the west-end memories (decision memory and
user table) and bank 6, that channel was the tightest place of the die: 133%
of its capacity and about 4,000 tracks of overflow in the router's estimate.
The job intake, the scheduler and the regeneration pipeline all reach the
two memories and the band through it. Widening it to 240 um cut the
overflow to 61 tracks with 0.0% of the die over 100%. Widths of 120 to 200 um
were tried on the way, and one of them missed setup by 0.29 ns on the
residual issue logic, which drives all eight banks through weak gates
(slews of 1.5 to 2.2 ns), so the width stays at 240 um and the issue logic is
watched in later runs.

A free column at the west end, with the rows of banks moved east, gave
0.7 ns less slack and about 10% more wire than the free column at the east
end, so the rows stay at the west edge. The placer then put most of the
regeneration logic in the east column rather than at the west end as the
plan draws it. Its paths to the decision memory were met, so that was left.

Figures
-------

===============================  ==========
Figure                           Value
===============================  ==========
worst setup slack, reg2reg       +1.24 ns (chip mapper to pulse shaper)
in2reg                           +1.48 ns
reg2out                          +1.93 ns
into SRAMs                       +3.04 ns
out of SRAMs                     +1.49 ns (bank 7 to its finger capture register)
hold, ideal clocks               -0.625 ns worst, 386 endpoints, all SRAM inputs
router estimate                  61 tracks over, 24.4% usage, 7.77 m of wire
cells after placement            1.034 mm2, 53.7% utilization
===============================  ==========

The hold misses into the SRAM inputs are the ones the design review
predicted (R8). They are left to the clock tree, whose SRAM branches arrive
early, and to hold repair after it. Placement runs no setup repair, so its
slack moves with the floorplan.
