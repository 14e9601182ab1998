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

The placed design: banks 0, 2 and 4 along the north edge, 1, 3 and 5 along
the south edge, 6 and 7 in the middle of the band, the decision memory and
the user table at the west end.

## Targets and results

Both revisions are signed off: the base at 99.84 MHz and the final at
103.68 MHz after one timing ECO round. Base figures are from the layout that
commit d81f2b1 builds (placement of 482605b, `runs/first_full_pass.rst`),
final figures from the round of commit c4aaec4 (`runs/eco_round1.rst`). The
RTL is frozen at commit 0c779eb.

| Target | Specification | Measured | Run |
|---|---|---|---|
| clock at netlist freeze | 99.84 MHz (10.016 ns) | setup +1.149 ns at slow, +3.488 ns at fast, extracted, 5% OCV | first full pass |
| hold, slow and fast | met | +0.255 ns at slow, +0.064 ns at fast | first full pass |
| placed timing | within about 5% of the period | setup +0.83 ns at slow after placement, ideal clocks | placement, chain ends |
| clock after the ECO | 103.68 MHz (9.645 ns), at most 3 rounds, 4% of instances | setup +1.120 ns at slow, hold +0.255 / +0.076 ns; 1 round, 25 of 44,770 instances (0.056%), proved equal to the frozen RTL | clock raise, round 1 |
| sustained workload | at most 720 cycles a pass | 669 at 26 clocks a chip, 668 at 27, on the RTL, the synthesized and the final netlist of both revisions | bench and gate simulation, first full pass, round 1 |
| utilization | 56% | 56.1% | first full pass |
| outline | 1.6:1, wider than tall | core 3016.8 x 1882.4 um (1.603:1), die 3037 x 1905 um | first full pass |
| cells | about 31,000 planned, 62,000 ceiling | 35,818 synthesized, 44,760 placed with scan, tree, repair and ties | first full pass |
| `PULSE_TAPS` | 4 to 6 | 4 (nearest the plan; none within 15%) | trial synthesis |
| port budgets and skew | job, stat 4.8 ns; ant 4.3 ns; fb 3.9 ns; ring 16 ns (at 103.68 MHz, same fractions at 99.84) | met in sign-off; port skew 0.110 ns | first full pass |
| routing layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | signals Metal2 to Metal5, nothing above | first full pass |
| static IR drop | 3% per rail, base held to 2.888% | base 0.089% (1.06 mV), final 0.094%, supplies fed over the TopMetal1 pins | first full pass, round 1 |
| DRC, LVS, antennas | clean | clean (DRC without the kit's extra and density rules) | first full pass |
| scan | 16 chains on `clk`, 1 on `ring_clk` | 16 of 448 to 449 flops, 1 of 206; shift simulation passes | first full pass |
| power | | 34.6 mW at 99.84 MHz, 36.5 mW at 103.68 MHz, sustained workload, typical corner | first full pass, round 1 |

## Status

Closed: the specification (`doc/`), the model checks of the residual
ordering (`make model`, outside CI), the RTL (frozen), the reference model
and the self-checking testbench (12 runs; coverage and mutant bars met), the
constraints for `func` and `shift`, the base revision at 99.84 MHz,
whose layout to GDS gave SIGNOFF PASS (recording run at commit 3eff158, and
again from a clean checkout with `make signoff` at d1ffbd5), the clock raise
to 103.68 MHz in one ECO round, which gave SIGNOFF PASS with its own
configuration `signoff/ice_eco1.toml`, and the hand-off views of both
revisions (`make handoff`: GDS, LEF, Liberty at each corner and clock, SPEF,
netlist, SDC by mode). `runs/signoff.csv` holds the recorded figures.

Open: the kit's extra DRC rules ran once on the base layout (no marker) but
are left out of the configured runs, and its density rules have not been
run. The Liberty views rest on the kit's nominal extraction rules at every
corner. Nothing stands in `signoff/pending`.

## Use

The test command, which CI runs on every landing:

    make ci

It runs the sign-off command on the lock, the design description, every
bench run, the mutants and coverage, then synthesis, floorplan and placement
with the checks of constraints, macros, supplies, equivalence and floorplan
(each also on a bad input), then the early sign-off run on the placed
design.

`make signoff` rebuilds the layout from the committed files to GDS, proves
the final netlist equal to the RTL, runs the whole sign-off command and then
the project's four-state and shift checks on the final netlist, then runs
the clock raise's round, proves it equal to the frozen RTL and signs it off
with the same checks. `make handoff` writes the views of both revisions
into `build/views`. Other
targets: `make synth`, `make floorplan`, `make place`, `make place-report`,
`make cts`, `make global-route`, `make route`, `make final`, `make outline`,
`make model` (Murphi models; needs the Debian package `rumur`),
`make xcheck`, `make scan-sim`, `make mutants` and `make coverage`.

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
| `eco/` | the clock raise's timing round |
| `designs/` | the design description of the raised revision |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `doc/` | specification (plan, interface, residual controller, regeneration), integration notes, design review |
| `runs/` | run table, records and the recorded sign-off figures |
