Trial synthesis and the tap count
=================================

The whole engine was synthesized at the slow corner with the project's
script (registers kept under their RTL names, clock gates kept), once for
each accepted tap count, to set ``PULSE_TAPS``.

First trial
-----------

The first shaper had 80 general 10 by 8 multipliers. Synthesized alone, the
regeneration pipeline took 29,137, 35,759 and 41,600 cells at four, five and
six taps, and the first whole netlist at five taps had 56,616 cells, of
which the shaper was 32,000. Within one pass every chip part is plus or
minus one of four sums of the antenna's weights, so the shaper was changed
to form its 8P products once a pass and to select and negate them per beat.
The regeneration pipeline then took 14,387, 17,063 and 20,483 cells, with the
same output on its reference-model benches at all three tap counts, at the
cost of a gap of 4P - 1 cycles between passes.

Tap count
---------

Whole engine after the change (commit 83f8146, ``PULSE_TAPS`` edited in a
copy of the package for four and six):

============  =======  ===============  ==========
PULSE_TAPS    Cells    Over 31,000      Registers
============  =======  ===============  ==========
4             35,891   15.8%            7,381
5             38,986   25.8%            7,603
6             42,055   35.7%            not read
============  =======  ===============  ==========

No count lies within 15% of the plan, so ``PULSE_TAPS`` is 4, the nearest,
and the specification's estimate is corrected to 36,000 cells. No logic was
added or removed to reach a count. The limits' ceiling is 62,000.

The synthesis estimate of slack at five taps, with wires by fan-out alone
and before any repair, was -1.86 ns. It is not used to judge timing, which is
judged at placement (Placement at four taps).
