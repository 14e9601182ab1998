Residual controller
===================

The residual is held in eight single-port banks of 1,024 words, or of 2,048
words in the deep-residual derivative. The bank of a word is its chip pair's
low three bits, so consecutive words of one antenna
rotate through all eight banks, and the two words that a pass updates in one
cycle always lie one in an even bank and one in an odd bank. The even banks
(0, 2, 4, 6) are served from the north half of the band and the odd banks
from the south half. Each half has one read-modify-write lane: a bank
multiplexer over its four read-ahead registers, four subtract lanes of I and Q
and the write data to its four write registers.

Four requesters share each bank: the finger port, the read-ahead of the
running pass, the bank's write register and the front end. A bank performs at
most one macro access a cycle. The finger read always wins its bank, so its
latency is fixed, and every other access that has waited too long takes a
cycle in which ``fb_ready`` was held low.

Bank slot
---------

Each bank has a slot of registers next to its pin edge. The two capture
registers take the macro output directly, with no logic before them, and are
clocked through clock gates.

=====================  ======  ==========================================================
Register               Bits    Content
=====================  ======  ==========================================================
read-ahead register    64      word read ahead for the pass, held until the lane pops it
read-ahead state       2       idle, waiting for the bank, reading, or full
read-ahead row         10      row of the word read ahead, 11 bits in the deep-residual
                               derivative
finger capture         64      macro output of a finger read, one cycle after the access
write register         64      updated word of the pass, until it is written
write row              10      row of the write register, 11 bits in the deep-residual
                               derivative
front-end flag         1       an antenna word for this bank waits in the front end
wait counters          3 x 4   cycles that the read-ahead, the write register and the
                               antenna word have waited for the bank
=====================  ======  ==========================================================

Finger read
-----------

A request is accepted on a rising edge with ``fb_req`` and ``fb_ready``
high. The address gives the chip pair ``p = fb_addr[11:0]`` and the antenna
``a = fb_addr[12]``, so the bank is ``p[2:0]`` and the row ``{p[11:3], a}``.
In the deep-residual derivative ``fb_addr`` has 14 bits, with
``p = fb_addr[12:0]``, ``a = fb_addr[13]`` and the row ``{p[12:3], a}``.

=====  ==========================================================================
Cycle  Action
=====  ==========================================================================
0      request at the port, registered at the east end of the band
1      bank taken; the row is compared with the bank's write register and the
       macro inputs are driven; on a match the access is a write-through
2      macro read, into the bank's finger capture register
3      the capture register of the half's four banks, selected by bank, into a
       register at the east end of that half
4      half select, into the east output register
5      ``fb_rdata`` and ``fb_rvalid`` at the port
=====  ==========================================================================

The latency is five cycles in every case because nothing else can take a
bank that a finger read wants. ``fb_rvalid`` is high only in cycle 5 of an
accepted request. Two reads of one bank in consecutive cycles are allowed.
The capture register then passes the first word east on the same edge on
which it takes the second.

The bypass is the write-through of the macro. When the row of a read (finger
or read-ahead) equals the row of a full write register in the cycle in which
the read takes the bank, the bank writes the register and reads the same row
in one access (``A_WEN`` and ``A_REN`` both high), the macro returns the
written word and the write register is empty from the next cycle. A read
therefore contains every write that is in a write register in its cycle 1,
which is every write that reached a write register by the end of the cycle of
acceptance. Because the update leaves the register in that access, a later
read finds it in the bank, and a word never goes back to its value before the
update.

Pass
----

A pass is announced by a header with its antenna, its first chip pair
``p0`` (``hdr_first_pair``) and its number of words (``hdr_words``). Its
words are pairs ``p0``, ``p0 + 1`` and so on, of one antenna. The
regeneration FIFO delivers them in that order, two in each entry
(``fifo_count`` is 1 only for the last entry of a pass with an odd number of
words). The pop only needs the words of an entry to be consecutive and in
pass order. A second header may arrive while a pass runs. It waits in a header
register and starts when the running pass ends. A third header before that
is a protocol error of the regeneration side.

Read-ahead
~~~~~~~~~~

The read-ahead reads the words of the pass ahead of the FIFO. It keeps a
pointer to the next word to read and, in every cycle, issues requests for up
to four consecutive words from the pointer, stopping at the first word whose
bank still has a word outstanding and at the end of the pass. Each bank thus
holds at most one word of the pass, so at most eight words are read ahead.
A bank's read-ahead register becomes free in the cycle in which its word is
popped, and a request for the next word of that bank can be issued in the
same cycle.

=================  ==============================================================
Cycle              Read-ahead of one word
=================  ==============================================================
i                  request issued, registered in the bank slot at the end
i + 1 or later     bank taken (cycle g), row compared with the write register
g + 1              macro read, into the read-ahead register
g + 2 or later     word ready for the pop
=================  ==============================================================

Pop and update
~~~~~~~~~~~~~~

The lane pops an entry when both of its words are in their read-ahead
registers and both banks' write registers are empty. ``fifo_pop`` is formed
in the cycle from the FIFO's registered head and the banks' registered state
only, so no request of the same cycle takes part in it. The regeneration
sees only the FIFO's registered almost-full flag.

=====  ======================================================================
Cycle  Update of the two words of an entry
=====  ======================================================================
k      pop; each half selects its word's read-ahead register into its
       operand register, together with the regenerated word and the row
k + 1  eight saturating subtractions per half, ``sat8(residual - y)`` for each
       I and Q, into the write register of the word's bank at the end
k + 2  the word is in its write register
=====  ======================================================================

A bank's next word is popped only after its write register has been written
into the macro, so a pass write never meets a full write register. The write
of a word therefore has from cycle ``k + 2`` until the pop of the next word
of its bank, about four cycles later at full rate, to leave the register.

A pass ends with the pop of its last entry. ``pass_done`` with
``pass_done_entry`` is high for one cycle in cycle ``k + 2`` of that pop,
when every word of the pass is in a write register or in its bank. The next
pass takes its header in that cycle and issues its first read-ahead request
in cycle ``k + 3``. Its reads then find the previous pass's words in the
write registers or in the banks.

Bank priority
-------------

In each cycle a bank grants one access in this order:

1. the finger read in its cycle 1;
2. an access whose wait counter has reached N: the antenna word first, then
   the write register, then the read-ahead;
3. the write register, when the bank's read-ahead register already holds the
   next word of the pass (a forced write, which holds back a pop);
4. the read-ahead read;
5. the antenna word;
6. the write register otherwise (a remaining write).

A read that finds its row in the write register is served as a write-through
and so also empties the register. The front end and the write register never
hold the same word, because a pass window is always at least the overwrite
margin away from the words that the front end writes.

``fb_ready``
------------

Every access other than a finger read has a wait counter that counts the
cycles in which it waited and was not granted, and is cleared when it is
granted. The wait limit N is 8 cycles. When any counter is at N in a cycle in
which ``fb_ready`` is high, ``fb_ready`` is low in the next cycle. No request
is accepted in that cycle, so in the cycle after it no finger read takes any
bank, and each bank serves its most urgent waiting access by the order above.
``fb_ready`` is high in the cycle after a low cycle in every case, so after
alignment it is never low in two consecutive cycles. While several accesses
of one bank are waiting, ``fb_ready`` can be low in every other cycle.

==========================================================  ==============
Bound (N = 8)                                               Cycles
==========================================================  ==============
wait of any access before it is granted                     at most 14
antenna word, port cycle to its write into the bank         at most 13
least spacing of antenna words without a lost word          11
==========================================================  ==============

An antenna word at the port in cycle ``t`` is in its bank by the end of cycle
``t + 13``, so every finger read accepted from cycle ``t + 13`` on returns
it. The port gives one word per chip period (26 or 27 cycles), well above
the least spacing.

Front end and time base
-----------------------

The antenna port is registered at the south edge, and the word is handed to
the bank slots from a second register, where it stays until the next word.
The first word with ``ant_frame`` after reset aligns the engine. That word is written at count 0,
and the chip count ``T`` then advances by one on every accepted word and
wraps at 65,536. Later markers leave ``T`` alone, and each marker records its
count as the frame start ``F``. Words before the first marker are dropped.
``filled`` is set once ``T`` has reached 8,192 after alignment and stays set
until reset. The word at count ``c`` is written into bank ``c[3:1]``, row
``{c[12:4], c[0]}``. In the deep-residual derivative ``filled`` is set at
16,384 and the row is ``{c[13:4], c[0]}``.

===============  =====================================================================
Signal           Value
===============  =====================================================================
``aligned``      high from the second cycle after the first marker word at the port
``chip_count``   ``T``, the count of the next word to be written
``frame_start``  ``F``, the count of the latest marker word
``filled``       set in the cycle after ``T`` reaches 8,192 after alignment (16,384 in
                 the deep-residual derivative)
===============  =====================================================================

``fb_ready`` rises in the cycle after the controller's ``aligned`` input,
which the top also holds low until the user table has been invalidated
(Interface, Resets). With the table ready, that is three cycles after the
marker word was at the port. ``rst_n`` clears the controller's registers,
including waiting writes and read-ahead words, but not the banks.

Write ordering
--------------

The writes of one word reach its bank in the order in which they reached the
controller:

- a pass writes a word once, and only after reading its latest value;
- the next pass reads a shared word only after the previous pass's update is
  in a write register, and a read that meets the update writes it through;
- a bank's write register is emptied before the next pass write for that
  bank arrives;
- front-end writes and pass words never share a word.

Model checks
------------

Both models are run by ``make model`` (Rumur 2025.02.02, four threads; the
whole target took 4 minutes 32 seconds). Each is also run with one design rule
switched off at a time, and each such run must fail.

=====================  =================  ==========  =======================================
Model                  States             Time        Result
=====================  =================  ==========  =======================================
bank request messages  95,480             under 1 s   no error
read-modify-write      9,888,111          170 s       no error (N = 8, words 11 cycles apart)
pipeline
=====================  =================  ==========  =======================================

The pipeline model holds each of its bounds at the greatest value that
occurs: 14 cycles of wait for any access, 13 cycles from the antenna port to
the bank, and 15 cycles that a FIFO entry waits for its pop. A bound one
lower fails in each case.

==========================================  ==================================================
Rule switched off                           Result
==========================================  ==================================================
reads compare the write register            a finger read returns the word without the
                                            update in the write register (both models)
pop waits for an empty write register       a pass write meets a full write register
                                            (both models)
next pass starts after the writes landed    the second pass updates a shared word from
                                            its value before the first pass (both models)
``fb_ready`` held low for waiting access    an antenna word is not in its bank within
                                            13 cycles (pipeline model); a run with N = 2
                                            and larger bounds lost the word
==========================================  ==================================================

These points were decided while the models were written and run:

- A pass write cannot push the previous write out of its register in the
  cycle in which it lands, because a finger read can take the bank in that
  very cycle. The pop therefore waits for an empty write register, and a
  write that holds back a ready pop ranks above the read-ahead.
- The bypass uses the macro's write-through. A data bypass that kept the
  matching word for a later select would need a second 64-bit register in
  each bank for the finger path and one more for the read-ahead. The macro's
  output timing is the same arc for a write-through read.
- The bank request model carries the consume of a read-ahead word and the
  next request to the same bank in one ordered channel, because the RTL
  delivers both on the same edge. A model with the two in separate channels
  was not run.
- A next pass may issue its first request two cycles earlier than the
  design does (in cycle ``k + 1``) without error, because a read compares
  the write register only when it takes the bank, at least one cycle after
  the request. Issuing in the cycle of the last pop loses an update. The
  design issues in cycle ``k + 3`` and so keeps two cycles of margin.
- Remaining writes count towards the wait limit. Without that, a write could
  stay in its register while finger reads hold its bank, and meet a
  front-end write of the same word one residual period later. This point
  was reasoned and not run as a counterexample, because the models are far
  smaller than one residual period.
- The antenna word ranks first among waiting accesses, so its bound does not
  depend on the pass traffic of its bank. The read-ahead waits longest, up
  to 14 cycles, when an antenna word and a write of the same bank are
  waiting too.
- Every access has a counter of its own. One counter per bank was cleared
  by each grant of a pass access and let an antenna word wait without limit.
  This point was found while writing the pipeline model and was not run as
  a counterexample.

The least spacing of antenna words comes from runs of the pipeline model
with the spacing changed: 11 cycles pass and 10 cycles lose a word.

Cases for the testbench
-----------------------

Each case below comes from a counterexample of the models, and each is
stated at the ports. The residual is compared with the reference model after
every job and at every finger read.

Finger read of a word in a write register
  While a job runs, issue a finger read in every cycle that ``fb_ready``
  allows, stepping through the words of the pass window, so that reads meet
  words whose update is in a write register. Every read returns the word
  either before or after the pass. Once a read has returned the updated word,
  every later read of it returns the updated word, and every read accepted
  after the job's status transfer does.

Pop against a full write register
  While a job runs, hold ``fb_req`` high in every cycle with addresses of one
  bank. The job completes with its status, every word of its window carries
  exactly one update of each pass, and ``fb_ready`` falls for single cycles
  only.

Back-to-back passes over a shared window edge
  Queue two passes of one antenna whose windows share at least eight words,
  with the second header given while the first pass runs and the FIFO never
  empty. Every shared word ends as ``sat8(sat8(r - y1) - y2)``, and finger
  reads of the shared words during both passes return the value before,
  between or after the two updates, never an older one after a newer.

Antenna words against a finger read on every cycle
  Aim every finger read at the bank of the next antenna word, with
  ``fb_req`` high in every cycle, while antenna words arrive at one per chip
  period. No antenna word is lost, each is returned by a finger read
  accepted 13 or more cycles after its port cycle, and ``fb_ready`` is never
  low in two consecutive cycles.

Consecutive finger reads of one bank
  Issue finger reads of different rows of one bank in consecutive cycles.
  Each ``fb_rdata`` is the word of its own request, five cycles after it.
  This case comes from a fault of the first version of the pipeline model,
  in which the capture register lost the first of two such reads.

Read-ahead behind an antenna word and a write
  While a job runs, hold ``fb_req`` high in every cycle with addresses of the
  bank that the next antenna word goes to, so that an antenna word, a write
  and a read-ahead wait for one bank together. The job completes with its
  status, the antenna word is returned from 13 cycles after its port cycle,
  and ``fb_ready`` is low in at most every other cycle.
