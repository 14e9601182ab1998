Kamancheh-ICE plan
==================

Kamancheh-ICE cancels the uplink interference of one WCDMA cell. For each job
that the demodulator posts, it regenerates the user's received signal finger
by finger and antenna by antenna, from the hard decisions, the channel weights
and the user's long scrambling code, and subtracts it from a circular residual
of the antenna samples. The finger bank reads that residual, so later users
are demodulated with the earlier ones taken out. The baseband chip holds six
engines, one for each cell. What is seen at the ports is specified in
Interface.

Level and hierarchy
-------------------

The engine is one flat level, ``ice``, with the top module ``ice_top``. At
about 31,000 cells and ten SRAMs a flat layout closes in one database, and a
partition would only add boundary budgets, abstracts and antenna work. The RTL
has one module per file, and each file is named after its module. The SRAMs,
the clock gates and the synchronisers sit behind wrappers.

=====================  ==========================================  ===============================================
Unit                   Modules                                     Function
=====================  ==========================================  ===============================================
job intake             ``ice_job_intake``                          parses job and user setup messages, places
                                                                   the slot (Interface, Slot position), writes
                                                                   the decision memory, the user table and the
                                                                   job entry
scheduler              ``ice_scheduler``                           32 pending jobs, eligibility and expiry, the
                                                                   earliest deadline at each pass boundary
pass set-up            ``ice_regen``                               takes a pass, loads the code state, the
                                                                   coefficients and the gain, drives the stage
                                                                   enables of the pipeline
code generator         ``ice_code_gen``, ``ice_code_pkg``          long scrambling code and the DPDCH and DPCCH
                                                                   OVSF codes, four chips a cycle
chip mapper            ``ice_chip_mapper``                         decisions times codes times weights, four
                                                                   complex chips a cycle
pulse shaper           ``ice_pulse_shaper``                        two phases of ``PULSE_TAPS`` taps, finger
                                                                   delay and scaling, eight samples a cycle
regeneration FIFO      ``ice_regen_fifo``                          entries of two words, registered almost-full
                                                                   flag
residual controller    ``ice_residual``                            bank priority, read-ahead, write registers,
                                                                   bypass, front-end writes
subtract lanes         ``ice_subtract``                            eight saturating 8-bit I and Q subtractions a
                                                                   cycle, four in each half of the band
finger port            ``ice_finger_port``                         fixed five-cycle read path to the east edge
front end              ``ice_front_end``                           antenna words, chip count ``T``, frame start
                                                                   ``F``, alignment
status queue           ``ice_status_queue``                        eight status words to the west
configuration ring     ``ice_config_ring``, ``ice_config_sync``    ``R`` and ``U`` on ``ring_clk`` and the
                                                                   ``clk`` copy
SRAM wrappers          ``ice_sram_bank``, ``ice_sram_decision``,   one wrapper for each macro type
                       ``ice_sram_user``
cell wrappers          ``ice_clock_gate``, ``ice_sync``,           clock gate, two-flop synchroniser, reset
                       ``ice_reset_sync``                          synchroniser
package                ``ice_pkg``                                 ``PULSE_TAPS`` and the common types
=====================  ==========================================  ===============================================

Dataflow
--------

Messages enter on the job port at the west edge. The intake writes a job's
decisions, weights, finger delays, code number and slot start into the job's
entry of the decision memory and adds the job to the scheduler. At each pass
boundary the scheduler hands the pass set-up one finger and antenna of the
eligible job with the earliest deadline. The regeneration pipeline then runs
at a fixed rate until its FIFO fills, and the residual controller takes two
regenerated words a cycle, subtracts them from the residual words that it read
ahead and writes the results back. The front end writes one antenna word a
chip period, and the finger port reads the residual for the finger bank at
the east edge.

::

                  +------------+     +-----------------+
      job_ ------>| job intake |---->| user table      |
                  |            |---->| decision memory |-----------------+
                  +------------+     +-----------------+                 |
                        |                                                v
                        v                                  +---------------------------+
                  +------------+     +-------------+       | code generator            |
                  | scheduler  |---->| pass set-up |------>| chip mapper, pulse shaper |
                  +------------+     +-------------+       | FIFO                      |
                        |                                  +---------------------------+
                        v                                                | 2 words a cycle
      stat_ <---- status queue                                           v
                                                           +---------------------+     +---------+
      ant_ ------> front end ----------------------------->| residual controller |<--->| 8 banks |
                                                           | subtract lanes      |     +---------+
                                                           +---------------------+
                                                                         ^
      fb_ <-------------------------------------------- finger port -----+

=====================  ==========================================
Stage                  Rate in one cycle
=====================  ==========================================
code generator         4 chips
chip mapper            4 complex chips
pulse shaper           8 samples (2 phases of 4 chips), 16P products
FIFO to the residual   2 words, one for an even bank, one for odd
front end              1 word every 26 or 27 cycles
finger port            1 read (every other cycle in the workload)
=====================  ==========================================

The regeneration pipeline stalls only on the registered almost-full flag of
its FIFO. Its stage enables drive clock gates, so the stall reaches a few gate
enables rather than the enable of every flip-flop. A pass starts reading only
after every word of the previous pass has reached a bank write register.

Pass length
~~~~~~~~~~~

A pass covers the slot's 2,560 chips and the tails of the pulse. With ``P``
taps a phase and ``H = P / 2``, Interface, Pulse shaping gives relative
samples ``-2H`` to ``2(2559 + P - 1 - H) + 1``, which is ``2(2560 + P - 1)``
samples: 5,128 at ``P`` = 5 (5,126 at 4 and 5,130 at 6). A word holds four
samples, so the pass spans 1,282 words when its first sample is sample 0 of a
word and 1,283 otherwise. At two words a cycle that is 641 or 642 cycles,
against 640 for 2,560 chips at four chips a cycle.

Each cycle of a pass needs two reads and two writes. The finger bank adds half
a read and the front end 1/26 of a write, so the eight single-port banks are
busy 4.54 cycles in 8 (57%) on average, and the pass time is set by conflicts
at single banks rather than by capacity. The sustained workload must average
at most 720 cycles a pass, with the finger bank reading every other cycle.
Bank-occupancy estimates made for this plan give about 642 cycles with the
read-ahead, the second capture register and the write registers below. They
are estimates, and the figure that counts is the one that the sustained
workload measures.

Residual access
~~~~~~~~~~~~~~~

Each bank has one write register, one read-ahead register and one finger
capture register, all at its pins. The read-ahead sends up to four reads a
cycle, in order, to the words after the last one read, with at most one word
outstanding in each bank. A finger read lands in the finger capture register,
so it never disturbs a waiting read-ahead word. Every read, finger or
read-ahead, compares the bank's write register with its row in the cycle in
which it takes the bank. On a match the bank writes the register and reads the
row in one access, and the SRAM's write-through returns the updated word. A
write that is still in its register when a read takes the bank is therefore
never missed, and no separate data bypass is needed. A pass pops a word only
into an empty write register.

The finger read takes its bank first. Every other access has a wait counter,
and once one has waited 8 cycles ``fb_ready`` is low for one cycle, so that
finger reads can never starve the front end or a pass. The priority, the
cycle tables and the bounds that the pipeline model gives are in Residual
controller.

The ordering of the residual is the main hazard of the engine. It is
model-checked before the residual controller's RTL is written, with one model
of the bank requests and one of the read-modify-write pipeline cycle by cycle.

Time base and windows
~~~~~~~~~~~~~~~~~~~~~

The residual address is the low 13 bits of the chip count ``T``. A radio frame
is 38,400 chips, which is 4 x 8,192 + 5,632, so an address that restarted at
each frame marker would break the circular order of the residual at every
frame. ``T`` is therefore zeroed only at the first marker after reset, and
each marker records its count as ``F`` (Interface, Time base). ``T`` advances
on the antenna strobe, so no count of clocks a chip is built into the RTL, and
the same netlist runs at 26 and at 27 clocks a chip.

A job can run only while its window is in the residual. The last chip of a
slot is written 2,560 chips after its first, and the first is overwritten
8,192 chips after it was written, so a window stays whole for at most
8,192 - 2,560 = 5,632 chips, less the margin and the pulse tails. A deadline
more than 5,632 chips after the end of its slot is never reached before the
overwrite limit expires the job, and while a job is eligible its deadline is
at most 5,632 chips ahead of ``T``. The differences that the scheduler forms
(``D - T``, ``T - WE`` and ``WS + 8192 - M - T``, see Interface, Windows and
deadlines) therefore stay within about 8,192 + 5,632 = 13,824 chips of zero
while a job is eligible. A signed 16-bit difference holds plus or minus
32,767, and ``T`` wraps at 65,536, so 16-bit counts give every comparison
exactly, across the wrap. A 14-bit count (plus or minus 8,191) would not.

Two cases fall outside that range. A slot whose start lies 32,768 chips or
more before its deadline (the slot position allows up to 40,959) has its
overwrite difference wrap to a positive value at acceptance. Its window reads
as not yet written, so the job waits, runs no pass and expires at its
deadline. A deadline 32,768 chips or more ahead of ``T`` reads as past, and
the job is found expired in the first scan that judges it.

An expired job can stay in the table for as long as ``stat_ready`` is low,
and its differences then run on without bound. The scheduler therefore marks
an entry when a scan first finds it expired, and judges it no further. A
marked entry is never chosen for a pass. It is reported as soon as it is
idle and its word can be queued, as done if every pass of it has started and
otherwise with the count of passes started. The mark is cleared when the
next job's fields are written into the entry, which is also when the entry
becomes busy again, so a scan never judges the new job from the old one's
fields.

The overwrite margin ``M`` is 64 chips. A pass of 642 to 720 cycles lasts 24.7
to 27.7 chips at 26 clocks a chip and 23.8 to 26.7 chips at 27, so the front
end advances at most 28 chips while a pass runs. The margin is 1,664 cycles at
26 clocks a chip and 1,728 at 27, 2.3 times the 720-cycle average, so a pass
that starts clear of the front end stays clear until it ends.

Status of expired jobs
~~~~~~~~~~~~~~~~~~~~~~

The scheduler finds finished and expired jobs in the same scan of its table
that picks the next pass. Interface (Status port, Report of an expired job)
gives the bound that follows from that scan. It replaces the 40 cycles that
the first specification gave, which the scheduler keeps only for low table
entries. The figures count ``clk`` cycles from the cycle ``E`` of the antenna
word after which the job is expired.

=======================================  ===================================
Step                                     Cycle
=======================================  ===================================
word in the ``ant_`` port register       ``E + 1``
new ``T`` in the scheduler               ``E + 2``
round start, which takes ``T``           ``R``, from ``E + 2`` to ``E + 33``
entry ``e`` read                         ``R + e``
deadline and overwrite compared          ``R + e + 1``
decision, status register loaded         ``R + e + 2``
word handed to the queue                 ``R + e + 3``
``stat_valid`` with the word             ``R + e + 4``
=======================================  ===================================

A round starts every 32 cycles, at a phase set by the release of the reset
synchroniser, so a word that arrives just after a round has taken ``T``
waits 31 cycles for the next. Entry 31 is then reported at ``E + 33 + 31 + 4 = E + 68``. The status
register is loaded in one cycle and hands its word over in the next, so it
is busy in the cycle that follows every load, and the entry judged in that
cycle is passed over. In the next round the entry before it is free, so it
is reported then: two or more jobs with the same ``E`` end at most one round
later, at ``E + 100`` (entries 30 and 31). With every entry expiring
together, the first round reports the even entries and the second the odd
ones, and the queue, which sends a word in every cycle, never holds more than
one of them.

While ``stat_ready`` is low, the queue fills to 8 words and the status
register holds a ninth. After the last low cycle ``X``, the queue frees one
word in ``X + 1``. The last free word goes to the job intake and to the
scheduler in alternate cycles, whether or not the intake has a word, so the
scheduler can lose one cycle, its word enters the queue by ``X + 3`` and the
register is free from ``X + 4``. The jobs still waiting are reported within one round
of that when alone (``X + 4 + 31 + 2 = X + 37``) and within two in a group
(``X + 69``). Every other status word that the register loads in the cycle
before the scan reaches a job costs that job one round, which is the 32
cycles that Interface adds for each word outside the group. A rejected
message does not load the register, but its word in the queue can hold the
register's word back by a cycle, with the same effect at most.

The new ``T`` reaches the pass check in ``E + 2``, so a pass of the job can
still start in ``E + 1`` or ``E + 2``. The scan then finds the job expired
but waits for the pass to end, because an entry with a pass in flight is not
reported, and the pass can end the job as done. Interface leaves such jobs out
of the bound, since the end of a pass is not seen at the ports.

The bound was widened rather than the scheduler changed, for three reasons.
The demodulator uses a status word to free its own count of table entries
and to close the job in its records. The engine frees the entry in the
cycle after the word enters the queue, so that count is never ahead of the
engine, and ``job_ready`` shows a full table in any case. 100 cycles are
under four chips at 26 clocks a chip, against deadlines that the
demodulator sets in whole slots of 2,560 chips, so nothing in its timing
depends on the difference between 40 and 100 cycles. Last, the base
revision keeps its silicon and its scheduler, so a demodulator that serves
both revisions must allow the longer bound in any case, and a change to the
final revision would have bought it nothing while costing a functional
change on two released layouts.

Memories
--------

==================  ====================================  =====  ===================  ====================================
Memory              Macro                                 Count  Size (um)            Use
==================  ====================================  =====  ===================  ====================================
residual banks      ``RM_IHPSG13_1P_1024x64_c2_bm_bist``  8      784.48 x 336.46      8,192 words, 8,192 chips of two
                                                                                      antennas (Interface, Residual
                                                                                      address map)
decision memory     ``RM_IHPSG13_2P_512x32_c2_bm_bist``   1      685.49 x 219.77      16 words for each of 32 job
                                                                                      entries, written by the intake on
                                                                                      port A, read by the pipeline on
                                                                                      port B
user table          ``RM_IHPSG13_1P_256x64_c2_bm_bist``   1      784.48 x 118.78      code number (24 bits) and slot
                                                                                      timing (16 bits) of each of 256
                                                                                      users
==================  ====================================  =====  ===================  ====================================

The wrappers tie ``A_DLY`` (and ``B_DLY``) to 1 and the BIST inputs inactive.
Every write is a whole word, so the bit masks are tied high, which also takes
their hold arcs out of timing.

Job entry ``e`` of the decision memory holds words ``16e`` to ``16e + 15``:
ten words of DPDCH decisions, one of DPCCH decisions, one with the SF code,
the slot index and the code number, one with the slot start ``S``, one with
the weights of each antenna and one with the four finger delays. A spreading
factor of 8 to 256 gives at most 320 DPDCH and 10 DPCCH decisions a slot, so
the decisions fill at most eleven words. The code number and the slot timing
are copied into the entry when the job's header word is accepted, so a later
user setup message cannot change a pending job.

The code generator keeps no running code state. It derives the long code at
the start of each slot from the code number and the slot index, with ``y``
from a table of 15 constants and ``x`` by repeated 2,560-chip jumps, each a
fixed 25 by 25 matrix over GF(2), done while the previous pass runs. A frame
boundary or a slot without a job therefore needs no special case.

SRAM timing
~~~~~~~~~~~

The figures below are read from the kit's Liberty files of the three macros.
The read delays are for clock slews up to 0.2 ns and loads up to 11 fF. The
margin is what remains of the 9.645 ns period after 0.3 ns of uncertainty and
5% OCV on the read, before the capture register's own setup.

===========  ===================================  ================
Macro        Read data after clock, slow corner   Margin at 9.645
===========  ===================================  ================
1024x64      7.2 to 7.4 ns                        about 1.6 ns
512x32       6.5 to 6.6 ns                        about 2.4 ns
256x64       5.0 to 5.2 ns                        about 3.8 ns
===========  ===================================  ================

The bank leaves no room for logic or a long wire after its read, so every
SRAM output is captured by a register placed at its pins, with no logic
between.

=====================  ===============  ===========  ===============  ===========
SRAM input hold (ns)   slow, to 0.2 ns  slow, table  fast, to 0.2 ns  fast, table
=====================  ===============  ===========  ===============  ===========
data (``DIN``)         1.03 to 1.11     up to 1.22   0.40 to 0.43     up to 0.48
address (``ADDR``)     0.85 to 1.02     up to 1.38   0.34 to 0.43     up to 0.64
``MEN``, ``WEN``,      0.38 to 0.57     up to 0.94   0.18 to 0.28     up to 0.49
``REN``
=====================  ===============  ===========  ===============  ===========

The "to 0.2 ns" columns are for clock and input slews up to 0.2 ns. The
"table" columns give the largest entry of the whole table, which is reached
only at slews of 0.6 ns. The kit has the SRAMs' fast view only at
1.32 V and -55 C, so the fast corner pairs it with the cells at 1.32 V and
-40 C.

Clocks and modes
----------------

=============  ==============  =====================================  ==========  =================================
Clock          Port            Functional                             Shift       Domain
=============  ==============  =====================================  ==========  =================================
``clk``        ``clk``         10.016 ns (99.84 MHz, 26 x 3.84 MHz)   40 ns       everything but the ring
                               before the raise, 9.645 ns
                               (103.68 MHz, 27 x 3.84 MHz) after it
``ring_clk``   ``ring_clk``    40 ns (25 MHz), asynchronous to        40 ns       ``R``, ``U`` and the ring side of
                               ``clk``                                            the configuration crossing
=============  ==============  =====================================  ==========  =================================

The chip rate is 3.84 Mchip/s, so a chip lasts 26 cycles of ``clk`` before the
raise and 27 after it. The modes are ``func`` and ``shift``. In ``shift``,
``scan_en`` is 1 and both clocks run at 25 MHz. Setup uncertainty is 0.3 ns
and hold uncertainty 0.05 ns on both clocks in both modes, with 5% OCV.

===========  ======================  ======================  =================
Corner       Cells                   SRAM view               Checks
===========  ======================  ======================  =================
slow         ``slow_1p08V_125C``     ``slow_1p08V_125C``     setup and hold,
                                                             maximum RC
fast         ``fast_1p32V_m40C``     ``fast_1p32V_m55C``     hold, minimum RC
===========  ======================  ======================  =================

The only crossing between the clocks is the configuration update, carried
from ``U`` into the ``clk`` copy by a synchronised handshake (its latency is
given in Interface, Configuration ring). ``rst_n`` and ``ring_rst_n`` are
asynchronous inputs.

Resets
------

``rst_n`` resets the ``clk`` domain and ``ring_rst_n`` the ring. Each asserts
asynchronously and releases through a synchroniser of its own domain, so
either can be asserted while the other clock runs. What each reset clears,
its minimum length and the state of the ports during and after it are given in
Interface, Resets. The residual is not reset, and after ``rst_n`` the front end
realigns ``T`` on the first frame marker. The whole user table is invalidated,
because a reset in the middle of a user-table access can corrupt an entry that
would otherwise seem to survive.

Ports and budgets
-----------------

Port names start with the prefix of their interface, and the budgets are bound
to the prefixes. The external delays are given at 103.68 MHz and held as the
same fraction of the period at 99.84 MHz. The fractions are those of the
specification's limits (4.8, 4.3 and 3.9 ns over 9.645 ns, cut to three
decimals). The last two columns give what remains inside the block after the
0.3 ns setup uncertainty.

==========  ======  ======  ============  ========  ==========  =========  ==========
Prefix      Edge    Dir     At 9.645 ns   Fraction  At 10.016   Inside at  Inside at
                                                    ns          9.645 ns   10.016 ns
==========  ======  ======  ============  ========  ==========  =========  ==========
``job_``    west    in/out  4.8 ns        49.766%   4.985 ns    4.545 ns   4.731 ns
``stat_``   west    in/out  4.8 ns        49.766%   4.985 ns    4.545 ns   4.731 ns
``ant_``    south   in      4.3 ns        44.582%   4.465 ns    5.045 ns   5.251 ns
``fb_``     east    in/out  3.9 ns        40.435%   4.050 ns    5.445 ns   5.666 ns
``ring_``   south   in/out  16 ns         40%       16 ns       23.7 ns    23.7 ns
==========  ======  ======  ============  ========  ==========  =========  ==========

The ``ring_`` budget is a fraction of the 40 ns ``ring_clk`` period and does
not change at the raise. The ``scan_`` ports lie on the south edge and are timed in ``shift`` only,
where every timed port has 16 ns in and out of the 40 ns period. ``clk`` and
``rst_n`` enter at the south edge and have no budget. Every port is driven by
``sg13g2_buf_4`` and loaded with 10 fF in the constraints.

Floorplan
---------

Utilization is the area of the standard cells (without fill and decap) and the
macros over the core area, as OpenROAD's floorplan counts it. It is 56%, and
the outline is a 1.6:1 rectangle, wider than tall. The cell area and the
outline below are planned. They are derived again from the synthesized area
and fixed at RTL freeze.

=====================================  ================================================
Item                                   Figure
=====================================  ================================================
1024x64 bank                           784.5 x 336.5 um, 0.2639 mm2, 2.1116 mm2 for 8
512x32 decision memory                 685.5 x 219.8 um, 0.1507 mm2
256x64 user table                      784.5 x 118.8 um, 0.0932 mm2
macros                                 2.36 mm2
standard cells after scan, clock tree  about 0.8 mm2 (planned)
and repair
core                                   (2.36 + 0.8) / 0.56 = 5.6 mm2 (planned)
outline at 1.6:1                       3.0 x 1.87 mm (planned)
band between the bank rows             1.87 - 2 x 0.3365 = 1.2 mm
=====================================  ================================================

At RTL freeze the outline is taken from the routed design of the first full
pass (Runs, First full pass to GDS): 0.831 mm2 of standard cells after scan,
clock tree and repair, and 2.355 mm2 of macros, so the core is
(0.831 + 2.355) / 0.56 = 5.69 mm2. At 1.6:1 that is 3017 by 1885 um, which
the rows of the cell grid make 3016.8 by 1882.4 um (1.603:1), with a 10 um
margin to the die. The routed design holds 56.1% by the floorplan's count.
This outline is fixed from RTL freeze on.

=====================================  ================================================
Fixed at RTL freeze                    Figure
=====================================  ================================================
standard cells, routed                 0.831 mm2 (44,760 cells, 35,818 after synthesis)
core                                   3016.8 x 1882.4 um, 5.679 mm2
die                                    3037 x 1905 um
utilization                            56.1%
=====================================  ================================================

Four banks in a row (3.14 mm) do not fit a 3.0 mm core, so the banks lie in
two rows of three along the north and south edges, with the remaining two in
the middle of the band between the rows. The rows start at the west edge.
Every signal pin of a bank lies on one long edge, which faces the band.

======  ==================================  ============  ===========  ======
Bank    Place                               Pins face     Orientation  Half
======  ==================================  ============  ===========  ======
0       north row, west                     south         R0           north
2       north row, middle                   south         R0           north
4       north row, east                     south         R0           north
6       middle of the band, below bank 2    north         MX           north
1       south row, west                     north         MX           south
3       south row, middle                   north         MX           south
5       south row, east                     north         MX           south
7       middle of the band, above bank 5    south         R0           south
======  ==================================  ============  ===========  ======

The band is thus split into a north half that serves the even banks and a
south half that serves the odd ones. The bank is the low three bits of the
chip pair, so the two words popped in one cycle always come one from each
half, and each half carries one read-modify-write lane with its bank
multiplexer, four subtract lanes and its write data. The halves meet at both
ends of the band. The job intake, the decision memory, the user table, the
scheduler and the regeneration pipeline lie at the west end of the band, west
of banks 6 and 7 and next to the job port, and the pulse shaper's eight samples split there between the two lanes.
The finger port lies at the east end, where the finger data of both halves
join.

The banks stay in R0 or MX and are never turned by 90 degrees. Their supply
pins are vertical Metal4 stripes, which the horizontal Metal5 straps of the
grid must cross, and a turned bank would have them parallel to the straps with
no place for a via. MY and R180 are not used either, so that bit 0 of every
bank lies at its west end and the 64-bit buses of a lane keep their order
along the band.

Each bank's read-ahead, finger capture and write registers, about 210
flip-flops, are bounded to a region along its pin edge rather than fixed cell
by cell. The channel at the pins of each bank starts 40 um deep. At 68.9 um2
for a scan flip-flop (``sg13g2_sdfrbp_1``) the registers take 14,500 um2 of the
31,400 um2 of a 784.5 by 40 um region, which leaves room for the row
compare and the capture multiplexers. The channels are widened where the trial
placement's congestion map shows overflow.

The trial placement decides this arrangement. If the congestion map or the
worst paths show that another one serves the dataflow better, the floorplan
script is changed and the reason recorded.

Finger read path
~~~~~~~~~~~~~~~~

The farthest bank pin, at the west end of bank 0 or 1, is about 3.0 mm across
and 0.6 mm down to the middle of the band, so about 3.6 mm from the finger port
at the east edge. The read data therefore crosses the band in two register
stages. The request is registered at the east port and takes its bank a cycle
later, so the bank knows at the start of that cycle that the finger has it,
and no stall is decided in the cycle in which a request arrives.

=====  ==============================================================================
Cycle  Finger read
=====  ==============================================================================
0      ``fb_`` request at the port, registered at the end of the cycle
1      bank reserved, address sent to the bank, write register compared with the
       row, and a write-through access on a match
2      SRAM read into the bank's finger capture register
3      to a register at the east end of the bank's half of the band
4      half select into the east output register
5      read data and valid at the ``fb_`` outputs
=====  ==============================================================================

Cycle 1 carries the address across the band in one stage, with the whole
period less the early SRAM branch, and cycle 2 holds the SRAM read at the
pins. Cycle 3 covers the crossing of up to 3.0 mm, and cycle 4 the 0.6 mm to
the middle of the band with the three-way select.

Clock tree
----------

The ``clk`` pin enters at the south edge. The tree is balanced over the
flip-flops, and the SRAM clock pins are fed from branches that arrive earlier
by an advance ``L`` at the slow corner and ``Lf`` at the fast corner, where
the branch delays are about half. The advance widens the SRAM read window and helps
hold into the macros. It is set from the SRAM Liberty tables at both corners,
with ``Tclk`` the period, ``tcq`` the launching clock-to-output and ``tpath``
the path to or from the SRAM pin:

::

    read           tread + tsetup(register) + 0.3 ns + OCV  <=  Tclk + L
    input setup    tcq + tpath + tsetup(SRAM) + 0.3 ns       <=  Tclk - L
    hold, slow     tcq + tpath(min)                          >=  thold(SRAM, slow) + 0.05 ns - L
    hold, fast     tcq + tpath(min)                          >=  thold(SRAM, fast) + 0.05 ns - Lf

The hold repair closes what the advance leaves, and the sizing of the branch is
kept as a run record with its slack at both corners. The ``ring_clk`` pin also
enters at the south edge and has a tree of its own.

Power grid
----------

The grid runs on Metal5 and TopMetal1. TopMetal1 carries vertical ``VDD`` and
``VSS`` stripes over the whole core, and the block's supply pins are these
stripes. The Metal1 rails of the rows join TopMetal1 through stacked vias.
Over every SRAM, horizontal Metal5 straps cross the macro's vertical Metal4
supply pins (``VDD!`` and ``VDDARRAY!`` to ``VDD``, ``VSS!`` to ``VSS``) and
join TopMetal1 above. Signals route on Metal1 to Metal5 only, and TopMetal2 is
left to the chip.

The static IR drop is at most 3% on each rail. The static drop follows the
current, which grows with the clock, and the grid is frozen before the raise.
A drop of ``d`` at 99.84 MHz becomes at most ``d`` x 27/26 at 103.68 MHz, so
the base revision is held to 3% x 26/27 = 2.888% (rounded down). The bound is
conservative, because leakage does not grow with the clock. The block's drop
adds to the chip's own (Integration notes, Power).

Scan
----

Every flip-flop is on a scan chain. The ``clk`` domain has 16 balanced chains
(``scan_in[15:0]`` to ``scan_out[15:0]``), and the ``ring_clk`` domain has
one (bit 16), which holds ``R``, ``U`` and the ring side of the crossing,
about 170 flip-flops at ``P`` = 5. The chains are
stitched by location after the first global placement, and no chain ends on
the first stage of a synchroniser. Every clock gate is ``sg13g2_slgcp_1``
behind ``ice_clock_gate``, with its test enable on ``scan_en``, so every gated
clock runs while the chains shift. In ``scan_mode`` the reset synchronisers
are bypassed, so the test controls both resets directly from ``rst_n`` and
``ring_rst_n``.

Clock raise
-----------

The base revision signs off at 10.016 ns. At netlist freeze the RTL, the
macros and their places, the pins, the power grid and the clock tree above its
leaf buffers are frozen. The raise to 9.645 ns takes at most three timing ECO
rounds. Each round is a script on the previous routed database that resizes,
buffers or moves standard cells, and the rounds together touch at most 4% of
the instances (about 1,240 at 31,000 cells). Each round is proved equal to the
frozen RTL, has a sign-off configuration of its own with the same limits and
a list of what is frozen, signs off, and is recorded with WNS, TNS and the
instances touched. The base layout is repaired against 9.645 ns wherever that
costs little, so that the rounds have little left to do. The same netlist runs
at 27 clocks a chip without change (see Time base and windows), and the port
budgets keep their fractions, so they shrink in ns with the period.

Revisions and hand-off
----------------------

Release 1.0 delivers two revisions of one netlist and floorplan: the base
revision at 10.016 ns (99.84 MHz, 26 clocks a chip), configured by
``signoff/ice.toml``, and the final revision at 9.645 ns (103.68 MHz, 27
clocks a chip) after round 1 of the raise, configured by
``signoff/ice_eco1.toml``. The LEF and the Liberty models of both, at the
slow, typical and fast corners, are kept in ``views/``, and ``make handoff``
writes the GDS, the netlists, the SPEF of each corner and the SDC. Release
1.1 adds a third revision, the final one with spare cells and the status
codes (Spare cells, and Metal-only change of the status word), configured by
``signoff/ice_spares.toml`` for the spare-cell layout and
``signoff/ice_meco1.toml`` for the changed one, with its views in
``views/meco1``. Release 1.2 adds the speed grade at 8.138 ns (122.88 MHz,
32 clocks a chip), a new layout of the final revision's function
(Speed grade at 122.88 MHz), configured by ``signoff/ice_grade32.toml``,
with its views in ``views/grade32``. Release 1.4 adds the low-power stepping
of the final revision at 9.645 ns (Low-power stepping), configured by
``signoff/ice_lowpower.toml``, with its views in ``views/lowpower``, and
release 1.5 its tall derivative for a second chip (Tall derivative),
configured by ``signoff/ice_tall.toml``, with its views in ``views/tall``. The
released revisions do not change. The limits
that the chip must keep (port budgets in ns at each clock, the share of the
IR drop, the orientation and the fill keep-outs) and the known weaknesses of
the views are in the integration notes.

Spare cells
-----------

From release 1.1 the final revision carries spare cells, so that a
functional fix after its masks are made needs new metal and via masks only.
The spares are added by a scripted stage on the routed database of round 1 of
the raise, after which nothing but wiring may change. Every cell of round 1
keeps its place, and only fill gives way.

A group is the smallest set from which a few small functions can be built: a
flip-flop, a two-input NAND, a two-input NOR, an AND-OR-invert and an
OR-AND-invert gate (``sg13g2_sdfrbpq_1``, ``sg13g2_nand2_1``,
``sg13g2_nor2_1``, ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``). A NAND or NOR with
one input tied makes an inverter, and the two complex gates make a
multiplexer between them. The 15 inputs of a group are held by one
``sg13g2_tielo`` and one ``sg13g2_tiehi``, each within the Liberty fanout
limit of 8, and the outputs are left open. The flip-flop's reset is tied
inactive and its clock, data and scan inputs low.

Groups follow the logic. The core is cut into tiles of 150 by 150 um, and
every tile that holds logic gets one group at the centroid of its logic
cells, and one more for each full 1,000 logic cells, placed at the centroids
of equal runs of the tile's cells along its wider spread. A tile's corner can
lie 106 um from its centre, but the logic of a tile clusters around its
centroid. The bound that the plan sets is 150 um from every logic cell to
the nearest group, and the stage fails if a cell lies farther. A group
takes the free sites nearest its centroid. Round 1's database has 43,289
logic cells in 168 such tiles, which gives 173 groups and 1,211 instances,
2.55% of the instances and 1.82% counting only the gates and flip-flops
(Runs, Expired jobs held by the status queue). Tiles of 175 um left a cell
163 um from its nearest group.

The spares are not part of the clock raise. The raise ended in one round,
which signed off at 9.645 ns, and its count of touched instances (1,428 of
46,295) is unchanged. A later timing round would be made on the spare-cell
database and may resize or move spares like any other cell.

The spare flip-flops are scan flip-flops, kept off the chains with their
scan inputs tied low. A spare has no function, and its output is open, so a
chain through it would only lengthen the shift. A change that uses one
connects its clock to the nearest leaf net of ``clk``, its reset to the
reset net of the registers around it, its scan enable to the nearest
``scan_en`` buffer, its scan input to the output of a chain flip-flop, and
the scan input of that flip-flop's successor to the spare's output. The
chain then grows by one, and the scan shift check takes the new length.
Until then the scan checks run unchanged, and full scan still covers every
flip-flop that has a function. In the low-power stepping most leaf nets of
``clk`` are behind clock gates, so there the spare takes the nearest leaf net
that no gate drives, or the gated net of registers that load under the same
condition as the spare.

Metal-only change of the status word
------------------------------------

In the base revision and in round 1 every rejection reports result 9. After
``rst_n`` has invalidated the user table, the demodulator cannot tell a job
whose user needs a new setup message from a malformed job or message. From
release 1.1 the final revision reports the cause (Interface, Status port):
9 for a job with SF code 0 to 5 whose user has had no setup message since
the last reset, 10 for a job with SF code 6 or 7, and 11 for a message of a
type other than 1 or 2. The user and slot fields do not change, and the base
revision keeps 9 for all three.

The intake holds two rejected words (``status_word``, offered to the status
queue, and ``status_second``) and loads the first with a candidate word in
every cycle in which its queue is empty, so the code is defined for every
word, rejected or not. With ``other`` the existing decode of an accepted
header word of another type and ``wide`` the test of the held SF code
(``q >= 6``), the code is ``{1, 0, other | wide, other | !wide}``. Only bits
13 and 12 of the two registers change, and each keeps its present load
enable and its selection of the second word, so a waiting word keeps its
code. The status queue already carries all 16 bits.

The change is made in metal only, on the spare-cell database. A script finds
the two registers, the held SF code and the select of the rejected word's
fields by name and by the structure of their input logic, and stops if that
structure is not the one it expects. It builds the new code bits and the
two selections from the nearest free spare gates (eleven gates from four
groups) and rewires the data inputs of the four register bits. ``other`` is
taken from the existing decode, so no ``job_data`` net gains a load. Every
new connection goes to the copy of its signal with the fewest loads, within
the fanout limit of 8. No instance is added, removed, moved or resized, and
only the nets whose pins change are routed again. The new paths are timed
at both corners from the extracted database, and the run record gives their
slack.

The RTL change is a patch in ``eco/`` that make applies to a copy of the
frozen RTL and bench. The routed netlist is proved equal to the patched RTL
(sign-off's rtl check and the equivalence check), and to a synthesis of it (sign-off's
equiv check). The spare-cell netlist is proved equal to the frozen RTL.

Speed grade at 122.88 MHz
-------------------------

Release 1.2 adds a speed grade for a chip stepping that runs the baseband at
122.88 MHz, 32 clocks a chip. It is a new layout of the final revision's
function (the frozen RTL with ``eco/status_codes.patch``), signed off at
8.138 ns, and it takes the place of the final revision on the chip. Its
outline, pin shapes and pin order are those of the released abstract: the
floorplan is made by the same script, and the pins are then set back to the
shapes of ``views/meco1/ice_top.lef``. The function needs no change, because
the write pointer and the time base follow the ``ant_`` strobe (Time base and
windows). The three released revisions stay as they are. The grade is
configured by ``signoff/ice_grade32.toml``, against the base revision's DEF
for its frozen ports, pins, pin order and outline.

The ports keep the fractions of the specification's limits, so their budgets
shrink with the period.

==========  ============  =============  ================
Prefix      At 8.138 ns   Inside, after  Inside, before
                          uncertainty    uncertainty
==========  ============  =============  ================
``job_``    4.050 ns      3.788 ns       4.088 ns
``stat_``   4.050 ns      3.788 ns       4.088 ns
``ant_``    3.628 ns      4.210 ns       4.510 ns
``fb_``     3.291 ns      4.547 ns       4.847 ns
``ring_``   16 ns         23.7 ns        24.0 ns
==========  ============  =============  ================

The ``fb_`` read data still appears five cycles after the request, now
40.7 ns, and ``ring_clk`` and ``shift`` do not change. At 32 clocks a chip a
pass of 642 to 720 cycles lasts 20.1 to 22.5 chips, and the overwrite margin
of 64 chips is 2,048 cycles, 2.8 times the 720-cycle average, so the window
rules of Time base and windows hold with more room than at 27.

Read window of the banks
~~~~~~~~~~~~~~~~~~~~~~~~

The 1024x64 read binds. From the kit's slow Liberty tables, at clock slews of
0.05 to 0.2 ns and loads of 5 to 15 fF, read data follows the clock by 7.196
to 7.377 ns, 7.556 to 7.746 ns with the 5% late derate. The capture register
(``sg13g2_sdfrbpq_1``) needs 0.291 to 0.375 ns of setup, and the uncertainty
is 0.3 ns, so the read needs 8.15 to 8.42 ns against the period of 8.138 ns.
With the advance ``L`` of Clock tree the inequalities of that section give:

=======================  =========================================  ===================================
Check                    Bound at 8.138 ns                          With ``L`` = 1.2 ns
=======================  =========================================  ===================================
read                     ``L`` >= 0.28 ns with no wire, 0.38 ns     0.92 ns to spare (0.82 ns with
                         with 0.1 ns of wire and skew               0.1 ns of wire and skew)
input setup, enables     path <= 6.80 - ``L`` ns (``MEN`` 0.580     5.60 ns for the path
                         and ``WEN`` 0.572 ns of setup)
input setup, address     path <= 7.84 - ``L`` ns (setup -0.455)     6.64 ns
and data
hold, slow               ``L`` >= 0.82 ns with no added delay        met without hold buffers
                         (``DIN`` 1.067 ns)
hold, fast               ``Lf`` >= 0.38 ns (``ADDR`` 0.463 ns)       met, ``Lf`` about 0.5 to 0.65 ns
=======================  =========================================  ===================================

The 512x32 (6.47 to 6.65 ns) and the 256x64 (5.07 to 5.25 ns) need no
advance. The grade keeps the advance of the released revisions, 1.2 ns at
the slow corner, built by the same spine script, which finds the macro clock
pins and the mean flip-flop arrival by query. A smaller advance would leave
the data pins short of hold at the slow corner and need delay cells on 64
pins a bank, and a larger one would take from the enables, which carry the
bank 3 path below. No multicycle path is set on the read.

Paths that the released revisions name
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The worst setup path of round 1, +1.120 ns at 9.645 ns, runs into the pulse
shaper's products. Unchanged it would keep about -0.39 ns at 8.138 ns. Its
logic is the sum of four signed weights, the tap coefficient select and an
8 by 10 bit multiply, about 35 cells deep, whose last adder the synthesis
at 8.138 ns still maps as a ripple of ``a21oi`` cells. The measure is synthesis and
repair for the faster clock: the grade is synthesized at 8.138 ns, and its
repair keeps a margin of 0.2 ns at 8.138 ns (the base revision kept 0.4 ns
at 10.016 ns).

The write enable of bank 3, from the finger request through the row compare
(+1.58 ns at 9.645 ns, about +0.07 ns at 8.138 ns), ends at an SRAM input and
so loses the advance. It starts at the request registers, 1.1 mm from the
east edge, and its two long nets (690 and 315 um) are driven by an
``and3_2`` and an ``a22oi_1``, which have no larger size (Runs, Clock
raise, round 1). The
measure is the same repair at the faster clock, which buffers the long nets
at their drivers; the budget above leaves this path 5.60 ns.

Area and routing
~~~~~~~~~~~~~~~~

Synthesis at the faster clock was expected to add a few per cent of cells,
mostly in the pulse shaper, and the tree and repairs the same share as in
the base revision (Size). At 56% the released outline holds the base
revision with its spares at 56.36%, and global routing of the base revision
left Metal2 and Metal3 at about a third of their capacity, so a few per cent
more cells stay routable.

Spares and closing
~~~~~~~~~~~~~~~~~~

The grade carries spare groups as the final revision does (Spare cells),
added by the same stage on its routed database. A closing stage follows on
the database with spares: it sizes up drivers that exceed their capacitance
or slew limit on the extracted wires, repairs setup on those wires with a
margin of 0.3 ns by sizes and buffers only, and routes again the nets whose
extracted network does not join every load as the open extractor of
sign-off builds it. Only the cells and nets that it changes are placed and
routed again. The grade's netlist is proved equal to the patched RTL.

The figures of the first placement, the tree and the routed grade are in the
run record (Runs, Speed grade at 122.88 MHz).

Low-power stepping
------------------

Release 1.4 adds a low-power stepping of the final revision. It has the
final revision's function (the frozen RTL with ``eco/status_codes.patch``),
its clock of 9.645 ns (103.68 MHz, 27 clocks a chip), every target of the
final revision, and the released outline, pin shapes and pin order, so it
takes the final revision's place on the chip. It is a new layout, made as
the speed grade's is (Speed grade at 122.88 MHz), with one change of the RTL,
``eco/lowpower.patch``, applied after the status codes to the same copy.
The stepping is configured by ``signoff/ice_lowpower.toml``, with the frozen
table of the grade.

Power of the final revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~

On the sustained workload at 27 clocks a chip, at the typical corner, the
final revision takes 36.727 mW, of which 6.408 mW is the SRAMs' and 30.319
mW the standard cells' (Runs, Power of the final revision at the chip rate).

==========================  ==========  =================================================
Group                       Power (mW)  Cause
==========================  ==========  =================================================
registers                   16.300      3,106 flip-flops clocked every cycle take 13.475
clock tree and gates        7.991       1,464 buffers for 7,381 sinks at a fanout of 8
combinational               6.027       the regeneration pipeline and the lanes
SRAMs                       6.408       accesses of the passes, the front end and the
                                        finger bank
==========================  ==========  =================================================

A flip-flop that is clocked every cycle costs about 4.3 uW on its clock pin
and its share of the tree, whether its value moves or not. Of the 3,106 that
the final revision clocks every cycle, the values stay the same in 95.1% of
the cycles. Most of them already load only under a condition in the RTL:
the bank write registers on a write, the lanes' operands on a pop, the
finger port's pipeline on a valid read, the status queue on a push or a
pop, the scheduler's pass counts on a take or a done pass, and the job
intake's message fields on an accepted word.

Minimum SRAM accesses
~~~~~~~~~~~~~~~~~~~~~

With ``PULSE_TAPS`` = 4 a pass covers 5,126 samples, 1,282 words, or 1,283
when its first sample is the last of a word. The function needs each of them
read once and written back once. The front end writes one word for each
antenna word, and a finger read takes one access of its bank. The pass
set-up reads six words of the decision memory, and the pass reads the
remaining DPDCH words, 0 to 9 by spreading factor. A job reads the user
table once, at its header.

========================  ======================  =================================
Memory, access            Minimum                 Final revision, workload
========================  ======================  =================================
banks, pass reads         1,282 to 1,283 a pass   1,282.23 a pass
banks, pass writes        1,282 to 1,283 a pass   1,282.23 a pass
banks, antenna writes     1 an antenna word       1 an antenna word
banks, finger reads       1 a finger request      1 a finger request
decision, reads           6 to 15 a pass          9.18 a pass
decision, writes          7 to 16 a job           16 a job
user table, reads         1 a job                 1 a job
========================  ======================  =================================

Every access of the banks and the user table, and every read of the decision
memory, is at the minimum. The job intake writes all 16 decision words that
the job message carries (Interface, Job port), while a job above SF 8 reads
only 7 to 11 of them. These writes take under 1 uW, so they stay. An idle
SRAM clock costs nothing in the macro models, so the macros' clocks are not
gated.

Clock gates of the stepping
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``eco/lowpower.patch`` puts 23 register groups (2,300 flip-flops) behind
clock gates. Each gate's enable is the OR of every condition under which a
register of its group can take a new value in the final revision's RTL, and
the registers' own code is kept, so that every register keeps its
next-state function. The stepping is therefore proved equal to the final
revision's RTL with ``scan_en`` held at 0. A group whose registers reset
synchronously, or hold a strobe that loads every cycle, has the reset and the
strobe's own value in its enable, so the gate is open whenever the old code
could change a register. Each gate is ``sg13g2_slgcp_1`` behind the wrapper,
with its test enable on ``scan_en``, so every flip-flop shifts in
``shift``.

======================  ==============================================  =====  =======================================
Unit                    Registers                                       Bits   Enable
======================  ==============================================  =====  =======================================
``u_residual`` banks    write row and data                              8x74   ``write_valid``
``u_residual`` banks    wait counters                                   8x12   waiting or counting, reset
``u_residual`` lanes    operands                                        2x140  the pop
``u_residual``          finger port pipeline, read data, request        205    valid read, request taken
``u_residual``          pass set-up                                     40     header, start or pop
``u_status_queue``      the eight words                                 128    push, pop, reset
``u_front_end``         time base and antenna word                      109    a taken word, reset
``u_scheduler``         pass counts, busy, best and offered entries,    396    add, take, done pass, sweep end,
                        sweep time, report                                     report, reset
``u_regen``             pass fields taken at the set-up                 94     capture, reset
``u_job_intake``        message fields, user and decision writes,       369    accepted word, pending writes, reset
                        table sweep
======================  ==============================================  =====  =======================================

A gate's clock arrives before the clocks of its registers, because the gate
sits above their leaf buffers, so its enable has about 0.5 ns less than a
register's data input. Enables from ports (``job_valid``, ``stat_ready``,
``fb_req``) or from shallow logic after registers are used as they are. Two
kinds of register are left as they were: the banks' read-ahead rows (80
bits, 0.30 mW), whose issue comes through 25 cells too late for a gate, and
the registers that load every cycle (the job intake's pipeline of 183 bits, the
scheduler's judged and read entries of 145 bits, the front end's port
register, the user table's read data), because a gate on them would change
what they hold in cycles where their value is not used, which needs a proof
of its own. ``u_config_sync`` and ``u_config_ring`` keep their clocks, so
the crossing of the configuration copy stays as the crossing check knows it.

Layout of the stepping
~~~~~~~~~~~~~~~~~~~~~~

The stepping is laid out by the speed grade's stages (Speed grade at 122.88
MHz) at 9.645 ns, with the setup margin of the grade's placement (0.2 ns),
spare groups added by the final revision's stage, and a closing stage on the
routed database with spares. The closing stage sizes up a driver over its
limits on the extracted wires, or buffers its net where the cell has no
stronger drive, repairs setup on those wires with a margin of 0.3 ns and hold
without touching registers or the tree, and routes again the nets that the
open extractor splits.

After the gates, the tree is the largest group that the layout decides. The
tree builder drove the clusters of at most 8 sinks with buffers of 8 and 16,
where a buffer of 4 keeps the clock-pin slew within 150 ps at the typical
corner. In the stepping the clusters are driven by buffers of 4, which saves
about 0.6 mW (Runs, Low-power stepping, The tree). Three other settings were
measured and not taken: a bound on the span of a cluster, moving each gate
to the middle of its registers before the tree, and giving the slack above
the margin to smaller cells after routing. The record gives each with its
expected and measured saving.

=========================  ====================  ============================
Figure                     Final revision        Stepping
=========================  ====================  ============================
power, workload at 27      36.727 mW             26.192 mW
standard cells             30.319 mW             19.803 mW (-34.7%)
SRAMs                      6.408 mW              6.389 mW
registers                  16.300 mW             8.746 mW
clock tree and gates       7.991 mW              5.148 mW
combinational              6.027 mW              5.908 mW
flip-flops behind gates    4,069 of 7,381        6,378 of 7,381 with function
=========================  ====================  ============================

The figures of the released layout of the stepping are those of Runs,
Low-power stepping. The spare flip-flops of the stepping take a clock as
Spare cells says for it.

Tall derivative
---------------

Release 1.5 adds a derivative for a second chip, which places its engines
in a row, each tall and narrow, between the demodulator above and the antenna
front end below, with each engine's finger bank abutting its east side. It
has the function of the low-power stepping (the frozen RTL with
``eco/status_codes.patch`` and ``eco/lowpower.patch``) and its clock of 9.645
ns, in a new outline with new pin sides. It is configured by
``signoff/ice_tall.toml``, built in ``build/tall``, and its views are in
``views/tall``. This section derives its floorplan from the dataflow
(Dataflow, Residual access, Finger read path).

Targets
~~~~~~~

Two targets of the released revisions are replaced by the second chip's: the
outline is 1.6 times as tall as it is wide, and the pins take the sides
below. Every other target stays: the specification's limits (clocks,
uncertainties, OCV, corners, port budgets as fractions of the period, routing
layers, static IR drop, die area at most 5,785,500 um2), utilization 56% with
the spare cells, pass figures not above the stepping's 669 and 642 cycles,
and the stepping's power goals (standard cells at most 25.771 mW, SRAMs at
most 6.408 mW, on the workload at 27 clocks a chip). The floorplan check
holds the tall outline and the new pin sides for this configuration.

====================  ==========================================================
Edge                  Ports (count)
====================  ==========================================================
north                 ``job_`` (66) and ``stat_`` (18), from the demodulator
east                  ``fb_`` (80), abutting the finger bank
south                 ``ant_`` (66), ``ring_`` (6), ``scan_`` (36), ``clk``,
                      ``rst_n``
west                  none
====================  ==========================================================

Outline
~~~~~~~

The derivative has the stepping's cells, so the released core area keeps its
utilization. The released core is turned, not reshaped: 1885 by 3017 um,
which the rows make 1884.5 by 3012.7 um (3,926 sites and 797 rows), a ratio
of 1.599, with the 10 um margin to the die. The die is 1905 by 3037 um,
5,785,485 um2. The core is 0.03% smaller than the released one, so the
stepping's 56.40% becomes about 56.42%.

Arrangement
~~~~~~~~~~~

A bank is 784.5 um wide, so two fit side by side in the 1884.5 um core, and
four rows of two take 1,346 um of the height. The banks stay in R0 or MX,
since their Metal4 supply pins must cross the horizontal Metal5 straps. Each
half of the residual becomes one group of four banks, two rows that face each
other across a horizontal channel: the even half in the upper group and the
odd half in the lower one. A lane's four banks then share one channel, and
its bank multiplexer, subtract lanes and write data lie in that channel, as
each half of the band does in the released floorplan.

The two bank columns stand flush with the west and east edges of the core,
with a vertical spine of 315.5 um between them. The banks cover Metal1 to
Metal4 and carry the SRAM straps on Metal5, so the spine and the zones are
the only way north and south, and the spine beside the bank rows is kept for
wires: its cells are held to a partial density there. A gap between a bank
and a side edge would hold short rows whose Metal1 rails reach a TopMetal1
stripe of only one net, so there is none.

===========  ======================  ==========  ===========  ==========================
Macro        Place                   Pins face   Orientation  y of the macro (core, um)
===========  ======================  ==========  ===========  ==========================
decision     north edge, west        south       R0           2772.9 to 2992.7
user table   north edge, east        south       R0           2873.9 to 2992.7
bank 0, 2    upper group, top row    south       R0           2136.4 to 2472.9
bank 4, 6    upper group, bottom     north       MX           1500.0 to 1836.4
bank 1, 3    lower group, top row    south       R0           773.5 to 1110.0
bank 5, 7    lower group, bottom     north       MX           137.1 to 473.5
===========  ======================  ==========  ===========  ==========================

The west column holds banks 0, 4, 1 and 5, the east column banks 2, 6, 3 and
7, and the spine lies from x = 784.5 to 1100.0 um. Each channel is 300 um
between the pin edges, the middle zone between the groups 390 um, the north
zone below the decision memory 300 um, and the south zone 117 um. The
decision memory and the user table stand at the north edge with their pins
facing south into the north zone, and the 415 um between them, above the
spine, hold the ``job_`` and ``stat_`` pins. The job intake, the scheduler,
the code generator and the chip mapper lie in the north zone. The pulse
shaper, the residual controller's bank scheduler and the finger port lie in
the middle zone, which is one bank row from each channel, with the ``fb_``
pins at its east end. The front end lies in the south zone with the ``ant_``
pins.

A first placement with a middle zone of 180 um put the pulse shaper in the
north zone and down the spine, and its global route overflowed by 4,234
tracks, most of them in the spine beside banks 1 and 3 (Runs, Tall
derivative). The middle zone of 390 um, taken from the north and south zones,
and the partial density in the spine brought the overflow at placement to
31 tracks.

Bank pins and channels
~~~~~~~~~~~~~~~~~~~~~~

A bank has 350 signal pins on Metal2 along its pin edge. 142 come from the
logic: the clock, the three enables, 10 address bits, 64 data in and 64 data
out. The other 208, the bit mask (64, tied high) and the BIST inputs (144,
tied low), take tie cells at the pin edge and leave the channel. A channel's
four banks bring 568 signals from the logic. At a pitch of 0.42 um a 300 um
channel has 714 horizontal tracks on Metal3 and 714 on Metal5, so the bank
signals take 40% of the two layers where they all run along the channel,
which is the worst case.

The stepping has 0.847 mm2 of standard cells with its spares. The macros
with their 10 um keep-outs cover 2.58 mm2 of the 5.677 mm2 core, which
leaves about 3.1 mm2, so the cells fill 27% of the free area on average. The
bank registers, about 210 flip-flops of 68.9 um2 a bank, lie in regions 60
um deep along each pin edge, 14,500 um2 in 47,100 um2 (31%). A channel of
300 um then keeps 160 um between its two regions for the lane, an estimated
0.09 mm2 of multiplexers, subtract lanes and write data, 30% of that strip.

Finger read path
~~~~~~~~~~~~~~~~

The ``fb_`` pins lie at the east edge of the middle zone, y = 1140 to 1470
um. In cycle 1 the registered request takes its bank: the address goes from
the port across the middle zone and up or down the spine into the channel,
up to 2.0 mm to the far end of a west bank. In cycle 2 the SRAM data is
captured at the pins. In cycle 3 each half's four capture registers are
selected into the half's held register, which lies between the channel's
spine end and the port, so the 256 bits of a half cross only the channel
(up to 0.8 mm from a west bank to the spine). In cycle 4 the half and bypass
select takes the held data to the output register at the port, up to 0.34
mm up or down the spine and 0.8 mm east. The farthest bank pin, at the west
end of bank 0 or bank 5, is 2.72 mm from the port by Manhattan distance,
against 3.6 mm in the released floorplan, and each cycle's crossing is
shorter than its released counterpart.

Stall loop and scheduler
~~~~~~~~~~~~~~~~~~~~~~~~

The bank scheduler sits in the middle zone at the spine, 0.3 to 1.2 mm of
wire from the address pins of the eight banks. The stall that the
requirements name (Known risks) is a registered almost-full flag of the
regeneration FIFO and a few clock-gate enables (Dataflow), so no stall is
decided in the cycle in which requests arrive. The longest loop is the lane
to the scheduler and back to a bank, about 2.4 mm at most. With repeated
wire at about 0.5 ns a mm at the slow corner, that is about 1.2 ns of wire
in a period of 9.645 ns.

Job and status paths
~~~~~~~~~~~~~~~~~~~~

``job_`` and ``stat_`` enter at the north edge, next to the job intake and
the status queue, which are registered at the port as in the released
floorplan. The input budget of 4.8 ns leaves 4.845 ns less the 0.3 ns of
uncertainty and the 5% derate, plus the clock's latency at the capture
register, for a path of under 0.3 mm from the pin to the first register. The
status output has the same 4.545 ns for the clock's latency with its derate,
the clock-to-output and the wire to the pin: 2.6 + 0.13 + 0.45 + 0.15, about
3.3 ns.

Clock
~~~~~

``clk`` enters at the middle of the south edge, so the farthest flip-flop, at
a north corner, lies 0.94 mm across and 3.0 mm up, 3.94 mm of wire, against
4.47 mm from the released pin at x = 2567 um on the south edge. The tree is
built as in the stepping (leaves of at most 8 sinks, buffers of 4), so its
depth is unchanged, and its insertion delay should stay near the released
2.59 ns at the slow corner and 1.22 ns at the fast one. The 5% OCV derate
comes on top of the 0.3 ns of uncertainty. The trunk from the pin to the
middle of the core is shared by every path, and about 1.9 ns of the latency
is not shared, so a register-to-register path carries about 0.1 ns of derate
a side at the slow corner. The port registers of ``job_`` and ``stat_`` lie at
the far end of the tree and those of ``ant_`` near its root, and their
latencies differ by the tree's skew only, since the tree is balanced over all
flip-flops. The SRAM clock pins leave the tree and get a buffered spine of
their own from the ``clk`` pin, up the middle spine to the two channels and
the north zone, timed to arrive 1.2 ns before the flip-flops' mean, as in the
stepping (Clock tree). Its longest branch, to the user table's clock pin, is
3.4 mm. Where a pin cannot be reached early enough, the spine's script delays
the flip-flops' tree at its root until it can, so the lead stays 1.2 ns at
the cost of a longer insertion delay.

Power grid
~~~~~~~~~~

The grid script is the released one. TopMetal1 carries vertical ``VDD`` and
``VSS`` stripes of 2.2 um at a pitch of 75.6 um over the whole core, about 25
pairs of 3,013 um, and the Metal5 straps over the SRAMs are unchanged. The
chip joins them from TopMetal2 with horizontal straps, which cross every
TopMetal1 stripe along the block's height (Integration notes). Each Metal1
rail reaches a stripe of its net within 37.8 um, as in the released grid, so
the rail drop per unit of current density is the same. Sign-off feeds the
grid over all its top stripes, so the stepping's drop of 0.068% is the
estimate here too, against 3% per rail. In the chip the block's drop adds to
that of the chip's grid (Integration notes, Power).

Spare cells and scan
~~~~~~~~~~~~~~~~~~~~

The spare groups are added by the released stage, by tiles of 150 um over
the logic, with the bound of 150 um from every logic cell to its group. The
chains are stitched by location after the first global placement, as in the
released flow, 16 on ``clk`` and one on ``ring_clk``.

Deep-residual derivative
------------------------

Release 1.6 adds a derivative whose residual holds 16,384 chips in eight
single-port 2048x64 banks, so that a job's deadline may lead the front end by
up to 13,824 chips (Interface, Deep-residual derivative). It has the function
of the low-power stepping and its clock of 9.645 ns. Its RTL is the frozen
RTL with ``eco/status_codes.patch``, ``eco/lowpower.patch`` and
``eco/deep.patch``, which widens the rows, the finger address and the
residual count and changes no pipeline stage. The models of the residual
ordering (``make model``) run at the smallest size at which requests
collide, which the depth does not change, so they hold for the derivative
as they stand. It is configured by
``signoff/ice_deep.toml``, built in ``build/deep``, and its views are in
``views/deep``. Every other target of the specification stays: the outline
1.6:1 wider than tall at 56% utilization with the spare cells, the released
pin sides and port budgets, the routing layers and grid, 3% of static drop,
a sustained pass of at most 720 cycles, and the finger read exactly five
cycles after the request. The specification's limits for the derivative put
the die at most at 9,250,000 um2.

Read budget of the 2048x64
~~~~~~~~~~~~~~~~~~~~~~~~~~

The bank is 784.48 by 626.7 um, with 352 pins on its lower edge. Read data
follows the clock by 8.994 to 9.189 ns at the slow corner (clock slews up to
0.2 ns, the whole load axis), against 7.27 to 7.48 ns for the 1024x64. Its
address and enable setup and hold tables equal those of the 1024x64, and its
data and mask tables lie within 0.004 ns of them. The read data is
still first captured by the bank's read-ahead and finger capture registers
at its pins, with no logic between, and the RMW pipeline keeps its stages.
The period is taken by the lead of the bank's clock pin over its capture
registers' clock pins (Clock).

The banks' clock tree and the flip-flops' tree part at the ``clk`` pin, so no
clock path is shared and the 5% derate acts on the whole of both latencies.
With ``A`` the arrival of a bank's clock pin and ``C`` that of its capture
registers at the slow corner, a capture setup of 0.318 ns
(``sg13g2_sdfrbpq_1`` at the edges that the pins give) and a read of 9.05 ns
(an edge of 0.08 ns and the two capture registers of each output, 10.9 fF):

::

    read          9.645 - 0.3 - 0.318 - 1.05 x 9.05 + 0.95 C - 1.05 A
                  = 0.95 C - 1.05 A - 0.476
    input setup   9.645 + 0.95 A - 1.05 F - 1.05 (tcq + path) - tsetup(SRAM) - 0.3
    hold, slow    0.95 (F + tcq + path) - 1.05 A - thold(SRAM) - 0.05

Here ``F`` is the launching register's clock, about the flip-flops' mean.
With ``C = A + L`` the read keeps ``0.95 L - 0.1 A - 0.476``. At ``A`` near
0.8 ns it needs a lead ``L`` of 0.59 ns to be met, and every further 0.1 ns
of lead gives 0.095 ns of slack. The release 1.6 figures fit the formula: bank 5's pin at 2.085 ns and
its capture registers from 3.608 ns gave +0.764 ns at sign-off, the worst
path of that layout.

=======================  ==========================================  ================================
Check                    Bound                                       ``A`` 0.8 ns, ``F`` 1.8 ns
=======================  ==========================================  ================================
read                     ``L`` >= 0.59 ns                            +0.39 ns at the mean, +0.33 ns
                                                                     at bank 1
input setup, enables     ``tcq + path`` <= 7.23 ns (``MEN`` 0.62 ns  7.23 ns from the launching
                         of setup at slews to 0.2 ns)                register to the pin
input setup, address     ``tcq + path`` <= 7.88 ns (setup at most    7.88 ns (8.43 ns for the data,
and data                 -0.07 ns, the whole table)                  setup -0.65 ns)
hold, slow               ``tcq + path`` >= 0.31 ns (``DIN`` 1.11     met by a flip-flop's own
                         ns)                                         clock-to-output, 0.34 ns
hold, fast               ``tcq + path`` >= 0.23 ns (``DIN`` 0.43 ns  the flip-flop's clock-to-output
                         at 0.2 ns of slew, lead 0.33 ns)            and wire, or a delay cell of the
                                                                     hold repair
read into the capture    SRAM 3.29 ns at the fast corner             about +2.5 ns
register, hold, fast
=======================  ==========================================  ================================

The sign-off setup slack of the derivative is therefore set by the lead. The
flip-flops' own insertion delay (Clock) gives about 1.0 ns of it and the read
+0.33 ns at its worst bank, bank 1, whose clock pin is the latest of the
eight (0.847 ns) and whose earliest capture register sits at the
flip-flops' mean, a lead of 0.939 ns. The tree builder puts most capture
registers 0.03 to 0.15 ns after the mean. The release 1.6 figure of +0.764
ns came from leads of 1.44 to 1.65 ns, which the delay chain on the
flip-flops' trunk bought with 1.86 ns more insertion on every flip-flop
(Clock of release 1.6). A read slack of +0.70 ns needs a lead of 1.33 ns at
bank 1, so either 0.39 ns of delay on every flip-flop's clock, a chain
again, or the capture registers clocked 0.39 ns late, which puts the spread
of the flip-flops' arrivals near 0.7 ns against the aim of 0.30 ns. Neither
is built, so the read stays 0.37 ns under that slack (listed in the README).
Even with it, the block's worst setup would stop at about +0.68 ns, at the
paths from the chip mapper into the pulse shaper's samples, which keep
+0.676 ns in this layout.

Outline
~~~~~~~

The eight banks take 3.933 mm2 and the decision memory and the user table
0.244 mm2, 4.177 mm2 in all. The stepping had 0.853 mm2 of standard cells
with its spares, and the wider rows and addresses add under 0.01 mm2, so
with 0.86 mm2 of cells the core at 56% is 8.99 mm2. The outline is derived
from the derivative's synthesized netlist (``make deep-outline``): 36,174
cells, 0.835 mm2 after scan, the enable tree and 10% for the tree and repair,
which gives 3784 by 2365 um at 56%. The rows make it 3783.8 by 2362.5 um
(1.602:1), and with the 10 um margin the die is 3804 by 2385 um, 9,072,540
um2, under the limit of 9,250,000 um2. The die holds up to 0.93 mm2 of cells
at 56% before it reaches the limit.

Arrangement
~~~~~~~~~~~

Four banks of 784.5 um and two gaps of 20 um fit in a row of the 3783.8 um
core with 605.9 um to spare, and two rows of 626.7 um, 20 um from the north
and south edges, leave a band of 1,069 um between them. The
even banks (0, 2, 4, 6) stand along the north edge in R0 with their pins
facing south, the odd banks (1, 3, 5, 7) along the south edge in MX with
their pins facing north, so each half of the residual faces the band from
one side and carries one read-modify-write lane, as in the released
floorplan. No bank stands in the band, unlike banks 6 and 7 of the released
floorplan.

Two columns of banks stand flush with the west edge and two with the east
edge, with 20 um between the banks of a pair, since a gap at a side edge
would hold short rows whose Metal1 rails reach a TopMetal1 stripe of only one
net (Tall derivative). The 605.9 um left between the pairs is a middle column
from the south edge to the north edge. It takes the south pins with ``clk``
at its centre, the front end, and the wires between the band and the south
edge.

===========  =======================  ==========  ===========  ================================
Macro        Place                    Pins face   Orientation  Place (core, um)
===========  =======================  ==========  ===========  ================================
bank 0, 2    north edge, west pair    south       R0           x 0 and 804.5, y 1715.8 to 2342.5
bank 4, 6    north edge, east pair    south       R0           x 2195.0 and 2999.4
bank 1, 3    south edge, west pair    north       MX           x 0 and 804.5, y 20.0 to 646.7
bank 5, 7    south edge, east pair    north       MX           x 2195.0 and 2999.4
decision     west end of the band     south       R0           x 60, y 1221.3 to 1441.0
user table   west end of the band     north       MX           x 60, y 1022.5 to 1141.3
===========  =======================  ==========  ===========  ================================

The ``job_`` and ``stat_`` pins lie on the west edge along the band and the
``fb_`` pins on the east edge along it. The placer does not keep the logic
at the two ends. In the placement of the derivative the job intake lies
0.34 to 0.99 mm from the west edge (10th to 90th percentile of its cells),
beside the decision memory and the user table, and the status queue about
1.1 mm in. The scheduler (0.99 to 1.61 mm), the code generator (1.81 to 2.00
mm) and the pulse shaper (1.76 to 2.27 mm) take the band's middle, the
regeneration FIFO and the two lanes lie 2.3 to 2.5 mm from the west edge,
and the finger port 2.5 to 2.6 mm, 1.2 mm short of its pins. The east end
of the band holds the bank registers of banks 4 to 7 and little else
(``doc/images/ice_deep.png``). This follows the data flow, since the lanes
and the scheduler each serve all eight banks and sit near their middle, and
the regeneration pipeline lies between the job intake and the lanes. Neither
the worst paths nor the congestion map give a reason to move the logic to
the ends: the worst paths are the reads of the banks into their capture
registers, which the clock sets, the port paths keep at least 0.85 ns of
slack (``job_valid``, whose path runs through two small cells that drive
84 fF, and which keeps +0.86 ns),
and the global route's map is at most full along the bank pin edges (Runs,
Deep-residual derivative). No group is bounded to a region. The rows
between the west edge and the two memories are 57.6 um long and reach the
TopMetal1 stripes of both nets, 13.6 and 51.4 um from the core's west edge,
as in the released floorplan, which has the same west channel.

Bank pins and channels
~~~~~~~~~~~~~~~~~~~~~~

A bank has 352 pins, of which 143 come from the logic: the clock, the three
enables, 11 address bits, 64 data in and 64 data out. The bit mask (64), the
BIST inputs (144) and ``A_DLY`` take tie cells at the pin edge, ``A_DLY`` and
the mask tied high. Each row's four banks bring 572 signals from the logic
along 3.2 mm of pin edge, 0.18 a micrometre, the same density as a released
row. At a pitch of 0.42 um the band has about 2,550 horizontal tracks a layer,
and the 1,144 bank signals would take 45% of Metal3 if they all ran the
band's whole length. Across the band's middle, where the halves' traffic
meets, the finger data (256), the read-ahead data (256), the write data (128)
and the addresses (about 60) take about 700 tracks, 27% of Metal3 and 14% of
Metal3 and Metal5 together. The channel between the decision memory and the
user table at the west end takes 294 nets in 80 um (190 tracks of Metal3),
so at least 104 of them climb to Metal5 over the two memories, which the
grid leaves free there. The congestion that the requirements name is
therefore expected at the band's west end and at the mouth of the middle
column, not at the bank pins.

The macros with their 10 um keep-outs cover about 4.44 mm2 of the 8.99 mm2
core, which leaves 4.55 mm2 for 0.86 mm2 of cells, 19% on average, against
27% in the released floorplan. The bank registers, about 210 flip-flops a
bank, lie in regions 60 um deep along each pin edge. The placement's density
is kept at the released 60%, so the cells gather near their pins and do not
spread over the band.

Finger read path
~~~~~~~~~~~~~~~~

The ``fb_`` pins lie on the east edge along the band. In cycle 1 the
registered request takes its bank, and the address goes up to 3.9 mm across
the band to the west end of bank 0 or bank 1, about 2.8 ns within the 8.00 ns
that the lead leaves. In cycle 2 the SRAM data is captured at the pins. In
cycle 3 the capture registers of each half are selected into the half's held
register at the east end of the band, up to 4.3 mm, about 2.2 ns of repeated
wire at 0.5 ns a mm at the slow corner. In cycle 4 the half and bypass select
takes the held data into the east output register at the port, under 0.6 mm.
The farthest bank pin is 3.8 mm along and 0.5 mm across from the port, 4.3 mm
by Manhattan distance against 3.6 mm in the released floorplan, and the two
register stages of the released path carry it (design review R10).

Stall loop and scheduler
~~~~~~~~~~~~~~~~~~~~~~~~

The stall that the requirements name is a registered almost-full flag of the
regeneration FIFO and a few clock-gate enables (Dataflow), so no stall is
decided in the cycle in which requests arrive, and its fan-out is the
released one. The bank scheduler and the lanes lie in the band. The longest
loop is a lane's write data to the write register of a bank at the far end of
its row, about 3.8 mm, 1.9 ns of repeated wire in a period of 9.645 ns, and
the scheduler's grant to a bank's enables, up to 2.3 mm from the middle of
the band, within the 7.26 ns of the enables.

Clock
~~~~~

``clk`` enters at the centre of the south edge, at x = 1887.4 um in the
core (1897.4 um from the die's origin). The
flip-flops' tree is the one that the tree builder makes from the pin with
the stepping's settings (leaves of at most 8 sinks, buffers of 4), with
nothing added at its root. No flip-flop lies more than 1.9 mm across and 2.36
mm up from the pin, and the tree reaches the flip-flops in about 1.7 ns at
the slow corner and 0.8 ns at the fast one, 1.62 and 0.74 ns of it below
the root (Clock of release 1.6).

The clock pins of the eight banks leave that tree before it is built and
get a tree of their own from the pin, balanced by construction. The script
splits the banks' pins across their larger spread, halves by halves, and
joins each pair of halves at the point from which the wire to every pin below
is equally long. On the derivative's floorplan that is an H over the band:
1,192 um from the pin north to the middle of the band, 1,098 um west and
east to the middle of each pair of columns, 535 um up and down to the row of
pins, and 402 um to each pin, 3,227 um from the port to every bank by
design. A cell drives each branch from its node, so every bank's pin lies
four cells from the port. As routed, the ways are 3,233 to 3,354 um long, and
the banks' pins arrive within 0.080 ns of one another at the slow corner and
0.061 ns at the fast one, the two west banks of the south row last. The decision
memory and the user table take a branch of their own from the middle of the
band, so that the banks' branches all carry the same load.

The cells are ``sg13g2_inv_16``, an even count on every way from the pin to
a clock pin. The cells set the tree's delay, as on the spine of release 1.6
(Clock of release 1.6), and an inverter's own delay is under a third of a
buffer's of the same drive (0.025 against 0.083 ns at a sharp edge in the
slow Liberty). At the loads of the tree's branches, 50 to 270 fF, the
inverters take 0.10 to 0.26 ns a stage, and the four stages reach the banks
in 0.77 to 0.85 ns at the slow corner (mean of early and late), against 0.83
to 0.89 ns with ``sg13g2_buf_16`` at global route. The tree's nets run on a
rule of twice the width and spacing on Metal2 to Metal5. Sign-off's
extraction gives the wide wires the same resistance per micrometre as
default ones (0.44 ohm/um on Metal4 and Metal5), so it times the tree as if
its wires had the default width, and the rule keeps only the wider spacing. A branch longer than
1,300 um would get a repeater; none of the H's branches is.

The lead of each bank's pin over the flip-flops' mean is thus the
difference of the two trees' insertion delays, about 1.0 ns at the slow
corner and 0.33 ns at the fast one, all eight banks within 0.1 ns of one
another, since their branches are equal. At the fast corner the cells of
the banks' tree shrink less than the tree builder's smaller cells and
longer levels, to 0.58 of their slow delay against 0.45. The read takes the
lead (Read budget of the 2048x64):

=================================  ====================  ====================
Figure                             Slow corner           Fast corner
=================================  ====================  ====================
flip-flops' mean insertion         about 1.75 ns         about 0.8 ns
banks' clock pins                  0.7 to 0.85 ns        0.4 to 0.5 ns
lead of every bank's pin           0.90 to 1.10 ns       0.25 to 0.40 ns
read slack, worst bank             +0.33 ns              over +5 ns
=================================  ====================  ====================

The planned advance is 1.0 ns at the slow corner within a window of 0.90 to
1.10 ns, and 0.33 ns at the fast one within 0.25 to 0.40 ns, every bank in
both windows. The fast lead covers the data inputs' hold with the
flip-flops' own clock-to-output (Read budget of the 2048x64), and the flow's
hold repair takes what the spread between the banks leaves.
``flow/clock_lead.tcl`` measures each bank's lead on a sign-off run's own
files at both corners and fails when one lies outside its window (``make
deep-clock-lead``); the stage's own reports give the same figures after the
tree and at global route.

Port budgets count from the registers' mean arrival, so the insertion delay
enters them only through the derate: 5% of 1.75 ns is 0.09 ns a side, where
release 1.6 lost 0.18 ns to its 3.52 ns. The port registers of ``job_`` and
``stat_`` lie 0.9 to 1.6 mm west of the pin's column and those of ``fb_``
0.6 to 0.7 mm east of it, in one tree, so their latencies differ by the
tree's skew only.
Scan shift runs on the same tree, with the chains of release 1.6, so its
hold is that of the tree's skew between neighbouring flip-flops of a chain,
as before, and the flow's hold repair covers it in the shift mode. The
chip balances the derivative's clock pin against the other engines at
about 1.75 ns (slow) and 0.8 ns (fast); the integration notes give the
measured figures.

Clock of release 1.6
~~~~~~~~~~~~~~~~~~~~

Release 1.6 hung the banks' pins on the released spine: a cell every 600 um
along a shortest way on a grid of 20 um round the macros, and at every
branch point, 26 ``sg13g2_buf_16`` in all. Its script then delayed the
flip-flops' tree at its root until the latest pin led by 1.5 ns, and padded
each pin with ``sg13g2_buf_4`` until it arrived 1.5 ns before the delayed
flip-flops. Timed again on release 1.6's own database with sign-off's
extracted parasitics at the slow corner (mean of early and late arrival):

=========================  ==============  ==============  ==================
Way to bank 0              Cells           Wire            Arrival at its end
=========================  ==============  ==============  ==================
pin, port driver           -               -               0.048 ns
spine, 7 ``buf_16``        0.93 ns         0.14 ns         1.114 ns
pads, 6 ``buf_4``          0.12 ns each    under 0.01 ns   1.868 ns
=========================  ==============  ==============  ==================

The spine itself was not slow. Its way to bank 0 is 3.23 mm of Manhattan
distance, the maze path about as long, routed on Metal4 and Metal5 at the
default width, and its last cell switched at 1.11 ns, about 0.35 ns a mm.
Its cells took most of that: a ``buf_16`` driving 0.5 to 1.1 mm of wire from
input edges of 0.06 to 0.13 ns takes 0.13 to 0.17 ns, where its wire takes
0.02 to 0.05 ns. The way to bank 2 has 5 cells and ended at 0.833 ns, and
the spine's ends switched at 0.68 to 1.11 ns in all. The pads, 6 to 11 of
them a pin (94 in all), added 0.75 to 1.39 ns and brought every pin to 1.87
to 2.09 ns, 1.44 to 1.65 ns before flip-flops that the chain had made late.

The chain was sized in the tree's session on placement estimates. There the
latest pin read 1.345 ns and the flip-flops' tree 1.848 ns, so the wait was
0.996 ns. One buffer at the root moved the flip-flops' mean by only 0.055 ns,
since it also took the tree's root off the port's net, so the script added 18
more. Each of those adds 0.097 ns, and the 19 stages took 1.86 ns, 0.86 ns
more than the wait. On the extracted layout the chain runs from 0.048 to
1.906 ns, the tree below it takes 1.615 ns, and the flip-flops' mean is
3.521 ns (3.415 to 3.690 ns). At the fast corner the chain takes 0.834 ns,
the tree 0.737 ns and the mean is 1.593 ns.

The figures of release 1.6 agree once the tree is read on its own. The plan
expected 2.7 ns of insertion without the fallback from the stepping's 2.693
ns, but the stepping's figure holds a chain of its own of 6 stages (0.61 ns)
over a tree of 2.035 ns. The derivative's tree is 1.615 ns, so its 1.86 ns of
chain lifted the mean only 0.83 ns above the stepping's. The 3.460 ns in the
text of that record is the global route's estimate, and the 3.520 ns in its
table is sign-off's, on extracted wires. The chain and the pads took 0.788 mW
of the standard cells' 20.626 mW in the workload (0.344 and 0.444 mW), and
the spine 0.598 mW.

Power grid
~~~~~~~~~~

The grid script is the released one, with the macro list taken from the
flow's settings. TopMetal1 carries vertical ``VDD`` and ``VSS`` stripes of
2.2 um at a pitch of 75.6 um over the whole core, about 50 pairs of 2,371
um, and Metal5 straps at a pitch of 20 um cross the banks' Metal4 supply
pins. Each Metal1 rail reaches a stripe of its net within 37.8 um, as in the
released grid, and the cells are spread thinner, so the rail drop per unit of
current density is no worse. The 2048x64 takes 122.4 pJ a read and 155.4 pJ
a write at the typical corner against 91.8 and 110.9 pJ for the 1024x64, 33
to 40% more for the same accesses, so the macros' power rises from the
stepping's 6.389 mW to an estimated 8.3 mW, and their share of the drop
rises with it. Sign-off feeds the grid over all its top stripes, so the
stepping's 0.068% to 0.088% is the estimate here, against 3% per rail.

Spare cells and scan
~~~~~~~~~~~~~~~~~~~~

The spare groups are added by the released stage, by tiles of 175 um over
the logic, with the bound of 150 um from every logic cell to its group. The
chains are stitched by location after the first global placement, 16 on
``clk`` and one on ``ring_clk``, as in the released flow.

RTL freeze
----------

The RTL is frozen at commit 0c779eb, after the first full pass to GDS, in
which every check of the sign-off command passed on the routed design at
10.016 ns. A later change of the RTL needs a reason from a report, a review
or a failing test, and is recorded in the run table with that reason.

Size
----

The pulse shaper sets most of the logic area. ``PULSE_TAPS`` is planned at 5,
and 4 to 6 are accepted. At the first synthesis the standard cells of the
synthesized netlist (without the ten macros) are counted for each value, and
``PULSE_TAPS`` is set to the value that comes nearest 31,000 cells. If no value
comes within 15% (26,350 to 35,650 cells), the estimate is corrected here, and
no logic is added or removed to reach it. The specification's limits put the
ceiling at 62,000 cells.

============  ======================  ================
PULSE_TAPS    Cells                   Run
============  ======================  ================
4             35,891 (+15.8%)         trial synthesis
5             38,986 (+25.8%)         trial synthesis
6             42,055 (+35.7%)         trial synthesis
============  ======================  ================

No value comes within 15%, so ``PULSE_TAPS`` is set to 4, the nearest, and
the estimate of the engine is corrected to 36,000 cells. The counts include
the registers that synthesis is told to keep under their RTL names and the
clock gates, before scan, tree and repair. The pulse shaper of the first
trial had 80 general multipliers and took 32,000 cells on its own at five
taps. It now forms its products once a pass (Regeneration pipeline), which
is why the count lies near the plan at all, and its share is about 40% of
the engine at four taps.
