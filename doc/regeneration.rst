Regeneration pipeline
=====================

The regeneration pipeline turns one pass of a job into the regenerated
samples of one finger and one antenna over one slot. It takes the pass from
the scheduler, reads the job's words from port B of the decision memory,
derives the user's long-code state at the slot start, and forms the products
of the pulse-shaping coefficients with the few chip values that the pass can
take. It then produces four chips a cycle. The chips are pulse shaped from the
stored products, placed at the finger delay and packed into two residual
words a cycle, which wait in a two-entry FIFO until the residual controller
pops them. The signal itself is defined in
the interface specification (sections Regenerated signal and Pulse shaping).
This chapter gives the arithmetic and the timing by which the engine forms it.

The pipeline runs on ``clk``. Every stage is clocked through a clock gate, so
the pipeline stops by clock-gate enables alone when the FIFO is full. Rows of
chips and samples never need a flip-flop enable.

Pipeline
--------

A beat is one cycle of a pass: four chips and eight samples. A pass has 641 or
642 beats (see Words and entries). Beats 0 to 639 carry chips ``4k`` to
``4k + 3`` of the slot, and the remaining beats carry zero chips, which let the
pulse tails and the word alignment run out. A beat moves through four stage
registers and is pushed into the FIFO at the end of the fourth, so the first
entry of a pass is valid at the FIFO output four cycles after its first beat
enters the generator.

=========  ===================================  ==============================================
Stage      Registers                            Logic in front of the next stage
=========  ===================================  ==============================================
generator  x and y state, beat, SF code,        code bits, channel signs and decision bits of
           DPDCH and DPCCH words                the four chips
code       four sets of sign bits               chip mapper
chip       value index and signs of four chips  selection and negation of stored products,
                                                sum, rounding, shift and saturation
sample     eight complex samples (8-bit I, Q)   word alignment into the FIFO
=========  ===================================  ==============================================

Each stage carries a valid, a first and a last flag with its beat. A stage is
clocked in every cycle in which the FIFO is not full and either the stage or
the stage in front of it holds a beat. Within a pass the beats follow each
other without a bubble, because every stage stops together.

The coefficients and the gain shift are taken from the configuration in the
last cycle of the set-up. The products and the gain shift of the shaper are
loaded in the product steps between passes (see Pulse shaper), and the word
offset, the first pair and the size of the last entry when the first beat
enters the sample stage. The set-up registers that feed them hold the pass
from the end of its set-up until the next take, which comes no earlier than
beat 617 of the pass.

Pass set-up
-----------

``pass_take`` is ``pass_valid`` gated by a registered ready flag, so the pass
offered in a cycle is the pass taken in that cycle. The flag is high while no
set-up is running, no set-up pass is waiting for the generator, and the
generator is either empty or at beat 616 or later. A pass is therefore taken
no earlier than beat 617 of the pass before it, at least 24 cycles ahead of
that pass's last beat, which covers the longest set-up.

Six reads follow the take, one a cycle, on port B. ``decision_read`` and
``decision_addr`` come from registers, which are loaded at the end of the issue
cycle. Read data is captured in the cycle after the
macro is clocked, by a register with no logic in front of it, and used in the
cycle after that.

=====  ==============================  ======  ============================================
Issue  Address (entry ``e``)           Used    Use
=====  ==============================  ======  ============================================
0      ``16e + 11``                    3       code number, slot index ``s``, SF code
1      ``16e + 12``                    4       slot start ``S``
2      ``16e + 15``                    5       finger delay, header, word offset
3      ``16e + 13 + antenna``          6       weights of the pass's antenna
4      ``16e + 10``                    7       DPCCH decisions
5      ``16e + 0``                     8       first DPDCH word, kept in the capture register
=====  ==============================  ======  ============================================

Cycle 0 is the cycle of ``pass_take``. The header (``hdr_*``) is valid in
cycle 6. The x state is loaded from the code number in cycle 3 and advanced by
one slot in each of the next ``s`` cycles. The set-up is complete once the
first DPDCH word has been captured and the x state is ready. The coefficients
and the gain shift are taken in that cycle, and the ``4P`` product steps
follow as soon as the previous pass leaves them free. On an idle engine the
steps start in the cycle after the set-up.

==========================================  ==============================================
Event, counted from the take in cycle 0     Cycle
==========================================  ==============================================
``hdr_valid``                               6
end of the set-up, coefficients taken       9, or ``4 + s`` above slot 5
first product step (idle engine)            10, or ``5 + s`` above slot 5
first beat in the generator                 ``8 + 4P``, or ``3 + s + 4P`` above slot 5
first entry valid at the FIFO output        ``12 + 4P``, or ``7 + s + 4P`` above slot 5
==========================================  ==============================================

The set-up time is hidden when the scheduler offers the next pass by the time
the generator reaches beat 617. The product steps are not, because the
products of the current pass are in use until its last beat leaves the chip
stage. Between the last entry of one pass and the first entry of the next the
FIFO then receives no entry for ``4P - 1`` cycles (15, 19 and 23 at ``P`` = 4,
5 and 6), so a pass occupies the pipeline for its beats plus ``4P - 1``
cycles, at most 665 cycles at ``P`` = 6. Note that the header of the next pass
can reach the residual controller before the last entry of the current pass
has been popped. It never comes before the first entry of the current pass
has been popped.

Long scrambling code
--------------------

The code is the uplink long scrambling code of 3GPP TS 25.213 (Spreading and
modulation (FDD)), section 4.3.2.2. For code number ``n`` (bits ``n0`` to
``n23``, ``n0`` least significant) the two sequences are

::

    x(0..23) = n0..n23,  x(24) = 1,  x(i+25) = x(i+3) + x(i)             mod 2
    y(0..24) = 1,                    y(i+25) = y(i+3) + y(i+2) + y(i+1) + y(i)
    z(i) = x(i) + y(i) mod 2,  Z(i) = +1 for z(i) = 0 and -1 for z(i) = 1

with ``c1(i) = Z(i)`` and ``c2(i) = Z((i + 16777232) mod (2^25 - 1))``, and
the code restarts at chip 0 of every frame of 38,400 chips.

The engine holds no running code state. A state vector holds 25 consecutive
elements, bit ``k`` being element ``i + k``. One chip shifts the vector towards
bit 0 and puts the feedback into bit 24. The x state at chip 0 is
``{1, n[23:0]}``. At chip ``2560 s`` it is ``J^s`` applied to that, where ``J``
is the 25 by 25 matrix over GF(2) of 2,560 chips. Row ``r`` of ``J`` is the mask
of state bits whose sum modulo 2 is bit ``r`` one slot later. One row is
applied per bit and one jump is made per cycle.

=====  ==========
Row    Mask
=====  ==========
0      0x1b839a8
1      0x1707359
2      0x0e0e6bb
3      0x1c1cd76
4      0x1839ae5
5      0x10735c3
6      0x00e6b8f
7      0x01cd71e
8      0x039ae3c
9      0x0735c78
10     0x0e6b8f0
11     0x1cd71e0
12     0x19ae3c9
13     0x135c79b
14     0x06b8f3f
15     0x0d71e7e
16     0x1ae3cfc
17     0x15c79f1
18     0x0b8f3eb
19     0x171e7d6
20     0x0e3cfa5
21     0x1c79f4a
22     0x18f3e9d
23     0x11e7d33
24     0x03cfa6f
=====  ==========

The y sequence does not depend on the user, so its state at the slot start
is a constant of the slot index.

=====  ==========
Slot   y state
=====  ==========
0      0x1ffffff
1      0x09d177f
2      0x0697181
3      0x012d945
4      0x0bcc99d
5      0x19ba126
6      0x0ab8459
7      0x0ece304
8      0x0ed52f0
9      0x1430cf2
10     0x163cf4c
11     0x05e1d73
12     0x044474a
13     0x011c1ad
14     0x0f4d85c
15     0x166f2c7
=====  ==========

Slots 0 to 14 are the frame. The 4-bit slot field can also hold 15, which the
interface specification does not allow. The engine then makes 15 jumps and
takes the last row of the table, so that it regenerates chips 38,400 to 40,959
of the sequences without the frame restart and its output stays defined.

In the generator the state advances four chips a cycle. Bits 0 to 20 take
bits 4 to 24, and bits ``21 + t`` (``t`` = 0 to 3) take
``x(t+3) + x(t)`` and ``y(t+3) + y(t+2) + y(t+1) + y(t)``. Bits 0 to 3 are
chips ``i`` to ``i + 3`` of the beat, with ``i`` a multiple of 4.

``c2`` is taken at the even chip of each pair, ``2 (i / 2)``, so a beat needs it
at chips ``i`` and ``i + 2``. Both come from the state at chip ``i`` by the
masks below, one for x and one for y (mask bit ``k`` selects state bit ``k``).
The first two are the taps x(i+4), x(i+7), x(i+18) and y(i+4), y(i+6),
y(i+17) that the shift by 16,777,232 chips gives. The other two are the same
taps two chips later.

=============  ==========  ================================
Mask           Value       Gives
=============  ==========  ================================
X_C2_EVEN      0x0040090   x part of ``c2(i)``
X_C2_ODD       0x0100240   x part of ``c2(i + 2)``
Y_C2_EVEN      0x0020050   y part of ``c2(i)``
Y_C2_ODD       0x0080140   y part of ``c2(i + 2)``
=============  ==========  ================================

The sign bits of chip ``i + t`` are ``z(i+t)`` for ``s1`` and
``z(i+t) + t[0] + z2`` for ``s2``, where ``z2`` is the c2 bit of chip
``i`` (``t`` = 0, 1) or ``i + 2`` (``t`` = 2, 3). A 1 bit stands for -1.

The constants are written into ``rtl/ice_code_pkg.sv`` by
``scripts/gen_code_tables.py``, which also prints the tables above with
``--rst``. The script checks its own results before writing. The jump matrix
is compared with 2,560 single steps for every slot index of four code
numbers, the y table with single steps from chip 0, and each mask with one
run of 16,777,232 single steps, for the first 40 chips of the same four code
numbers and of y. It exits non-zero without writing on any difference.

Channel codes and decisions
---------------------------

For beat ``k`` and SF code ``q`` the DPDCH symbol is ``k >> (q + 1)``, which is
the same for the four chips of the beat because SF is at least 8. Its bit is
taken from the DPDCH word in the generator, at bit ``(k >> (q + 1)) mod 32``.
The OVSF code ``C_ch,SF,SF/4`` negates chips 2 and 3 of every beat. The DPCCH
symbol is ``k >> 6``, taken from the 10 DPCCH bits.

The first DPDCH word comes with the set-up. When a word is taken into the
generator, the next one is read at once if the slot has one, and it waits in
the capture register until its first beat, at least 64 beats later. The last
word of a slot is word ``((320 >> q) - 1) >> 5``, and its first beat is never
later than beat 576, so no read of a running pass meets a set-up read.

Chip mapper
-----------

Each chip is ``r = (s1 + j s2) (a wd + j b wc)``. With ``e1 = -a b`` and
``e2 = -s1 s2`` its parts are

::

    v(e1, e2) = wd_re + e1 wc_im + e2 wd_im - e1 e2 wc_re
    r_re      = s1 a v(e1, e2)
    r_im      = s2 a v(e1, -e2)

so within one pass every part of every chip is plus or minus one of the four
values ``v``. Value index ``k`` has bit 0 set for ``e1 = -1`` and bit 1 set for
``e2 = -1``. In each ``v`` the four signs multiply to -1, so the four terms are
never all 128 or all -128, and the magnitude is at most 3 x 128 + 127 = 511.

The mapper registers, for each of the four chips, the bits below (a 1 bit
stands for -1 in the sign bits). The index of the Q part is that of the I part
with bit 1 inverted. Beats from 640 on give zero chips, for which the active
bit and both negate bits are 0.

===============  =============================================
Chip stage bit   Value
===============  =============================================
active           0 for a zero chip
select[0]        ``e1`` bit, ``~(a ^ b)``
select[1]        ``e2`` bit of the I part, ``~(s1 ^ s2)``
negate[0]        sign of the I part, ``s1 ^ a``
negate[1]        sign of the Q part, ``s2 ^ a``
===============  =============================================

Pulse shaper
------------

The shaper holds the ``8P`` products ``h[ph][t] v(k)`` of the pass in product
registers, and a beat only selects and negates them. The products are formed
between passes in ``4P`` product steps, by one 8 by 10 multiplier per phase.
Step ``n`` (0 up) forms entry ``4P - 1 - n``, which is entry ``P k + t`` for
value ``k`` and tap ``t``. The value comes from the weights set-up register by
three adds, and the coefficient from the coefficient register, which holds the
configuration taken at the end of the set-up. Each step shifts the two new
products into one end of the per-phase product register, so the registers need
no load selection. The gain shift moves from its set-up register to the shaper
in step 0.

Step 0 is taken once the set-up is complete and neither the generator nor the
code stage holds a beat, and not in a stalled cycle while the chip stage still
holds the last beat of the previous pass. The later steps follow in
consecutive cycles, regardless of stalls. The first beat enters the generator
in the cycle of the third-last step, so that it reaches the chip stage after
the last step at the earliest.

Beat ``k`` computes relative samples ``8k - 2H`` to ``8k - 2H + 7``, which
need chips ``4k - P + 1`` to ``4k + 3``. The chip stage holds the four chips of
the beat and a history of the ``P - 1`` chips before them, which is cleared
when the first beat of a pass enters it. Each of the 16 outputs of a beat
(four chip positions ``q``, two phases, I and Q) is

::

    x = sum over t of h[ph][t] * r(4k + q - t)

For each tap the stored product of the chip's value index is selected, zero
for an inactive chip, and complemented where the part is negated. The I and Q
parts of one chip share the first level of the selection. The ones that turn
each complement into a negation are counted and added with the rounding
constant ``2^(6+g)``, which has no bits below 2^6. The sum is then shifted
right arithmetically by ``7 + g`` (rounding half up) and limited to -128 and
127.

=================================  ======  ================================
Quantity                           Bits    Range
=================================  ======  ================================
value ``v``                        10      -511 to 511
coefficient ``h``                  8       -128 to 127
stored product                     17      -65,408 to 65,408
``x`` plus the rounding constant   20      at most 6 x 65,408 + 512
output ``y``                       8       -128 to 127
=================================  ======  ================================

The product registers hold ``8P x 17`` bits (680 at ``P`` = 5), and the
coefficient register ``16P`` bits. The longest path in a beat runs from the
chip stage through the selection, the sum and the saturation into the sample
stage.

Words and entries
-----------------

With ``m0 = 2S + tau - 2H`` (17-bit) the pass covers ``2 (2559 + P)`` samples
from ``m0``. The first pair is ``m0 >> 2``, the offset ``m0[1:0]``, and the pass
has ``((offset + 2 (2559 + P) - 1) >> 2) + 1`` words. Output beat ``k`` holds
the words of pairs ``p0 + 2k`` and ``p0 + 2k + 1``. Its samples are those of
shaper beat ``k`` moved up by the offset, with the last three samples of beat
``k - 1`` in front, and zeros in front of the first beat. Samples outside the
covered range come out as 0 because their chips are 0.

=====  =======  ============================  ======================
``P``  Samples  Words at offset 0, 1, 2, 3    Beats at offset 0, 1, 2, 3
=====  =======  ============================  ======================
4      5,126    1282, 1282, 1282, 1283        641, 641, 641, 642
5      5,128    1282, 1283, 1283, 1283        641, 642, 642, 642
6      5,130    1283, 1283, 1283, 1284        642, 642, 642, 642
=====  =======  ============================  ======================

An entry holds two words, except the last entry of a pass with an odd number
of words, whose ``fifo_count`` is 1.

FIFO and stalls
---------------

The FIFO has two entries. The head drives the ``fifo_*`` outputs from its
registers, and the tail waits behind it. Its full flag is a register, and the
pipeline runs only while it is low. Two entries keep one entry a cycle moving
while the residual controller pops in every cycle, because the flag falls in
the cycle after a pop from a full FIFO. ``fifo_pop`` in a cycle without
``fifo_valid`` is a fault of the popping side.

=============  ====================================================  ==================================
Clock gate     Enabled when                                          Registers
=============  ====================================================  ==================================
capture        a read returns from port B                            capture register
jump           the code word arrives, and for ``s`` cycles after it  x state at the slot start
state          not full, and a pass starts or the generator holds    generator stage
               a beat
dpdch          not full, and a pass starts or a new DPDCH word       DPDCH word
               begins
chip           not full, and the generator or code stage holds       code stage
               a beat
map            not full, and the code or chip stage holds a beat     chip stage and history
coeff          the set-up is complete                                coefficients and gain shift
product        a product step                                        products and shaper gain shift
sample         not full, and the chip or sample stage holds a beat   sample stage
head, tail     an entry is written into them                         FIFO entries
=============  ====================================================  ==================================

Every gate takes ``scan_en`` as its test enable. The stage flags behind the
gates are cleared by the asynchronous reset alone, because their gates are
closed while the pipeline is empty. A two-state simulation must therefore
give ``rst_n`` a falling edge, and not start with it low, or those flags keep
their start values.

Ports
-----

========================  =====  =====  ==============================================================
Port                      Dir    Width  Function
========================  =====  =====  ==============================================================
``clk``                   in     1      engine clock
``rst_n``                 in     1      synchronised engine reset, active low
``scan_en``               in     1      test enable of every clock gate
``pass_valid``            in     1      a pass is offered
``pass_entry``            in     5      job table entry of the pass
``pass_finger``           in     2      finger of the pass
``pass_antenna``          in     1      antenna of the pass
``pass_take``             out    1      the offered pass is taken in this cycle (``pass_valid`` and a
                                        register)
``decision_read``         out    1      port B read enable
``decision_addr``         out    9      port B address
``decision_data``         in     32     port B read data, straight from the macro's ``B_DOUT``
``cfg_coeff``             in     16P    ``h[ph][t]`` at bits ``[8(P ph + t) + 7 : 8(P ph + t)]``
``cfg_gain``              in     2      gain shift ``g``
``hdr_valid``             out    1      header pulse of a pass that has been set up
``hdr_antenna``           out    1      antenna
``hdr_first_pair``        out    15     ``m0 >> 2`` modulo 2^15
``hdr_words``             out    11     number of words of the pass
``hdr_entry``             out    5      job table entry
``hdr_pass``              out    3      finger times 2 plus antenna
``fifo_valid``            out    1      the head entry is valid
``fifo_pop``              in     1      the head entry is taken
``fifo_first_pair``       out    15     pair of ``fifo_y0``
``fifo_y0``, ``fifo_y1``  out    64     words of pairs ``p`` and ``p + 1``, in the residual word layout
``fifo_count``            out    2      1 or 2 words valid
``fifo_last``             out    1      last entry of the pass
========================  =====  =====  ==============================================================
