Kamancheh-ICE interface
=======================

The engine has one synchronous domain on ``clk`` and a configuration ring on
``ring_clk``. Every port below is sampled or driven on the rising edge of its
clock. All buses are little-endian, and signed fields are two's complement.

Ports
-----

=================  =====  ======  ==========  =====================================================
Port               Dir    Width   Clock       Function
=================  =====  ======  ==========  =====================================================
``clk``            in     1       clock       engine clock, 99.84 MHz (103.68 MHz after the raise)
``rst_n``          in     1       async       engine reset, active low
``job_valid``      in     1       ``clk``     job port word valid
``job_data``       in     64      ``clk``     job port word
``job_ready``      out    1       ``clk``     job port ready
``stat_valid``     out    1       ``clk``     status word valid
``stat_data``      out    16      ``clk``     status word
``stat_ready``     in     1       ``clk``     status ready
``ant_valid``      in     1       ``clk``     antenna word strobe, one per chip period
``ant_frame``      in     1       ``clk``     first word of a radio frame, with ``ant_valid``
``ant_data``       in     64      ``clk``     antenna word
``fb_req``         in     1       ``clk``     finger read request
``fb_addr``        in     13      ``clk``     finger read word address
``fb_ready``       out    1       ``clk``     finger read ready
``fb_rdata``       out    64      ``clk``     finger read data
``fb_rvalid``      out    1       ``clk``     finger read data valid
``ring_clk``       in     1       clock       configuration ring clock, 25 MHz, asynchronous to ``clk``
``ring_rst_n``     in     1       async       ring reset, active low
``ring_si``        in     1       ring_clk    ring serial input
``ring_shift``     in     1       ring_clk    shift enable
``ring_update``    in     1       ring_clk    update strobe
``ring_so``        out    1       ring_clk    ring serial output
``scan_en``        in     1       static      scan shift enable
``scan_mode``      in     1       static      scan test mode
``scan_in``        in     17      scan        scan chain inputs (16 on ``clk``, bit 16 on ``ring_clk``)
``scan_out``       out    17      scan        scan chain outputs
=================  =====  ======  ==========  =====================================================

A transfer takes place on a rising edge of ``clk`` at which both valid (or
``fb_req``) and ready are high. ``job_ready``, ``stat_valid``, ``stat_data``,
``fb_ready``, ``fb_rdata`` and ``fb_rvalid`` come straight from registers.
``fb_addr`` has 14 bits in the deep-residual derivative (Deep-residual
derivative).
``job_ready`` and ``fb_ready`` never depend on the valid input in the same
cycle. In functional operation ``scan_en`` and ``scan_mode`` are 0, and
``scan_out`` carries the last flip-flop of each chain, which can be unknown
after reset. ``scan_out`` is defined only while shifting.

Time base
---------

The front end counts antenna words in a 16-bit chip count ``T``. One word
arrives per chip period, so ``T`` advances once per chip. ``T`` is the count of the
next word to be written. The first marker word that is not dropped (Resets)
is written at count 0, so ``T`` is 1 after it, and ``T`` then increments on every accepted antenna word and wraps at 65,536. Later
frame markers do not change ``T``. Each marker word records its own count as
the frame start ``F``. The demodulator and the front end must use this same
count: the front end by sending a marker on the first word of every frame,
the demodulator by deriving its deadlines from it.

``ant_valid`` is high at most once in any 12 consecutive ``clk`` cycles. In
operation it is high once a chip period, every 26 cycles at 99.84 MHz and
every 27 at 103.68 MHz, and the engine holds no count of cycles per chip.

Words with ``ant_valid`` before that marker are dropped.

Residual address map
--------------------

The word at count ``c`` holds chip pair ``p = c >> 1`` of antenna ``a = c[0]``,
so the two words of one chip pair arrive in consecutive chip periods,
antenna 0 first. Only the low 13 bits of ``c`` address the residual, which is
circular over 8,192 words (4,096 chip pairs, 8,192 chips, for two antennas).

=============  ============================================
Field          Value
=============  ============================================
bank           ``p[2:0]`` (``c[3:1]``)
row            ``{p[11:3], a}`` (``{c[12:4], c[0]}``)
=============  ============================================

A word holds four samples, two chips at two samples a chip. Sample ``k``
(``k`` = 0 to 3) of the word for chip pair ``p`` is sample ``4p + k`` of the
antenna's stream, and sample ``2j`` is the on-time sample of chip ``j``.

==========================  ====================
Bits of a word              Field
==========================  ====================
``[16k+15 : 16k+8]``        I of sample ``k``
``[16k+7 : 16k]``           Q of sample ``k``
==========================  ====================

Finger read port
----------------

``fb_addr[11:0]`` is the chip pair ``p`` and ``fb_addr[12]`` the antenna.
The read data appears at ``fb_rdata`` with ``fb_rvalid`` exactly five cycles
after the cycle in which the request was accepted, whatever else the engine is
doing. ``fb_rvalid`` is low in every other cycle. A request may be accepted in
every cycle.

The data is the latest value of the word: it includes every write that has
reached a bank write register by the cycle after acceptance, and a pass's
update of a word is either wholly in it or wholly absent. Once a read has
returned a word after a pass's update, no later read returns it without that
update. A word written by the front end is returned by every read accepted 16
or more cycles after its antenna word.

``fb_ready`` is low from the assertion of ``rst_n`` until the engine is
aligned again (see Resets). After alignment it is low for single cycles only,
in the cycle after another access (an antenna word, a pass write or a
read-ahead) has waited 8 cycles for its bank, so that finger reads can never
starve the front end or a pass. It is never low in two consecutive
cycles after alignment.

Job port
--------

The demodulator sends messages of one or more 64-bit words. The type is in
``[63:60]`` of the first word. Messages take effect in the order in which
they arrive.

Job message (type 1, nine words)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

======  ==============  ==========================================================
Word    Bits            Field
======  ==============  ==========================================================
0       ``[63:60]``     type, 1
0       ``[59:52]``     user
0       ``[51:48]``     slot index within the user's frame, 0 to 14
0       ``[47:32]``     deadline ``D``, a chip count
0       ``[31:30]``     number of fingers minus 1
0       ``[29:27]``     DPDCH spreading factor code ``q``, SF = 8 << q (0 to 5)
0       ``[26:0]``      unused
1       ``[8f+7:8f]``   delay of finger ``f`` in samples, unsigned (f = 0 to 3)
1       ``[63:32]``     unused
2       ``[31:0]``      weights of antenna 0
2       ``[63:32]``     weights of antenna 1
3 to 7  ``[63:0]``      DPDCH decisions, bit ``b`` of word ``3+k`` is decision ``64k+b``
8       ``[9:0]``       DPCCH decisions 0 to 9
8       ``[63:10]``     unused
======  ==============  ==========================================================

The weights of one antenna are four signed 8-bit values.

=============  ============================
Bits           Weight
=============  ============================
``[31:24]``    DPDCH, real part
``[23:16]``    DPDCH, imaginary part
``[15:8]``     DPCCH, real part
``[7:0]``      DPCCH, imaginary part
=============  ============================

A decision bit of 0 is the symbol +1 and a bit of 1 is -1. A slot carries
``2560 / SF`` DPDCH decisions, and the bits above them are ignored.

User setup message (type 2, one word)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=============  ===============================================================
Bits           Field
=============  ===============================================================
``[63:60]``    type, 2
``[59:52]``    user
``[51:28]``    long scrambling code number ``n``, 24 bits
``[27:12]``    slot timing, the chip offset of the user's frame after the
               cell's frame start, 0 to 38,399
``[11:0]``     unused
=============  ===============================================================

The user table keeps the code number and the slot timing of each of the 256
users. A job takes the code number and the slot timing of its user when its
header word is accepted, and keeps them for all of its passes. A later user
setup message changes only jobs that arrive after it.

A word of any other type is consumed as a one-word message and reported as
rejected.

Job acceptance
~~~~~~~~~~~~~~

``job_ready`` is low while the job table has no free entry, and for the
cycle after each accepted word 2 to 8 of a job, while the second half of the
word is written. It is also low during reset and until alignment, and while
two rejected messages wait to enter the status queue. A job takes the lowest
table entry that is free when its header word is accepted. A job is
rejected, and takes no table entry, when its user has had no setup
message since the last reset, or when its SF code is 6 or 7. All nine words
of a rejected job are still consumed.

Slot position
~~~~~~~~~~~~~

The engine places the job's slot in the chip count from the deadline, the
slot index ``s``, the slot timing ``t`` and the latest frame start ``F``. All
sums are exact integers, and ``mod`` gives a value from 0 up.

::

    Q  = (t + 2560 s) mod 38400          position of the slot start in a frame
    PD = ((D - F) mod 65536) mod 38400   position of the deadline in a frame
    e  = ((PD - Q - 2560) mod 38400) + 2560
    S  = (D - e) mod 65536               chip count of the slot's first chip

``S`` is the start of the latest occurrence of slot ``s`` that ends at or
before the deadline. The slot covers chips ``S`` to ``S + 2559``, which are
chips ``2560 s`` to ``2560 s + 2559`` of the user's frame.

Regenerated signal
------------------

A job runs one pass for each finger and antenna, ``2 x fingers`` passes in
all. Pass ``k`` (``k`` = 0 up) is for finger ``k >> 1`` and antenna ``k[0]``.
The passes of a job run in the order of ``k``, so a job reported as expired
after ``n`` passes ran passes 0 to ``n - 1``.

Chip ``j`` (0 to 2559) of the slot, with ``i = 2560 s + j``, is

::

    a     = d(j / SF) * (j[1] ? -1 : +1)        DPDCH symbol times OVSF code C_ch,SF,SF/4
    b     = c(j / 256)                          DPCCH symbol (code C_ch,256,0)
    u_re  = a * wd_re - b * wc_im
    u_im  = a * wd_im + b * wc_re
    s1    = c1(i)
    s2    = c1(i) * (i[0] ? -1 : +1) * c2(2 * (i / 2))
    r_re  = s1 * u_re - s2 * u_im
    r_im  = s2 * u_re + s1 * u_im

where ``d`` and ``c`` are the DPDCH and DPCCH symbols, ``wd`` and ``wc`` the
antenna's DPDCH and DPCCH weights, and ``/`` is integer division. ``c1`` and
``c2`` are the user's long scrambling code as 3GPP TS 25.213 (Spreading and
modulation (FDD)), section 4.3.2.2, defines it for code number ``n``:
``c1(i) = Z_n(i)`` and ``c2(i) = Z_n((i + 16777232) mod (2^25 - 1))``, with
``Z`` = +1 for a 0 bit of ``z_n`` and -1 for a 1 bit. The code restarts at
chip 0 of every frame of the user.

Pulse shaping
~~~~~~~~~~~~~

The shaper has two phases of ``PULSE_TAPS`` taps (written ``P``, 4 in this
design) with signed 8-bit coefficients ``h[phase][t]`` from the configuration
ring. Let ``H = P / 2`` (integer division). For a finger delay of ``tau``
samples, regenerated sample ``x`` at relative index ``n`` is

::

    x[2m + ph] = sum over t = 0 .. P-1 of  h[ph][t] * r(m + H - t)

with ``r(j) = 0`` outside 0 to 2559, computed for I and Q alike. Relative
sample ``n`` is absolute sample ``2S + tau + n`` of the antenna's stream. The
pass covers ``n`` from ``-2H`` to ``2(2559 + P - 1 - H) + 1``, and each
regenerated sample is scaled to

::

    y = sat8((x + 2^(6+g)) >>> (7 + g))

where ``g`` is the gain shift from the ring and ``sat8`` limits to -128 and
127. Samples of the first and last words that lie outside the covered range
get ``y = 0``.

Subtraction
~~~~~~~~~~~

For every covered sample, the pass replaces the residual sample by
``sat8(residual - y)``, for I and Q separately. Passes that cover one sample
may run in either order, so results that depend on the order exist only where
a subtraction saturates.

Windows and deadlines
---------------------

All counts below are 16-bit, and "before" compares the difference as a signed
16-bit number. With ``tau_min`` and ``tau_max`` the least and the greatest
delay among the job's fingers, the job window is

::

    m0 = 2S + tau_min - 2H                 first sample (17-bit)
    m1 = 2S + tau_max + 2(2559 + P - 1 - H) + 1
    WS = 2 (m0 >> 2)                       count of its first word (antenna 0)
    WE = 2 (m1 >> 2) + 1                   count of its last word (antenna 1)

A deadline must lead ``T`` by at most 5,632 chips (8,192 - 2,560) when the
header word is accepted. Differences are read as signed 16-bit numbers, so a
deadline 32,768 or more chips ahead reads as past. A job must not arrive
32,765 or more chips after its deadline, because its deadline can then read
as ahead.

The overwrite margin ``M`` is 64 chips. At the boundary before each pass, a
pending job is

- eligible when ``D - T > 0``, ``T - WE > 0`` (the window is written) and
  ``WS + 8192 - M - T > 0`` (the window stays clear of the front end for the
  pass), and, within the first 8,192 chips after alignment, ``WS`` is not
  below 0 (``WS <= T`` as unsigned counts);
- expired when ``D - T <= 0`` or ``WS + 8192 - M - T <= 0``;
- waiting otherwise. A waiting job is not expired; it becomes eligible once
  its window is written.

The next pass belongs to the eligible job with the smallest ``D - T``, the
lowest table entry among equals. The choice is made from a scan of the table
that ends at most 36 cycles before the boundary, so a job that became eligible
after the scan can be passed over once. The chosen job is checked against
``T`` again in the cycle before the boundary, where the engine's ``T``
counts the antenna words presented at least two cycles before. A pass that
has started always completes. A job that expires keeps the passes that it ran, and is reported
without waiting for a boundary (Status port, Report of an expired job).

The engine enable bit of the ring stops passes from starting. Jobs are still
accepted, and still expire.

Status port
-----------

Each job that took a table entry, and each rejected message, gives one
status word. A job's status is sent after every word of its last pass has
reached a bank write register, so a finger read accepted after the status
transfer sees the whole job. The status queue holds 8 words. While it is
full, a finished or expired job keeps its table entry until its word can be
queued. An expired job stays expired while it waits, however far ``T`` runs
meanwhile, and no pass of it starts again. A job whose every pass has started
is reported as done, even when it expired. The order of status words between
jobs is free. Jobs with the same user and slot may be outstanding together;
each is run and reported, and their status words are equal.

=============  ===============================================================
Bits           Field
=============  ===============================================================
``[15:12]``    result (below)
``[11:4]``     user (``[59:52]`` of the first word of a rejected message)
``[3:0]``      slot (``[51:48]`` of the first word of a rejected message)
=============  ===============================================================

The results of a rejection depend on the revision. The base revision
(99.84 MHz) and the final revision of release 1.0 report 9 for every
rejection. From release 1.1 the final revision (103.68 MHz) reports the
cause, and so does the speed grade of release 1.2 (122.88 MHz), which has the
final revision's function.

======  =====================================  =======================================
Result  Base revision, and final revision      Final revision from release 1.1, and
        of release 1.0                         the speed grade
======  =====================================  =======================================
0 to 7  expired after that many passes         expired after that many passes
8       done                                   done
9       rejected, any cause                    job (type 1) with SF code 0 to 5 whose
                                               user has had no setup message since the
                                               last reset
10      not sent                               job with SF code 6 or 7, whether its
                                               user is set up or not
11      not sent                               message of a type other than 1 or 2
12-15   not sent                               not sent
======  =====================================  =======================================

A job whose SF code is 6 or 7 reports 10 even when its user has no setup
either, so a demodulator that corrects the SF code can still receive 9 for
the same user afterwards. The code of a word is fixed when the word is
queued and does not change while it waits.

Report of an expired job
~~~~~~~~~~~~~~~~~~~~~~~~

The engine scans its job table one entry a cycle, in rounds of 32 cycles, and
judges every entry of a round against the value of ``T`` taken in the
round's first cycle. The phase of the rounds is set by the release of
``rst_n`` and is not seen at the ports. The engine hands at most one status
word to the queue in two cycles, so a round passes over an entry whose word
would follow the one just handed over, and that entry is reported one round
later.

The bound counts from the expiry cycle ``E`` of the job. For a job in the
table, ``E`` is the cycle in which ``ant_valid`` presents the antenna word
after which the job is expired. For a job that is already expired when the
last word of its message is accepted, by less than 32,765 chips, ``E`` is
the cycle of that word. A deadline further behind ``T`` can read as ahead
again (Windows and deadlines).

The engine's own ``T`` takes a word into account two cycles after
``ant_valid`` presents it, so a pass of the job can still start in ``E + 1``
or ``E + 2``. A job whose pass is running in ``E + 2``, including one that
starts in ``E``, ``E + 1`` or ``E + 2``, is reported after that pass, as a
finished job is, and can then be reported as done. The end of a pass is not
seen at the ports and its length depends on the finger reads, so no bound
from ``E`` is given for such a job.

For every other expired job, with ``stat_ready`` high from ``E`` on and no
other status word sent in the meantime, the status word is transferred at the
latest in the cycle below. A group is the set of jobs with the same ``E``.

==========================  ================
Jobs in the group           Latest transfer
==========================  ================
1                           ``E + 68``
2 to 32                     ``E + 100``
==========================  ================

Back-pressure extends the bound. If ``stat_ready`` is low in some cycle from
``E`` on, and ``X`` is the last such cycle before the transfer, the transfer
comes at the latest in the later of the cycle above and ``X + 37`` for a job
alone, or ``X + 69`` for a job of a group of two or more. Each status word of
another job outside the group, or of a rejected message, that is transferred
after ``E`` and before the job's word can add 32 cycles to that bound. These
terms are safe rather than exact, because the ports do not show when a word
entered the queue, so every word transferred in the meantime is counted.

The figures are ``clk`` cycles and hold for every revision and for the speed
grade, which share the scheduler. The table entry of a job is free from the
cycle after its word enters the queue, which is before the word can be
transferred. ``rst_n`` clears the table and the queue, so no word is sent for
a job accepted before it, and every entry is free after it.

Configuration ring
------------------

The ring is a shift register ``R`` of ``16P + 3`` bits (67 at ``P`` = 4) and
an update register ``U`` of the same width, both on ``ring_clk``. On a rising
edge with ``ring_shift`` high, ``R`` shifts one place towards bit 0 and takes
``ring_si`` into its top bit. ``ring_so`` is ``R[0]`` from a register. On a
rising edge with ``ring_update`` high and ``ring_shift`` low, ``U`` takes
``R``. ``ring_shift`` and ``ring_update`` are ignored during ``ring_rst_n``
and at the first two ``ring_clk`` edges after its release (three if it rises
just before an edge).

=====================  ======================  ===========================
Bits of ``U``          Field                   Default
=====================  ======================  ===========================
``[8t+7 : 8t]``        ``h[0][t]``             0, 0, 127, 0
``[8P+8t+7 : 8P+8t]``  ``h[1][t]``             -24, 80, 80, -24
``[16P+1 : 16P]``      gain shift ``g``        1
``[16P+2]``            engine enable           1
=====================  ======================  ===========================

The defaults are raised-cosine values with roll-off 0.22, scaled by 127 and
rounded, at offsets of ``2t + ph - 2H`` samples from the chip's on-time
sample. For other tap counts they are:

=====  ==========================  ==============================
``P``  ``h[0][0 .. P-1]``          ``h[1][0 .. P-1]``
=====  ==========================  ==============================
4      0, 0, 127, 0                -24, 80, 80, -24
5      0, 0, 127, 0, 0             -24, 80, 80, -24, 12
6      0, 0, 0, 127, 0, 0          12, -24, 80, 80, -24, 12
=====  ==========================  ==============================

The ``clk`` domain keeps its own copy of ``U``. Each update is carried across
into that copy within 8 ``ring_clk`` plus 8 ``clk`` periods (400.13 ns at
99.84 MHz), counted from the update
or from the release of ``ring_rst_n``, and the copy is taken into the
shaper only at the start of a pass, so a pass never mixes two settings.

Deep-residual derivative
------------------------

The deep-residual derivative (release 1.6) has the function of the low-power
stepping, and so of the final revision from release 1.1, with a residual of
16,384 words in eight banks of 2,048 words. Everything in this document holds
for it, except the rules below, which depend on the residual's depth ``N``.

====================================  ==========================  ==========================
Rule                                  Every other revision        Deep-residual derivative
====================================  ==========================  ==========================
``fb_addr``                           13 bits                     14 bits
words of the residual ``N``           8,192 (4,096 chip pairs)    16,384 (8,192 chip pairs)
bits of ``c`` that address it         ``c[12:0]``                 ``c[13:0]``
row                                   ``{p[11:3], a}``, that is   ``{p[12:3], a}``, that is
                                      ``{c[12:4], c[0]}``, 1,024  ``{c[13:4], c[0]}``, 2,048
                                      rows                        rows
finger address                        ``fb_addr[11:0]`` is ``p``  ``fb_addr[12:0]`` is ``p``
                                      and ``fb_addr[12]`` the     and ``fb_addr[13]`` the
                                      antenna                     antenna
deadline lead at acceptance           at most 5,632 chips         at most 13,824 chips
                                      (``N`` - 2,560)             (``N`` - 2,560)
eligible and expired                  ``WS + 8192 - M - T``       ``WS + 16384 - M - T``
chips after alignment in which        8,192                       16,384
``WS`` must not be below 0
====================================  ==========================  ==========================

The bank is still ``p[2:0]``, so consecutive chip pairs of one antenna rotate
through all eight banks, and every value of ``fb_addr`` names a word. The
following do not depend on ``N`` and are the same in the derivative: the
16-bit counts and their signed comparison, the job window ``WS`` to ``WE``,
the overwrite margin ``M`` of 64 chips, the read latency of exactly five
cycles and the rules of ``fb_ready``, the 16 cycles after which a front-end
word is returned, the bounds of Report of an expired job (``E + 68`` and
``E + 100``, with their back-pressure terms), the 32,765 chips by which an
expired message may be behind, and the resets with their minimum lengths.

With ``N`` = 16,384 the differences that the scheduler forms for a job that
has not expired stay within about 16,384 + 13,824 = 30,208 chips of zero,
under the 32,767 that a signed 16-bit difference holds, so the 16-bit counts
still give every comparison exactly. A job found expired is marked so in its
table entry and is not judged again, so its differences may run further while
it waits for the status queue.

Resets
------

Both resets assert asynchronously and release through a synchroniser of
their own domain. Either may be asserted alone, or both together in any order.

``rst_n`` clears the ``clk`` domain: the job table, the status queue, the
pipeline, the alignment of the time base and the finger port. It invalidates
every entry of the user table, so that each user must be set up again before
its next job. It does not clear the residual. After release, the ``clk``
copy of the configuration is loaded again from ``U`` through the crossing, and
no pass starts until it has been, so ``ring_clk`` must run for passes to
start after ``rst_n``. It must be low for at least 4 ``clk`` cycles.

``ring_rst_n`` returns ``R`` and ``U`` to their defaults, and the defaults
are then carried into the ``clk`` copy as by an update. It must be low for at
least 4 ``ring_clk`` cycles.

No port accepts a transfer while the logic behind it is in reset:

- ``job_ready`` and ``fb_ready`` are low from the assertion of ``rst_n``
  until the user table has been invalidated and the first ``ant_frame`` word
  after release has been accepted. ``job_ready`` may be high in the cycle
  after that word and ``fb_ready`` one cycle later, and a request is accepted
  in the first cycle in which its ready is high;
- ``stat_valid`` and ``fb_rvalid`` are low during ``rst_n``;
- antenna words are dropped during ``rst_n``, at the first two rising edges
  of ``clk`` after its release (three if it rises just before an edge), and
  until the first marker, a marker included;
- the ring ignores ``ring_shift`` and ``ring_update`` during ``ring_rst_n``
  and at the first two ``ring_clk`` edges after its release (three if it
  rises just before an edge).

A finger read accepted before ``rst_n`` asserts may be lost. A job message
whose words are interrupted by ``rst_n`` is lost, and the next word after
alignment starts a new message.
