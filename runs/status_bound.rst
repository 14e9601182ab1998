The status bound of expired jobs
================================

Interface (Windows and deadlines) stated until release 1.2 that an expired
job is reported within 40 cycles of expiring, or as soon as the status queue
has room. A trial of release 1.2 had seen twenty jobs at one deadline end 55
cycles after the word that expired them, and the bench judged the bound only
for jobs that expired while no other job could run. This record measures the
frozen RTL against the old statement, gives the decision, and records the
bench that judges the new one.

The old statement on the frozen RTL
-----------------------------------

Commit 77d88d9 makes the bench judge the 40 cycles on every job that expires
without a pass, in every run, counted from the antenna word that expires the
job to its status transfer, with 2 cycles for the count to reach the engine
(42 in all). Its ``expiry`` mode builds the cases below, each with jobs whose
deadline comes before their window end, so that none of them runs a pass.

- a: single jobs, with the engine enabled and disabled, and in entries 10,
  23 and 31 with the lower entries held by jobs with far deadlines;
- b: all 32 entries expiring after one antenna word, twice;
- c: groups of 16 and 32 that expire while ``stat_ready`` is held low until
  the queue is full and stay held for 300 cycles, and 4 jobs behind 8
  rejections in a full queue;
- d: a done job and an expiring one in entries 0 and 1 in the same round of
  the table scan, the expiring word placed from 48 cycles before to 48 after
  the predicted end of the done job's pass;
- e0 and e31: a single job in entry 0 and in entry 31, in 32 trials that move
  the expiring word one cycle later each time against the 32-cycle scan.

The runs were ``+test=expiry`` at seeds 21 and 22 and the existing
``deadlines`` and ``timebase`` runs, in the simulator (``tools/sim.sh``) at
26, 27 and 32 clocks a chip, on the files of ``design.json``. The figures
were the same at the three clocks. Cycles count from the expiring word.

=========================================  ===============  ==============  =========
Case                                       Worst cycles     Where           Failed
=========================================  ===============  ==============  =========
a, single jobs                             58               entry 23        2 of 10
b, 32 entries at one word                  95               entry 31        44 of 64
c, group behind a held port                66 after the     entry 31 of 32  7 of 52
                                           first transfer
                                           after release
d, done job beside an expiring one         68               entry 1         2 of 26
e0, entry 0 at 32 phases                   37               phase 11        0 of 32
e31, entry 31 at 32 phases                 68               phase 11        26 of 32
``deadlines``, 32 table jobs, port held    1 over at 27     table job 27    1 of 59
``timebase``                               28               -               0 of 21
=========================================  ===============  ==============  =========

Failing lines of ``+test=expiry +seed=21`` at 26 clocks a chip:

::

    CHECK FAIL cycle 4879 time 48863000: expiry case a, single job in entry 31 in expected entry 31:
      expired in cycle 4830, status sent in cycle 4879, took 49 cycles, bound 42
    CHECK FAIL cycle 8367 time 83799000: expiry case e31, entry 31 at phase 11 in expected entry 31:
      expired in cycle 8299, status sent in cycle 8367, took 68 cycles, bound 42
    CHECK FAIL cycle 42830 ...: expiry case b, holder 16 in expected entry 16: expired in cycle 42784,
      status sent in cycle 42830, took 46 cycles, bound 42
    CHECK FAIL cycle 56881 ...: expiry case d, job expiring beside a done job, round 4 in expected
      entry 1: expired in cycle 56813, status sent in cycle 56881, took 68 cycles, bound 42

A single job takes 6 to 37 cycles plus its table entry, by the phase of the
scan, so the 40 cycles held only for low entries. In case d the expiring job
lost a whole round when the done job beside it was reported in the round.
With the bound set to 100 in the same bench, the expiry run and the 27-clock
``deadlines`` run passed, so every failure came from the bound alone.

Decision
--------

The statement was wrong, and the scheduler stays as it is. Plan (Time base
and windows, Status of expired jobs) derives the bound from the scan: 68
cycles for a job alone, 100 for two or more after one word, 37 and 69 after
the last cycle of back-pressure, and 32 more for each other status word sent
in the meantime. It also gives the reasons: the demodulator's use of the
status is at the scale of chips and slots, the entry is free before the word
can be transferred, and the base revision keeps its silicon, so a demodulator
must allow the longer bound in any case. Interface (Status port, Report of an
expired job) now states the bound for every revision and for the speed grade.
The measured figures fit it: 68 for entry 31 at the worst phase, 95 for the
group at the phases tried, and 66 after the release.

The new bound in the bench
--------------------------

Commit bd4fe3e judges ``max(E + B, X + R) + 32 k`` on every job that expires
without a pass (tb/README.rst, Expiry bound), with ``E`` read as Interface
(Time base) defines ``T``. The expiry cases moved into the ``deadlines`` run,
after a reset and a new alignment, because sign-off allows twelve runs and
the design has twelve. A new case ``pair`` puts two jobs of one deadline in
entries 30 and 31 and sweeps them over 32 phases, and case b runs at eight
phases. Worst figure of each case against its bound, ``+test=deadlines
+seed=8`` in the simulator on the bench of bd4fe3e (less one comment):

=============================  ============  ============  ============
Case                           26 cycles     27 cycles     32 cycles
=============================  ============  ============  ============
``deadlines`` sequence         53 of 68      51 of 68      56 of 68
a, single jobs                 48 of 68      64 of 68      48 of 68
e31, entry 31                  68 of 68      68 of 68      68 of 68
e0, entry 0                    37 of 68      37 of 68      37 of 68
pair, entries 30 and 31        100 of 100    100 of 100    100 of 100
b, whole table                 100 of 100    100 of 100    100 of 100
c, held port                   568 of 569    551 of 569    565 of 569
d, beside a done job           68 of 100     36 of 68      36 of 68
=============================  ============  ============  ============

The single job and the group reach their bounds exactly, at one phase each
with the job in entry 31. The back-pressure figures were not reached: the
latest word in c came 68 cycles after the last low cycle, against 69, and no
case holds the port for a job alone. ``make bench-expiry-tight`` runs the
same run with the bound one cycle tighter. It failed on the expiry check
alone, as it must:

::

    CHECK FAIL cycle 261940 ...: expiry case e31: entry 31 at phase 16 in expected entry 31
      not reported within 67 cycles, expired in cycle 261872, sent in cycle 261940, took 68 cycles
    CHECK FAIL cycle 287284 ...: expiry case pair: phase 16 pair job 1 in expected entry 31
      not reported within 99 cycles, expired in cycle 287184, sent in cycle 287284, took 100 cycles
    CHECK FAIL cycle 303252 ...: expiry case b: holder of entry 31 in expected entry 31
      not reported within 99 cycles, expired in cycle 303152, sent in cycle 303252, took 100 cycles

The same run without the tightening passed, and the target then refused it
(exit 2). Commit 5687b6d gives each bench run a process of its own, because
the build of the bench with these cases took over four minutes to compile
one routine of 113,000 lines, and CI repeats the build for mutants and
coverage. The runs gave the same checks and figures, and ``make
bench-expiry-tight`` on that commit failed the run on the three exact cases
again. The sign-off bench passed, 16 of 16 items, with the ``deadlines``
run at 11.2 s against about 5 s before.

Review
------

The change was reviewed with only the requirements, Interface, the change
and the RTL of the scheduler, the status queue, the front end and the job
intake (Design review, Review of the status bound, rows X1 to X8). The
review's simulation of those modules confirmed 68 and 100 as reached and
never exceeded, and ``X + 69`` reached with back-pressure. It found that a
pass can still start in ``E + 1`` or ``E + 2``, which the text had covered
by the bound. Interface now leaves such jobs out, and the bench, which
judges only jobs that report 0 passes, was not affected.

Not judged, and weaknesses
--------------------------

- Jobs whose status reports one or more passes are not judged, since the
  ports do not show whether a pass was still running at ``E``. Interface
  gives no bound for a job whose pass runs in ``E + 2`` (row X2), and this
  stays open.
- The back-pressure terms (37 and 69) and the 32 cycles for each other word
  are judged but never reached, so a wrong figure there shows only if it is
  too small by more than the slack of the runs.
- The sweeps assume that the scan's phase follows the cycle count modulo
  32, and cover entries 0, 31 and the pair 30 and 31; case b covers eight
  phases.
- The expected entry rests on the reading that a new job takes the lowest
  free entry, and the bench frees an entry at the transfer of its word, one
  or more cycles after the engine. It names the job in the messages and
  decides no check.
