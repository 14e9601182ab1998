Kamancheh-ICE design review
===========================

The plan was read against the requirements before design work started, once
for faults in ordinary operation, once at limits, errors and mode changes, and
once against the budgets, with concrete cases worked through it step by step
and its budgets recomputed from the kit's LEF and Liberty files. Only faults
shown with a failing case were kept. Rows R1 to R10 are from the review of the
first plan, and rows S1 to S5 from a second review of the plan after those
fixes, done the same way. The
plan and Interface carry every fix. The last column names the test or run that
covers each case, and the table after it gives the run names and where each
row stands.

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 30 27

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - Finger reads and the read-ahead used one capture register at each
       bank. A finger read of a bank with a waiting read-ahead word replaced
       that word about every other finger read, and the pass then wrote the
       finger's word, less the regenerated samples, to the read-ahead
       address. Reading the lost words again instead cost 720 to 970 cycles a
       pass.
     - A second 64-bit capture register at each bank's pins for finger reads
       (512 flip-flops in all).
     - Pipeline model. Bench run of finger reads aimed at banks holding
       read-ahead words, checked against the reference model. The sustained
       workload's pass figure.
   * - R2
     - high
     - The finger bypass compared the write register two or three cycles
       after the SRAM read, so a write of the same word that left the
       register in between was missed and the finger got the residual from
       before the subtraction. A read-ahead checked the same way lost the
       previous pass's update when two passes ran back to back over the
       words they share at the slot edge.
     - Every read compares the write register in the cycle in which it takes
       the bank and carries that data on a match.
     - Pipeline model, with two back-to-back passes over overlapping windows.
       Bench runs of a finger read of a word with a pending write and of
       adjacent-slot passes back to back.
   * - R3
     - high
     - A reset of the ``clk`` domain alone cleared the write pointer while
       the front end kept writing, so every later word went to the wrong
       address. The finger port could not refuse a request during reset, and
       its read data had no valid.
     - ``fb_ready`` and ``fb_rvalid``, a frame marker on ``ant_`` on which
       the time base aligns, and ``fb_ready`` and ``job_ready`` low until it
       has aligned.
     - Bench runs of each reset alone in mid-traffic, with finger reads and
       antenna words running, and of an access in the first cycle after each
       reset ends.
   * - R4
     - high
     - No pass window was compared with the write pointer. An eight-pass job
       picked near its deadline ran its last pass 194 chips late, and either
       subtracted a user from samples 8,192 chips newer or overwrote a fresh
       antenna word with old residual.
     - Each pass is checked against the write pointer before it starts, with
       one pass time of margin, and the job is otherwise reported as expired.
       Deadlines compare in a 16-bit chip count.
     - Bench runs with late jobs, jobs posted before their window is
       written, and wrap-around of the residual and of the time base.
   * - R5
     - high
     - The user table held a running long-code state. At a frame boundary the
       code restarts from the code number, which was stored nowhere, and
       after a slot without a job the state was a slot behind, so the pass
       subtracted an uncorrelated signal.
     - The table holds the 24-bit code number and the 16-bit slot timing.
       The slot-start state is derived by fixed 2,560-chip jumps and a table
       of 15 ``y`` states.
     - Reference model checked against the uplink long scrambling code of
       3GPP TS 25.213 at slots 0 and 14 and after a skipped slot. Bench run
       across a frame boundary.
   * - R6
     - medium
     - The RTL assumed 26 clocks a chip. After the raise a chip lasts 27
       clocks and the RTL is frozen, so the residual would drift by about 98
       words a slot.
     - A valid strobe on ``ant_``. The write pointer and the time base
       advance on it, and no count of clocks a chip is in the RTL.
     - Sustained workload at 26 and at 27 clocks a chip, on the RTL and on
       both netlists.
   * - R7
     - medium
     - The two banks turned by 90 degrees had their Metal4 supply stripes
       parallel to every Metal5 strap, so no via could join them to the grid.
     - No bank is turned by 90 degrees. Banks 6 and 7 lie in the middle of
       the band, one facing each half.
     - Floorplan check in CI (macro orientation). Sign-off grid and macro
       checks.
   * - R8
     - medium
     - The plan took 0.85 ns as the SRAM input hold. The Liberty tables give
       1.03 to 1.22 ns for data and 0.85 to 1.0 ns for the address at the slow
       corner, so an early SRAM branch sized from 0.85 ns left about -0.2 ns
       on every data pin. The SRAMs' fast view exists only at -55 C.
     - Bit masks tied high, the early SRAM branch sized from the tables at
       both corners, and the fast corner pairing the SRAMs' -55 C view with
       the cells at -40 C.
     - Sign-off hold slack at the slow and fast corners after the clock
       tree. Run record of the branch sizing.
   * - R9
     - medium
     - The grid is frozen before the raise, and the static drop grows with
       the clock by 27/26. A base grid that signed off at 2.9% would read
       about 3.01% on the final revision.
     - The base revision is held to 3% x 26/27 = 2.888%.
     - The project's own check of the base drop at freeze. Sign-off IR check
       on both revisions.
   * - R10
     - low
     - The farthest bank pin is about 3.6 mm from the east edge, not 2.6 mm,
       so the finger read had one long unregistered crossing.
     - Two register stages across the band (cycles 3 and 4 of the finger
       read).
     - Sign-off setup slack on the finger read path at both clocks. Bench
       check of the five-cycle latency on every bank.
   * - S1
     - high
     - The write pointer was reset at each frame marker. A frame is 38,400
       chips, 4 x 8,192 + 5,632, so the circular order of the 8,192-chip
       residual broke at every frame, and a window across a frame boundary
       was read and written at the wrong addresses.
     - A 16-bit chip count, zeroed only at the first marker after reset,
       addresses the residual, and each marker records its count as the
       frame start (Interface, Time base).
     - Bench runs over several frames, with windows across frame boundaries
       and across the wrap of the count, checked against the reference
       model.
   * - S2
     - medium
     - A user setup message took effect on jobs already pending, so their
       remaining passes used the new code number and slot timing.
     - The intake copies the code number and the slot timing into the job's
       own decision-memory words when the header word is accepted.
     - Bench run with a user setup message for a user whose job is pending,
       checked against the reference model.
   * - S3
     - high
     - Finger reads aimed at one bank could hold it without limit. The pass
       stalled, and the front end's words for that bank were lost.
     - ``fb_ready`` is low for one cycle when another access has waited too
       long for a bank.
     - Bench run of finger reads in every cycle aimed at one bank during a
       pass and antenna traffic. Pipeline model (no lost antenna word, no
       deadlock).
   * - S4
     - medium
     - A job posted before all of its samples had arrived was dropped as
       expired, although it could have run a little later.
     - Such a job waits and is not eligible. It expires only at its deadline
       or at the overwrite limit.
     - Bench run of jobs posted before their window is written, with the
       status result checked.
   * - S5
     - medium
     - An asynchronous reset during a user-table access could corrupt the
       entry being written, while other entries seemed to survive the reset.
     - ``rst_n`` invalidates the whole user table.
     - Bench run of ``rst_n`` asserted during user setup messages and job
       intake, followed by jobs for users set up before the reset, which
       must be rejected.

Coverage by run
---------------

Bench runs are named by their plusargs (``tb/README.rst``). "Passes" means
that the run passed on the RTL in the bench check, and for sign-off items in
the first full pass to GDS and round 1 of the clock raise (Runs).

=====  ===================================================================  ==========================
Id     Runs                                                                 State
=====  ===================================================================  ==========================
R1     pipeline model; ``test=hazards``; ``test=workload`` (pass figure)      passes; 669 cycles a pass
R2     pipeline model; ``test=hazards`` (edge rounds)                         passes
R3     ``test=powerup`` (random start, then each reset alone and together)   passes
R4     ``test=deadlines``; ``test=timebase``                                  passes
R5     ``test=code`` with the code table in ``tests/cases``                   passes
R6     ``test=workload`` at 26 and at 27 clocks a chip, RTL and netlists      passes; 669 and 668 cycles
R7     floorplan check (orientation); sign-off grid and macros                passes
R8     sign-off hold at slow and fast after the clock tree                    passes; +0.255 and +0.064 ns
R9     goal on the base drop (2.888%); sign-off IR                            passes; 0.089%, 0.094% raised
R10    ``test=fingers`` (latency from every bank); sign-off setup             passes; +1.149, +1.120 raised
S1     ``test=timebase``                                                      passes
S2     ``test=code``                                                          passes
S3     ``test=fingers``; pipeline model                                       passes
S4     ``test=deadlines``                                                     passes
S5     ``test=powerup``; ``test=code``                                        passes
=====  ===================================================================  ==========================

Faults
------

Each high-severity row, and the medium rows S2, S4 and S5, has a fault in
the sign-off configuration of the base revision: a patch in ``tests/faults``
that undoes the row's fix in a copy of the RTL, which must fail the bench run
named below. The ``faults`` check runs them with every sign-off run. All
thirteen faults, with the three faulty inputs of the four-state and shift
checks, were caught in the run of the bench and faults checks before the
recording run (146 s). The R2 fault passed every run until the ``hazards``
run gained its edge rounds, in which a read-ahead meets a row that waits in
the write register.

=====  ======================================================  ==========================
Id     Patch: the fix undone                                   Must fail
=====  ======================================================  ==========================
R1     ``r1_shared_capture``: one capture register for         ``test=hazards``
       finger reads and the read-ahead
R2     ``r2_no_bypass_compare``: no write-register compare     ``test=hazards``
       when a read takes the bank
R3     ``r3_ready_before_alignment``: ``fb_ready`` and         ``test=powerup``
       ``job_ready`` high before the first marker
R4     ``r4_no_window_check``: no window check against the     ``test=deadlines``
       write pointer
R5     ``r5_fixed_code_jump``: the slot-start state not        ``test=code``
       advanced by the slot index
S1     ``s1_count_zeroed_at_marker``: the chip count zeroed    ``test=timebase``
       at every marker
S2     ``s2_setup_changes_pending_job``: a user setup          ``test=code``
       changes a pending job's code and timing
S3     ``s3_no_ready_release``: ``fb_ready`` never falls at    ``test=fingers``
       the wait limit
S4     ``s4_unwritten_window_expires``: a job with an          ``test=deadlines``
       unwritten window expires
S5     ``s5_user_table_kept``: the user table kept across      ``test=powerup``
       ``rst_n``
=====  ======================================================  ==========================

The patches are small edits and narrower than some failing cases: S2 reloads
only the most recent job of the user, R5 fixes the x jump and keeps the y
table, and R3 leaves the front end's own alignment in place.

Changes after the review
------------------------

Three changes to the residual controller were made while its RTL was written.
They were checked by the pipeline model (Residual controller, Model checks)
and not by a separate reading of the plan, so they stand here as open for
the next review.

.. list-table::
   :header-rows: 1
   :widths: 5 45 50

   * - Id
     - Change
     - Checked by
   * - C1
     - The bypass is the SRAM's write-through: a read that finds its row in
       the bank's write register writes and reads in one access, in place of
       a data bypass and the bypass select in cycle 4 of the finger read.
     - Pipeline model with the compare switched off (stale finger read);
       bench runs of finger reads of words with a pending write.
   * - C2
     - A pass pops a word only into an empty write register, so a forced
       write is the one that holds back a ready pop.
     - Pipeline model with the rule switched off (a pass write meets a full
       write register); the sustained workload's pass figure.
   * - C3
     - Antenna words must be at least 12 cycles apart. The pipeline model
       loses a word at a spacing of 10 with a wait limit of 8.
     - Pipeline model bound; Interface, Time base.

Review of the late change
-------------------------

The plan of the spare cells and of the change of status codes (Plan, Spare
cells, and Metal-only change of the status word) was read before the patch
and the scripts were written, with only the requirements, Interface and that
plan, and with the cases below worked through it. Rows L1 to L8 are the
faults shown, with what was done. Cases that were worked without a fault: a
job cut by ``rst_n`` part way through its nine words (the next word is a
header, and no stale cause reaches a queued word), a full status queue in
the RTL, the cause held across the words of a job, back-to-back rejections,
a user set up by the message just before its job's header (one port cannot
carry both in one cycle), one code for each cause, and the tie fanout of a
group.

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 30 27

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - L1
     - high
     - The plan did not say that the new bits keep their registers' load
       enables and the selection of the second waiting word. Wired straight
       to the new code, ``status_word`` would report a waiting type-5
       message as 10 or 9 when the queue pops, and a waiting job's code
       would follow the next header's SF code.
     - Each changed bit keeps its load enable and its selection of
       ``status_second`` (Plan, Metal-only change of the status word), and
       the script builds both from spares.
     - The equivalence check of the changed netlist with the patched RTL; sign-off's rtl
       and equiv checks; the patched bench's directed cases with the queue
       full and two rejections of different codes waiting.
   * - L2
     - high
     - The new code depends on the job port's type field, which arrives
       4.8 ns into a 9.645 ns period, through gates of several spare groups.
       An estimate of seven gate levels and 150 to 350 um of wire a hop gave
       2.4 to 4.7 ns, near the 4.2 ns that remain, and the new loads slow
       the paths that the type decode already serves.
     - ``other`` is taken from the existing decode, not from the port. The
       script spreads new loads over the copies of a signal and keeps them
       off the inner nodes of buffer trees, after a first database lost
       1.1 ns on existing paths (Runs, Spare cells and the status codes).
     - Sign-off timing of the changed revision at both corners: +1.390 ns
       setup at the slow corner and +0.276 ns hold at the fast corner on
       the changed registers.
   * - L3
     - medium
     - The frozen RTL holds bits 15 to 12 at 1001, so synthesis could have
       removed the registers of bits 13 and 12, and the script would find
       nothing to rewire.
     - None needed: synthesis keeps every register under its RTL name
       (tools, Synthesis). The script stops if a register or the expected
       cells of its input logic are missing.
     - The change stage itself; the equivalence check.
   * - L4
     - medium
     - The plan named "the type check of a header word", while the RTL
       qualifies it with the word's acceptance. Built without it, a header
       cycle with no valid word loads another code, and the register-matched
       proof fails.
     - ``other`` is the existing net that selects the rejected word's
       fields, which carries the acceptance.
     - The equivalence check with the patched RTL; a rejected job whose word 8 has 0 in
       its type bits, in the patched bench.
   * - L5
     - medium
     - Spares on round 1's database seemed to leave no room for rounds 2 and
       3 of the raise, and the plan did not say whether they count against
       its 4% of instances.
     - The raise ended in round 1 and its count (25 of 44,770) stands. The
       spares are not a timing round. A later round would start from the
       spare-cell database and may size or move spares like other cells.
     - Sign-off of the spare-cell revision (every check but the first
       record passed).
   * - L6
     - low
     - The plan rewired only a spare flip-flop's scan input to join it to a
       chain; with its scan enable and clock still tied it would break the
       chain.
     - The plan lists every pin that a change must connect (clock, reset,
       scan enable, scan input, and the successor's scan input) and the new
       chain length for the shift check.
     - The scan shift check of any change that uses a spare flip-flop; none
       does yet. The scan trace accepts a flop off the chains only while its
       clock is tied and its outputs are open.
   * - L7
     - medium
     - Interface gave 9 as the only rejection code, so a demodulator built
       to it could not read 10 or 11, and it did not say that a job with SF
       code 6 or 7 reports 10 also when its user has no setup.
     - Interface, Status port gives the codes by revision and that case.
       The integration notes say what chip verification must change.
     - Interface; Integration notes.
   * - L8
     - low
     - Proving the changed netlist only against a synthesis of the patched
       RTL leaves that synthesis unproved.
     - Sign-off's rtl check compares the changed netlist with the patched
       RTL itself, and the spare-cell netlist with the frozen RTL.
     - rtl and equiv checks of ``signoff/ice_meco1.toml`` and
       ``signoff/ice_spares.toml``.

Review of the status bound
--------------------------

The change of Interface that states the status bound of expired jobs
(Status port, Report of an expired job, and Plan, Status of expired jobs)
was read with only the requirements, Interface, the change itself and the
RTL of the scheduler, the status queue, the front end and the job intake,
and its cases were worked through the RTL, most of them in a small
simulation of those modules with a model of the pass engine. Rows X1 to X8
are the faults shown, with what was done. Cases worked without a fault: a
single job in every entry at random phases (the latest came at ``E + 68``,
in entry 31), groups of 2 to 32 in adjacent, random and paired entries (the
latest at ``E + 100``), the whole table at one word, the step table of the
plan, a full queue with back-pressure that comes and goes (``X + 69``
reached and never exceeded), random ``stat_ready`` with rejections, passes
and finished jobs mixed, the intake and the scheduler sharing the last free
queue word, a job finishing and another expiring in one round, a job posted
up to 50 chips past its deadline, a demodulator that posts a job in the
cycle after a status word reaches it with the table full (the entry was
always free), and the arithmetic of every figure.

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 30 27

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - X1
     - high
     - The engine's ``T`` takes an antenna word two cycles after the port,
       so a pass of a job can start in ``E + 1`` or ``E + 2``. The text left
       out only a job whose pass was running at ``E``, so the bound of 68
       covered this job, whose word came at ``E + 650`` after a 640-cycle
       pass, and as done when that pass was its last.
     - Interface leaves out a job whose pass is running in ``E + 2``,
       including one that starts in ``E`` to ``E + 2``, says that it can end
       as done, and says in Windows and deadlines that the engine's ``T``
       counts the words presented at least two cycles before. The plan
       derives it.
     - The bench judges only jobs that report 0 passes, so it never held
       such a job to the bound (tb/README.rst, Expiry bound).
   * - X2
     - medium
     - A job with a pass in flight at expiry has no bound at all, and the
       ports do not show which jobs those are. About a fifth of the expired
       jobs of random runs were such jobs.
     - No bound is given, because the end of a pass is not seen at the
       ports and no worst pass length is stated. Interface says so, and the
       integration notes tell the demodulator to allow one pass more. It
       stays listed as open.
     - Not covered: the bench cannot judge these jobs.
   * - X3
     - medium
     - The integration notes restated the figures and changed them: "at
       least 37 or 69 cycles" read as a minimum, and the pass exclusion, the
       group and the posted job were dropped.
     - The notes give no figure and refer to Interface, with what the
       demodulator does with the bound.
     - Integration notes, Status timing for the demodulator.
   * - X4
     - medium
     - ``rst_n`` during an expiry clears the table and the queue, so the
       word never comes, and a demodulator that counts entries from status
       words loses them.
     - Interface says that no word is sent for a job accepted before
       ``rst_n`` and every entry is free after it; the integration notes
       tell the demodulator to count every entry free.
     - The bench fails a job that is still unreported when ``rst_n``
       asserts only once its bound has passed (tb/README.rst, Expiry bound).
   * - X5
     - low
     - The back-pressure terms are safe but loose: a job alone never came
       later than the later of ``E + 68`` and ``X + 1`` without other words,
       and the 32 cycles a word also count words queued before ``E``.
     - None. A tighter rule counts words by their entry to the queue, which
       the ports do not show. Interface says that these terms are safe
       rather than exact.
     - ``deadlines`` run, case c (568 of 569 cycles at 26 clocks a chip).
   * - X6
     - low
     - A job posted with its deadline 32,766 or more chips in the past can
       read as ahead again after the next antenna word, wait, run and end as
       done some 400,000 cycles later.
     - Interface gives ``E`` of a posted job only for a deadline less than
       32,765 chips behind ``T``, and says that a larger lag can read as
       ahead.
     - Reasoning and the review's simulation; the bench posts no such job.
   * - X7
     - low
     - The new subsection stood before the status word's field table, so
       both tables fell under it.
     - The subsection follows the result table.
     - Interface.
   * - X8
     - low
     - The plan said that a round starts from the release of ``rst_n`` and
       that the last free queue word goes to the intake or the scheduler in
       turn. The phase comes from the reset synchroniser, and the turn
       alternates whether or not the intake has a word.
     - Both sentences were reworded; the figures stand.
     - Plan, Status of expired jobs.

Review of the low-power stepping
--------------------------------

The clock gates of the stepping (``eco/lowpower.patch``, Plan, Low-power
stepping) were read with the plan, Interface, the power breakdown and the
change, and their faults were hunted through the RTL cycle by cycle. The
review ran the locked bench's 12 runs on the patched RTL and the final
revision's RTL side by side, from X and from 0, comparing every output and
about 230 internal registers on every cycle: no mismatch in 24 runs, and
61,883 mismatches when one enable term was removed. It proved the closed
netlist equal to the final revision's RTL and to the patched RTL, and saw
the first proof fail on a patched RTL with one term dropped from the
decision-write enable. It timed the closed database at both corners in both
modes, and ran the four-state reset check on the patched RTL and the
netlist and the scan shift simulation on the netlist. Cases worked without
a fault: every gated block term by term against its enable (default
strobes, counters held at their limit, blocks split from their neighbours),
every macro pin (all come from registers that matched on every cycle),
asynchronous reset with the gate closed at its entry and the first cycle
after it, the 17 chains shifting through every gate (449, 448 and 206
flops), and the enables from ports (worst ``job_valid`` to the header gate,
+1.302 ns at the slow corner; ``stat_ready`` +2.039 ns, ``fb_req``
+3.122 ns; the longest internal enable, the lane's pop, +3.186 ns). Scan
capture, power-up with clocks and no reset, and setup at the fast corner in
``shift`` were not checked.

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 30 27

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - P1
     - medium
     - The flow proved the stepping's netlist equal to its own patched RTL
       only. A gate enable that misses a load condition is in the patched
       RTL too, so that proof cannot find it.
     - ``make lowpower-equiv`` also proves the netlist equal to the final
       revision's RTL, without the gates.
     - ``lowpower-equiv``; the review's run of the same proof on a
       patched RTL with one enable term dropped (not equal).
   * - P2
     - low
     - The bench does not see a gate enable that keeps a write strobe
       high: with ``decision_write_enable`` or ``user_write_enable``
       dropped from its gate's enable, all 12 runs pass, while the last
       decision word or user row is written again in every cycle.
     - None in the bench: the effect cannot reach the ports. The strobe,
       its address and its data load behind the same gate, so the repeated
       write holds the row's own value, and any new write needs an
       accepted word, which opens the gate. The one effect is a read of
       the decision memory's other port meeting the repeated write of the
       same word, which the kit's model answers with the stored word and
       the macro leaves undefined. The proof of P1 finds both faults.
     - P1's proof; side-by-side runs of both faults on copies of the RTL
       with a probe, ports equal in every cycle (``tb/README.rst``,
       Low-power stepping).
   * - P3
     - low
     - The four-state reset check in ``lowpower-signoff`` took its RTL
       from the frozen sources, so the patched RTL was never checked.
     - The check takes the patched sources; its own fault still runs on
       the frozen RTL, where the fault patch applies.
     - ``lowpower-signoff`` (``xcheck-rtl``, ``xcheck-netlist``).
   * - P4
     - low
     - 25 of the 38 gates hold ``~rst_n`` in their enable. Behind each,
       every flop either resets asynchronously or is loaded before it is
       used, so the term changes nothing, and an enable that changes with
       the asserting reset near a clock edge can give a short clock pulse
       to flops without a reset, whose values are loaded again before use.
     - None needed. The term keeps each gate open whenever the final
       revision's code could load its registers, which is the rule of the
       change; the side-by-side runs without every such term gave no
       mismatch.
     - The review's side-by-side runs.
   * - P5
     - low
     - The plan's spare-flop rule joins a flip-flop used by a later change
       to the nearest leaf net of ``clk``. In the stepping 917 of the 1,059
       clock nets at flops are behind gates, and for 111 of the 127 spare
       flops the nearest is gated, so such a flop would be clocked only
       when an unrelated gate opens.
     - Plan, Spare cells: in the stepping a spare flop takes the nearest
       ungated leaf net, or the gated net of registers that share its load
       condition.
     - None; no change uses a spare flop.
   * - P6
     - medium
     - The bench's ``powerup`` run failed from some two-state start draws
       on every revision (11 of 32 verilator seeds on the RTL, 4 of 32 on
       the stepping as the mutant check flattens it, seed 7 among them): a
       reset synchroniser that starts at 0 gives the flops that it resets
       no edge when the reset falls, so they keep their start values until
       their clock first rises, and the check of ``ring_so`` at the first
       ``ring_clk`` edge fails. The stepping's mutant check could not
       start.
     - The first reset of each clock domain is judged from its second
       edge, every later reset from its first. The state before the first
       edge is left to the four-state check.
     - ``make powerup-seeds`` in CI (32 of 32 on the RTL of every
       configuration), the sign-off builds and the flattened model (32 of
       32); a ring without its reset fails all 32; the stepping's mutant
       check.
   * - P7
     - medium
     - The model judged a finger read against the address's state when the
       read data came out, five cycles after the acceptance. A front-end
       word for the same address in between pushed out the word that the
       row still held, where the word before it was lost with ``rst_n``:
       the ``powerup`` run failed from one draw of 32 on the frozen RTL
       (bank 2, row 341, cycle 157,873).
     - Each word keeps the word that it replaced, and a read is judged
       against the word that held the address at its acceptance and the
       one before it, as the bench's rule says.
     - ``make powerup-seeds``; the forced read data of ``tb/README.rst``
       (Start draws), refused for a flipped bit, an older and a later
       word.

Review of the tall derivative
-----------------------------

The plan's section on the tall derivative (Plan, Tall derivative) was read
against the requirements alone, before its scripts were run, with concrete
cases worked through it and its figures recomputed from the kit's LEF and
Liberty files: the outline and die arithmetic, pin counts and pitches on each
edge, the bank pins against the channel tracks, the finger read path and the
port budgets at the slow corner with repeated-wire delays from the buffer
tables (0.48 ns a mm with ``sg13g2_buf_8``), the clock's insertion delay and
its derate, the SRAM clock branches, the grid's stripes against the edge
gaps, and the load through the spine (about 510 signals at the cut between
banks 4 and 6, against 1,150 vertical tracks, no fault). The section was
then rewritten with the fixes below, and the first placements changed the
zones (Runs, Tall derivative).

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 30 27

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - D1
     - medium
     - The section claimed every target of the final revision, while its
       outline is taller than wide and ``job_`` and ``stat_`` leave the
       west edge, against the requirements' outline and pin sides.
     - The plan lists the two targets that the second chip replaces, and
       holds every other. The floorplan check takes the outline of the
       configuration and checks the tall ratio and the new pin sides.
     - Floorplan check (outline, pin sides, and two faults of its own)
       in CI; sign-off with the specification's limits.
   * - D2
     - medium
     - The section counted about 150 signals a bank and put 600 of them in
       under half of one layer. A bank has 350 signal pins, and 600 signals
       fill 84% of one layer's 714 tracks.
     - 142 pins a bank come from the logic and 208 are tied at the pin
       edge, so a channel carries 568 signals from the logic, 40% of
       Metal3 and Metal5 together at worst.
     - The placement's and global route's congestion maps (Runs, Tall
       derivative).
   * - D3
     - medium
     - The register of cycle 3 was put at the channel's east end, from
       where no wire can cross a bank to the port, and the 256 bits of a
       half would have to return through the spine or squeeze through a
       20 um edge gap. Cycle 1 was not described.
     - Each half's capture registers are selected into its held register
       between the channel's spine end and the port. Cycles 1 to 4 are
       given with their distances.
     - Sign-off setup on the finger path; ``test=fingers`` (latency from
       every bank).
   * - D4
     - medium
     - The bank scheduler was said to lie 0.5 to 0.7 mm from every bank
       pin. It is 0.56 to 1.65 mm from the pin edges, and the stall loop
       that the requirements name had no budget.
     - Distances corrected, with the scheduler in the enlarged middle
       zone, and the loop budgeted: about 2.4 mm of wire, 1.2 ns at the
       slow corner.
     - Sign-off setup at the slow corner.
   * - D5
     - medium
     - Gaps of 20 um between the bank columns and the side edges hold rows
       whose Metal1 rails reach a TopMetal1 stripe of one net only: with
       the released offset and pitch, each of ``VDD`` and ``VSS`` has no
       stripe over one of the two gaps, so a cell there has a floating
       supply.
     - The banks and the north memories stand flush with the side edges,
       which also widens the spine to 315.5 um.
     - Sign-off grid and ir checks.
   * - D6
     - low
     - The longest SRAM clock branch, to the user table, is 3.40 mm, not
       3.0 mm, about 0.19 ns more at the slow corner.
     - Figure corrected. The spine's script delays the flip-flops' tree
       where a pin cannot lead by 1.2 ns, so the lead holds.
     - Runs, Tall derivative (clock tree); sign-off setup and hold at the
       SRAM pins.
   * - D7
     - low
     - The 5% OCV derate was said to lie within the 0.3 ns of
       uncertainty. Sign-off adds it on top.
     - Budgets restated with the derate added.
     - Sign-off setup and port budgets.
   * - D8
     - low
     - The lane's strip was said to be 12% full. 0.09 mm2 in a strip of
       160 um by 1,885 um is 30%.
     - Figure corrected.
     - The placement's congestion map.
   * - D9
     - low
     - The pulse shaper was said to sit next to the upper channel and to
       reach the lower one in a cycle of its own, which the frozen RTL
       does not have; a bank row lies between the north zone and the
       upper channel, and the lower channel is up to 2.4 mm away.
     - The pulse shaper lies in the middle zone, one bank row from each
       channel, in the stepping's cycles.
     - Sign-off setup; the placement (Runs, Tall derivative).
   * - D10
     - low
     - The south zone was given as 231 um; the section's own figures give
       250.8 um.
     - The zones were set again by the first placements; the floorplan
       script prints them (117 um south).
     - The floorplan stage's log.

Deep-residual derivative
------------------------

The plan's section on the deep-residual derivative (Plan, Deep-residual
derivative) was read against the requirements alone, before the
derivative's layout was run, with its figures recomputed from the kit's LEF,
Liberty and datasheet files: the read budget at the slow corner with the
derate on both clock latencies, the hold into the SRAM at both corners, the
port budgets against the expected insertion delay, the finger read from the
farthest bank, the outline, die and pin arithmetic, the tracks at the bank
pins, the band's middle and the west-end channel, the grid and the spares.
The rows below are its findings. The cases that worked out were the slow
hold into the SRAM (+0.49 ns), the port budgets (1.64 ns at the tightest,
the ``job_`` and ``stat_`` outputs), the finger read in five cycles, the
loop with no added stage, the outline (9.118 mm2 at its first estimate), the
pin counts on each edge, the static drop and the spares. The section was
then rewritten with the fixes below.

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 30 27

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - M1
     - medium
     - The fast-corner hold into the SRAM data inputs was given as +0.34
       ns, which needs the spine to shrink to 0.37 of its slow delay. With
       the spine's own ratio of about 0.5 the advance at the fast corner is
       about 0.6 ns, and a data input keeps 0.08 to 0.18 ns of hold before
       the spread between the banks, which can take it below zero.
     - The budget uses the spine's own ratio and the spread. The flow's
       hold repair, with its margin of 0.1 ns, closes the rest with delay
       cells at the data pins, about 0.008 mm2 at most.
     - Sign-off hold at the fast corner into ``A_DIN``, ``A_ADDR`` and the
       enables of all eight banks (Runs, Deep-residual derivative).
   * - M2
     - medium
     - The advance of 1.5 ns needs the spine to reach the farthest bank's
       clock pin, 3.2 mm away, by ``Lf - L``, about 1.2 ns. At the
       section's own 0.5 ns a mm that misses by about 0.55 ns, and the
       fallback (a later flip-flop tree, ``Lf`` about 3.25 ns) was not
       carried into the read, port and hold budgets.
     - The section states the spine's need of about 0.3 ns a mm from its
       strong buffers, and gives the fallback's figures: read +0.31 ns,
       1.08 ns for the ``job_`` and ``stat_`` outputs, 1.94 ns for the
       ``fb_`` outputs, 0.05 ns less SRAM hold at the fast corner.
     - The tree's report of the SRAM clock pins' lead at both corners, and
       sign-off setup and hold (Runs, Deep-residual derivative).
   * - M3
     - medium
     - The decision memory and the user table stand 60 um from the west
       edge, so the rows beside them are under 60 um long. Unless a
       TopMetal1 stripe of each net crosses them, one supply's rails there
       float, the case that the section rejects for the banks.
     - Checked against the grid script: the stripes of the two nets lie
       13.6 and 51.4 um from the core's west edge, so both cross those
       rows, as in the released floorplan with the same west channel. No
       change; the section says so.
     - Sign-off's grid check and the flow's unconnected-supply check on the
       placed derivative (the early sign-off run in CI).
   * - M4
     - low
     - The read budget took 9.134 ns, the read at the smallest clock slew;
       at 0.2 ns it is 9.189 ns. It also left out the spread of 0.2 ns
       between the banks' clock pins. The margin at 1.5 ns is +0.37 ns, not
       +0.63 ns, and the least advance 1.15 ns, not 0.90 ns.
     - The whole formula is given, with both terms. The advance of 1.5 ns
       stands, since 1.2 ns would leave 0.05 ns.
     - Sign-off setup from every bank into its capture registers at the
       slow corner.
   * - M5
     - low
     - The address and data bound of 7.95 ns was the figure for an advance
       of 1.2 ns. At 1.5 ns it is 7.48 ns for the address and 7.90 ns for
       the data.
     - Table corrected. No path is near the bound (the finger address,
       3.9 mm, about 2.8 ns).
     - Sign-off setup into the banks.
   * - M6
     - low
     - The section gave fixed coordinates for the east pair from its first
       estimate of the core, and at a core of 3793.6 um bank 7 would have
       ended 0.4 um outside it.
     - The floorplan script places the east pair from the core's east edge
       by query, and the table gives the placed coordinates of the derived
       core (3783.8 by 2362.5 um).
     - The flow's macro legality check and the floorplan check
       (``macro_legal``, ``arrangement``) in CI.
   * - M7
     - low
     - The congestion figures were wrong: 1,144 bank signals take 45% of
       Metal3 along the band, not under a quarter, the pin density equals
       the released row's, and the busiest cut (about 700 nets across the
       band's middle) and the west-end channel (294 nets in 80 um) were not
       counted.
     - Figures corrected. At least 104 nets of the west-end channel climb
       to Metal5 over the memories, which the grid leaves free.
     - The global route's overflow and congestion map (Runs, Deep-residual
       derivative).
   * - M8
     - low
     - ``A_DLY`` was missing from the pins that are tied; the kit's
       datasheet asks for it tied high.
     - Named with the tie-high pins. The bank wrapper ties it to 1.
     - Equivalence of the netlist to the patched RTL; LVS.

Release 1.7: the derivative's clock
-----------------------------------

The plan's new section on the derivative's clock (Plan, Deep-residual
derivative: Read budget of the 2048x64, Arrangement, Clock and Clock of
release 1.6) was read against the requirements and the plan alone,
independently of its writing, after the first layout with the banks' own
tree had been timed. Its figures were recomputed from the kit's Liberty and
LEF files and from the sign-off runs of release 1.6 and of the new layout,
timed again at both corners. The rows below are its findings, and the
section now carries each fix. The cases that held were the read formula
(within 2 ps of both layouts' worst reads), both lead windows at both
corners, four inverters on every way to a macro clock pin, the hold at the
bank inputs at both corners, the scan chains and their shift hold, release
1.6's chain, first step, tree and power figures, and the placement's
percentiles.

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 30 27

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - M9
     - medium
     - The section took the lead as 1.0 ns and gave the cost of +0.70 ns
       of read slack as 0.3 ns of clock delay. At bank 1 the lead is 0.939
       ns (pin 0.847 ns, earliest capture register 1.786 ns), so +0.70 ns
       needs 1.33 ns, 0.39 ns more. The next setup paths, from the chip
       mapper into the pulse shaper's samples, keep +0.676 ns, so the
       block's worst setup would stop there whatever the lead.
     - Figures corrected from the measured lead, and the pulse shaper's
       paths named as the next limit. The aim of +0.70 ns stays missed and
       listed.
     - Sign-off setup of the derivative (Runs, Deep-residual derivative,
       Release 1.7); ``make deep-clock-lead``.
   * - M10
     - medium
     - The arrangement paragraph said that the port paths keep over 1 ns of
       slack. ``job_valid`` into ``decision_write_data[13]`` keeps +0.855
       ns in the new layout (+0.955 ns in release 1.6), through a
       ``nand2b_1`` and an ``inv_1`` that drive 84 fF.
     - Figure corrected. The path meets its budget, so it is not repaired
       in this release, and the argument against bounding the logic stands
       on the paths' slack and the congestion map.
     - Sign-off's port slacks by group (Runs, Deep-residual derivative,
       Release 1.7).
   * - M11
     - medium
     - The banks' pins were said to arrive in about 0.7 ns, and the wide-wire
       rule to halve the tree's resistance. They arrive at 0.77 to 0.85 ns
       (0.80 to 0.89 ns late), and sign-off's extraction gives the 0.40 um
       wires 0.44 ohm/um, as for a default wire, so sign-off times the tree
       as if the rule were absent.
     - Figures corrected, and the section says that the rule keeps only its
       wider spacing in sign-off's timing. The windows, set from measured
       leads, are unchanged.
     - ``make deep-clock-lead`` at both corners.
   * - M12
     - low
     - The tree was said to give every bank 3,227 um of wire. As routed the
       ways are 3,233 to 3,354 um and the banks' pins spread by 0.080 ns
       at the slow corner, 80% of the section's 0.1 ns.
     - The length is given as the design's, with the routed lengths and
       spread beside it.
     - ``make deep-clock-lead``.
   * - M13
     - low
     - Release 1.6's figures were off: 6 to 11 pads a pin, not 7 to 10;
       bank 2's way has 5 spine cells ending at 0.833 ns; the pins arrived at
       1.87 to 2.09 ns with leads of 1.44 to 1.65 ns; bank 0 lies 3.23 mm
       from the pin; the cells and wires of its way took 0.93 and 0.14 ns.
     - Figures corrected in the section and the run record.
     - The timer sessions on release 1.6's sign-off run.
   * - M14
     - low
     - Liberty figures in the read budget: ``MEN`` setup is 0.62 ns at 0.2
       ns, not 0.58 ns; the address setup of -0.20 ns is the rise table's
       alone (the whole table's worst is -0.07 ns); the data and mask tables
       differ from the 1024x64's by up to 0.004 ns; the 1024x64 reads in
       7.27 to 7.48 ns; each output drives two registers; the constant is
       -0.476 ns.
     - Bounds corrected (7.23 and 7.88 ns). No verdict changes; sign-off
       keeps at least +1.72 ns into the banks' enables.
     - Sign-off setup into the banks.
   * - M15
     - low
     - Coordinates: the macro table's y values were the die's less 10 um,
       not the core's, against the section's own 20 um gaps; the rows beside
       the memories are 57.6 um long; ``clk`` lies at core x 1887.4 um; the
       port registers' distances were measured from the west edge, not from
       the clock pin's column.
     - Table and figures corrected.
     - The floorplan check in CI and the placed DEF.

Expired jobs held by the status queue
-------------------------------------

An expired job whose status word waited for a full queue was judged again in
every scan of the table. Once ``T`` ran about 32,768 chips past it, its
16-bit differences read as positive again, and the job counted as waiting and
was never reported. 65,536 chips after its first window the entry became
eligible, and its remaining passes ran on the samples of that later count.
The scheduler now marks an entry when a scan first finds it expired (Plan,
Time base and windows). The changed sections of the plan and Interface were
then read against the requirements alone, with cases worked through them: an
entry that expires while a pass runs, late messages, an entry freed and taken
again near a scan, ``rst_n`` during a wait, the engine enable off, the wrap of
``T``, the derivative's depth, a job with every pass started, and two jobs in
one entry in turn. The rows below are the fault and the review's findings.
Among the cases that worked out, a pass chosen for an entry before it was
freed cannot start for the next job in it, because the choice carries the
old job's expired deadline and window and the check before the boundary
refuses it, and a scan never judges a new job from the old fields, because
the entry becomes busy and its mark is cleared in the cycle in which the new
fields are written.

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 30 27

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - H1
     - high
     - Ten one-finger jobs fill the queue with ``stat_ready`` low, and four
       four-finger jobs expire behind them. After about 35,000 chips the four
       read as waiting, are not reported after ``stat_ready`` rises, and
       65,536 chips after their first windows run their remaining passes on
       new samples.
     - One mark a table entry, set when a scan first finds it expired and
       cleared when a new job's fields are written. A marked entry is never
       chosen for a pass and is reported when it is idle.
     - ``test=held_expiry`` on every configuration, and ``make
       bench-held-expiry-unmended``, which must see the run fail on the frozen
       RTL.
   * - H2
     - medium
     - A job accepted 40,000 chips after its deadline reads ``D - T`` as
       +25,536 and waits. After the wrap its window reads as written, and
       one or two passes run on chips of the next 65,536-chip period.
     - Interface, Windows and deadlines, now says that a job must not arrive
       32,765 or more chips after its deadline, since the deadline can then
       read as ahead. The lead rule already forbids a deadline that reads
       more than 5,632 chips ahead.
     - No run. It is a rule for the demodulator.
   * - H3
     - medium
     - A one-finger job starts its second pass in ``E + 1`` and is found
       expired in ``E + 2``. The new text said that an expired job is
       reported with the passes that it ran, which gives 2, while Report of
       an expired job says that it can be reported as done, which gives 8.
     - The text says that a job whose every pass has started is reported as
       done, even when it expired, which is what the scheduler does.
     - ``test=held_expiry`` checks the count of a job with passes left. No
       run aims at a job that expires with every pass started.
   * - H4
     - low
     - A legal job whose slot starts 40,959 chips before its deadline (the
       slot position allows it) has its overwrite difference wrap to a
       positive value at acceptance. It waits and expires at its deadline,
       later than a reader of "already expired when accepted" expects. No
       pass runs. The plan claimed that every difference stays within 13,824
       chips.
     - The plan gives the range for eligible jobs and describes this case.
     - No run.
   * - H5
     - low
     - Stale text. A deadline read as past was said to expire at the next
       pass boundary, and the sentence on 14-bit counts had lost its place.
     - Both corrected in the plan.
     - None needed.
