# Kamancheh-ICE

Kamancheh-ICE is the uplink interference-cancellation engine of a WCDMA NodeB
baseband chip, in IHP SG13G2. For every job that the demodulator posts, it
regenerates one user's signal finger by finger and antenna by antenna, from
the hard decisions, the channel weights and the user's long scrambling code,
and subtracts it from a circular residual of 8,192 chips of antenna samples,
which the finger bank reads through a fixed five-cycle port. The chip holds
six engines, one per cell. The engine is one flat level, `ice`, with the top
module `ice_top`, ten SRAM macros and about 36,000 cells.

![placed design](doc/images/ice_placed.png)

The placed design at commit 482605b: banks 0, 2 and 4 along the north edge,
1, 3 and 5 along the south edge, 6 and 7 in the middle of the band, the
decision memory and user table at the west end.

## Targets and results

Figures are from commit 482605b, by the runs named (see `runs/`). The
design has not been routed yet, so it is not signed off.

| Target | Specification | Measured | Run |
|---|---|---|---|
| clock at netlist freeze | 99.84 MHz (10.016 ns) | +0.83 ns setup slack at the slow corner, placed, ideal clocks | placement, chain ends |
| clock after the ECO | 103.68 MHz (9.645 ns) | not run | |
| hold, slow and fast | met | -0.65 ns into SRAM inputs, before the clock tree | placement, chain ends |
| sustained workload | at most 720 cycles a pass | 669 cycles (RTL, 26 and 27 clocks a chip) | bench, `test=workload` |
| utilization | 56% | 56% placed | placement, chain ends |
| outline | 1.6:1, wider than tall | 3017 x 1882 um core (1.60) | placement, chain ends |
| cells | about 31,000 planned, 62,000 ceiling | 35,891 after synthesis at `PULSE_TAPS` = 4 | trial synthesis |
| `PULSE_TAPS` | 4 to 6 | 4 (nearest the plan; none within 15%) | trial synthesis |
| port budgets | job, stat 4.8 ns; ant 4.3 ns; fb 3.9 ns; ring 16 ns (at 103.68 MHz) | in the constraints; early sign-off passes sdc and constrained | early sign-off |
| routing layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | Metal2 to Metal5, grid Metal5 and TopMetal1 | floorplan check |
| static IR drop | 3% per rail (2.888% base) | not run | |
| DRC, LVS, antennas | clean | not run | |

## Status

Closed: the specification (`doc/`), the model checks of the residual
ordering (`make model`, outside CI), the full RTL, the reference model and
the self-checking testbench (12 runs, all passing on the RTL), the
constraints for `func` and `shift`, and the flow through detailed placement
with scan stitched (16 chains on `clk`, one on `ring_clk`), proved equal to
the RTL.

Open: the clock tree, routing, GDS and the whole sign-off run; the clock
raise; the hold misses into the SRAMs, which the early SRAM clock branch and
hold repair after the tree must take; the reset buffer chain to the intake;
coverage. Open sign-off items are listed in `signoff/pending`.

## Use

The test command, which CI runs on every landing:

    make ci

It runs the sign-off command on the lock, the design description and every
bench run, then synthesis, floorplan and placement with the checks of
constraints, macros, supplies, equivalence and floorplan (each also on a bad
input), then the early sign-off run on the placed design.

Other targets: `make synth`, `make floorplan`, `make place`,
`make place-report` (timing, congestion and the picture), `make outline`,
`make model` (Murphi models; needs the Debian package `rumur`),
`make xcheck` (four-state check after reset), `make scan-sim` (shift through
every chain of the placed netlist), `make mutants`, `make coverage` and
`make signoff`.

The project needs the sign-off command `signoff` and the programs listed in
`tools/README.rst`, with the IHP SG13G2 kit in `$PDK_ROOT` and
OpenROAD-flow-scripts in `$FLOW_HOME`. `build/` may be a link to a cache
folder; every result is rebuilt from committed files.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | reference model and testbench |
| `tests/` | own checks and their cases and faults |
| `model/` | Murphi models of the residual ordering |
| `constraints/` | one SDC per mode |
| `flow/` | flow settings and hooks |
| `tools/` | the commands of the programs, by step |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `doc/` | specification (plan, interface, residual controller, regeneration), integration notes, design review |
| `runs/` | run table and records |
