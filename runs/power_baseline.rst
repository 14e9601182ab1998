Power of the final revision at the chip rate
============================================

Until release 1.3 the power check of the three final-revision
configurations (round 1, spare cells, status change) ran the sustained
workload at 26 clocks a chip, the base revision's chip rate, while the clock
ran at 9.645 ns. The final revision runs at 27 clocks a chip. Its
configurations now name the workload run at 27 clocks a chip (``+test=workload
+seed=2 +clocks_per_chip=27``), and the power check was run again on the
released layouts, which are unchanged since release 1.2::

    signoff run signoff/NAME.toml -j 4 --only power --record --out build/signoff/power-NAME

=====================  ============  ============  =============
Configuration          26 clocks     27 clocks     Macros at 27
=====================  ============  ============  =============
round 1                36.497 mW     36.723 mW     6.408 mW
spare cells            36.499 mW     36.725 mW     6.408 mW
status change          36.501 mW     36.727 mW     6.408 mW
=====================  ============  ============  =============

At 27 clocks a chip the antenna words come less often, but the workload
itself (its jobs, passes and finger reads) is the same, and the run lasts
1,222.5 us against 1,211.0 us. The passes of this seed hold the banks a
little longer, and the finger reads, which the bench drives every other cycle
while the passes run, add to the bank traffic. The figures went into
``runs/signoff.csv``.

Breakdown of the final revision
-------------------------------

The breakdown is that of the status-change run above, made by
``scripts/power_breakdown.py`` from the run's report, its instance table,
the activity of every pin and the final netlist::

    python3 scripts/power_breakdown.py build/signoff/power-ice_meco1 --netlist build/eco/meco1/ice_top.v

=====================================  ==========  ======
Group                                  Power (mW)   Share
=====================================  ==========  ======
clock tree and clock gates                  7.991   21.8%
registers                                  16.300   44.4%
combinational                               6.027   16.4%
SRAM macros                                 6.408   17.4%
total                                      36.727  100.0%
standard cells (total less macros)         30.319   82.6%
=====================================  ==========  ======

Leakage is 0.017 mW of the total.

=================  =========  ==========  =====
Unit               Instances  Total (mW)  Share
=================  =========  ==========  =====
``u_residual``         13562      17.300  47.1%
clock tree              1464       7.879  21.5%
``u_regen``            16164       4.413  12.0%
``u_scheduler``         7619       2.684   7.3%
``u_job_intake``        2735       2.292   6.2%
``u_front_end``          691       0.717   2.0%
``u_status_queue``       843       0.612   1.7%
``u_config_sync``        464       0.404   1.1%
others                  1229       0.426   1.2%
=================  =========  ==========  =====

``u_residual`` includes the eight banks (6.407 mW). Cells without a
hierarchical name are given to the unit that most of their nearest named
loads belong to.

The clock tree has 1,464 buffers (730 ``sg13g2_buf_4`` at 4.477 mW, 500
``sg13g2_buf_8`` at 1.468 mW, 75 ``sg13g2_buf_16`` at 1.464 mW and 159
smaller ones) and 59 clock gates (0.113 mW). The registers' own power, their
clock pins included, is apart from it:

=========================  =====  ==========  =======================
Registers by clock source  Flops  Power (mW)  Clock edges a clk cycle
=========================  =====  ==========  =======================
``clk``, behind a gate      4069       2.602                    0.068
``clk``, every cycle        3106      13.475                    1.000
``ring_clk``                 206       0.224                    0.241
spare flip-flops             129       0.000                        0
=========================  =====  ==========  =======================

So 41% of the flip-flops take 83% of the registers' power. A flip-flop that
is clocked every cycle costs about 4.3 uW whether its value moves or not.

=======================  =====  ======================  =========================
Unit                     Flops  Clocked every cycle     Cycles without a change,
                                                        flops clocked every cycle
=======================  =====  ======================  =========================
``u_residual``            2413  1389                    90.4%
``u_job_intake``           577  577                     100.0%
``u_scheduler``           2296  568                     97.9%
``u_regen``               1461  144                     99.9%
``u_front_end``            178  178                     97.6%
``u_status_queue``         136  136                     99.3%
``u_config_sync``          141  71                      99.7%
``u_sram_user``             41  41                      100.0%
all                       7381  3106                    95.1%
=======================  =====  ======================  =========================

In 95.1% of the cycles in which these 3,106 flip-flops are clocked, their
value does not change. The largest groups are the bank write registers
(512 bits, 2.06 mW, loaded on a write), the finger port's pipeline and
output registers (192 bits, 1.11 mW), the lanes' operand registers (256
bits, 1.36 mW), the status queue (128 bits), the scheduler's pass counts
(224 bits), the job intake's message fields (577 bits, 2.29 mW) and the
front end's antenna registers (128 bits).

SRAM accesses against the minimum
---------------------------------

Every enable pin of the macros is a function of registers alone, so the
duty of each pin times the 126,742 cycles of the run counts its accesses.
The run has 78 passes of 16 jobs. The minimum of the function is derived in
the Plan, Power.

======================  =======  ====================  ==========  ==================
Memory, access          Run      Not pass traffic      A pass      Minimum a pass
======================  =======  ====================  ==========  ==================
banks, read             167,734  67,720 finger reads   1,282.23    1,282 to 1,283
banks, write            107,607  7,593 antenna words   1,282.23    1,282 to 1,283
decision, port B read       716                        9.18        6 to 15 (by SF)
decision, port A write      256                        16 a job    7 to 16 a job
user table, read             16                        1 a job     1 a job
user table, write           262  256 after reset, 6    -           -
                                 setup messages
======================  =======  ====================  ==========  ==================

The banks, the decision reads and the user table are at the minimum. The job
intake writes all 16 decision words of a job, as the job message carries
them, while a job above SF 8 reads only 7 to 11 of them. These extra writes
cost under 1 uW, because the decision memory's 256 writes in 1.2 ms take
0.001 mW, so they stay.

What the breakdown points to
----------------------------

1. The 3,106 flip-flops that are clocked every cycle (13.48 mW, and the
   part of the tree's 7.99 mW that feeds them). Most of them hold their
   value in over 90% of their cycles and have a load condition in the RTL
   already: a clock gate on that condition keeps each register's
   next-state function and stops the clock in the other cycles.
2. The clock tree's own buffers, 1,464 of them for 7,381 sinks under the
   kit's fanout limit of 8, clock pins included.
3. Combinational power, 6.03 mW, of which the regeneration pipeline takes
   the largest part; cells sized above what their slack needs.
4. The SRAMs need nothing: every pass access is at the minimum.

Not run: the breakdown rests on the zero-delay workload that sign-off runs,
so glitch power is left out of every figure.
