Placement at four taps
======================

``make place-check place-report`` at commit 482605b (``PULSE_TAPS`` = 4,
35,881 cells after synthesis), eight threads, with the outline derived again
for it (3017 by 1885 um of core, 10% allowed for tree and repair).

The placed design holds 56% utilization by the floorplan's count and passes
every floorplan and scan rule of the project's check (orientation, keep-outs,
channels, pin sides, supply pins, grid layers, routing layers, 17 chains of
448 to 449 flops on ``clk`` and 206 on ``ring_clk``), the constraint, macro
and supply checks in both modes, and the equivalence proof of the placed
netlist against the RTL. The early sign-off run gives SIGNOFF PARTIAL with
lock, constrained, sdc and exceptions passing.

=====================  ==========  =============================================
Group (func, slow)     Slack (ns)  Worst path
=====================  ==========  =============================================
reg2reg                +1.12
in2reg                 +0.83       ``job_data[63]`` to the intake's type decode
reg2out                +2.32       scheduler register to ``scan_out[5]``
into SRAMs             +3.14       finger request address to bank 1
out of SRAMs           +1.11       decision memory to its capture register
asynchronous           +1.80       reset synchroniser to the finger port's
                                   output registers (recovery)
=====================  ==========  =============================================

These are the figures of the second placement of this commit's design, after
the chain ends were moved onto flops with a reset (see below). The first
placement gave +1.18 ns worst (decision memory to its capture register), so
the worst slack moves by about 0.35 ns with the placer's start, and no figure
here is closer than that.

Setup TNS is 0 in both modes (shift: +19.6 ns worst). Hold with ideal clocks
is -0.647 ns worst over 431 endpoints, all SRAM inputs, as in the first
placement. The router's estimate leaves 107 gcell edges over the adjusted
capacity by 160 tracks in all, each with free tracks, and 0.0% of the die
above 100%; the tightest place is at (2750, 864) um, east of bank 7, at 96%.
Wire length is 5.84 m. One slew limit is reached exactly on a bank data input
(0.60 ns), which repair after the tree will take.

Chain ends
----------

The four-state check on this placed netlist found 11 of the 17 ``scan_out``
pins unknown in ``func`` after reset, each driven by a last flop without a
reset (SRAM capture and data registers). The stitcher now ends each chain on
a flop with a reset where the chain holds one, and never on a synchroniser's
first stage; 5 chains hold only capture and data registers of the bank slots
and still end on one of them. ``scan_out`` carries data only while shifting,
so the specification now says that it is defined only then, and the
four-state check no longer judges it in ``func``; the scan shift check covers
it in ``shift``. With that, the four-state check passes on the RTL, on its
deliberate fault (which fails as it should) and on the placed netlist, and
the shift check passes through all 17 chains and fails on both of its
faulty netlists.

The reset from the synchroniser reaches the intake through a chain of about
30 buffers (5.6 ns). Recovery is met with +2.3 ns, but the chain is a
candidate for a buffer tree of its own before routing.
