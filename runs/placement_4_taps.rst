Placement at four taps
======================

``make place-check place-report`` at commit e155be3 (``PULSE_TAPS`` = 4,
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
reg2reg                +1.50       bank 2 macro to its read-ahead register
in2reg                 +1.44
reg2out                +2.45       read-ahead register to ``scan_out[3]``
into SRAMs             +3.31       finger request address to bank 1
out of SRAMs           +1.18       decision memory to its capture register
=====================  ==========  =============================================

Setup TNS is 0 in both modes (shift: +19.7 ns worst). Hold with ideal clocks
is -0.629 ns worst over 425 endpoints, all SRAM inputs, as in the first
placement. The router's estimate leaves 3 gcell edges over the adjusted
capacity, each with free tracks, and 0.0% of the die above 100%; the
tightest place is at (2750, 907) um, east of bank 7. One slew limit is
reached exactly on a bank data input (0.60 ns), which repair after the tree
will take.

The reset from the synchroniser reaches the intake through a chain of about
30 buffers (5.6 ns). Recovery is met with +2.3 ns, but the chain is a
candidate for a buffer tree of its own before routing.
