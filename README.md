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
the user table at the west end. A map of the spare groups is in
`runs/spares_status_codes.rst`, and one of the speed grade in
`runs/speed_grade.rst`.

This is release 1.4. Three revisions, one speed grade and one low-power
stepping are delivered: the base revision at 99.84 MHz, the final revision
of release 1.0 at 103.68 MHz after one timing ECO round, the final revision
from release 1.1 with 129 groups of spare cells and a metal-only change that
makes the status word report the cause of a rejection (9, 10 or 11;
Interface, Status port), from release 1.2 a speed grade at 122.88 MHz (32
clocks a chip), a new layout of the final revision's function in the
released outline and pins, and from release 1.4 a low-power stepping of the
final revision: the same function, clock, outline, pins and pin order, with
clock gates on 2,300 more flip-flops (`eco/lowpower.patch`) and a new
layout, taking 26.2 mW against 36.7 mW on the sustained workload at 27
clocks a chip (`runs/lowpower.rst`). The RTL is frozen at commit 0c779eb; the
status change is the patch `eco/status_codes.patch`, applied to a copy, and
the grade and the stepping use the same patched copy, the stepping with its
own patch after it.

Release 1.4 measures the final revision's power at its own chip rate of 27
clocks a chip, 36.727 mW where earlier releases gave 36.5 mW at 26, with a
breakdown by group, unit, clock source, SRAM access and idle register
cycles (`runs/power_baseline.rst`). It shows 3,106 flip-flops clocked in every
cycle, 95% of whose cycles change nothing, which the stepping's gates cover.
The figures of release 1.4 come from the release run in a clean clone at
commit 62e33eb (`runs/release_1_4.rst`). There `make signoff` exited 0, `make handoff` wrote every view, and `--release` gave SIGNOFF PASS on the three revisions and the grade; the stepping passed 31 checks and is open on one, the mutant check, whose start the locked bench's powerup run fails (Status). The later commits add only records.

## Targets and results

| Target | Specification | Base revision, 99.84 MHz | Final revision of 1.0, 103.68 MHz | Final revision from 1.1, spares and status codes | Speed grade from 1.2, 122.88 MHz | Low-power stepping from 1.4, 103.68 MHz |
|---|---|---|---|---| --- | --- |
| clock | 99.84 MHz at netlist freeze, 103.68 MHz after the ECO; the grade 122.88 MHz | setup +1.149 ns at slow, +3.488 ns at fast, extracted, 5% OCV | setup +1.120 ns at slow, +3.302 ns at fast | setup +1.120 ns at slow (+1.390 ns on the changed registers), +3.302 ns at fast | setup +0.433 ns at slow at 8.138 ns, +2.539 ns at fast | setup +0.939 ns at slow, +3.153 ns at fast |
| hold, slow and fast | met | +0.255 ns, +0.064 ns | +0.255 ns, +0.076 ns | +0.256 ns, +0.076 ns | +0.271 ns, +0.096 ns | +0.278 ns, +0.067 ns |
| ECO | at most 3 rounds, 4% of instances, equal to the frozen RTL | - | 1 round, 25 of 44,770 instances (0.056%), proved equal | round 1, then 903 spare instances added in free sites, then a change of metal only: 0 cells added, removed, moved or resized, 44 nets rerouted; proved equal to the patched RTL | new layout; spare stage, then a closing stage: 2 cells resized, 5 nets rerouted; proved equal to the patched RTL | new layout with the clock gates of `eco/lowpower.patch`; spare stage, then a closing stage: 4 cells added or resized, 8 nets rerouted; proved equal to the patched RTL and to the final revision's RTL |
| uncontended pass | 640 cycles (plan: 641 or 642 from the pulse tails) | 641 at 26 clocks a chip, 642 at 27 | 641 at 26 clocks a chip, 642 at 27 | 641 and 642 | 641 and 642 at 32 clocks a chip | 641 and 642 |
| sustained workload | at most 720 cycles a pass | 669 at 26 clocks a chip, 668 at 27, on the RTL and both netlists | 669 and 668, on the RTL and both netlists | 669 and 668, on the patched RTL and its netlists | 668 and 669 at 32 clocks a chip, on the patched RTL and the routed netlist | 668 and 669, on the patched RTL and the routed netlist |
| status of an expired job | Interface: at most 68 cycles after the expiring word alone, 100 in a group (40 until release 1.2) | 68 of 68 and 100 of 100 reached, never exceeded (bench, 26 and 27 clocks a chip) | the same RTL and bench | the same on the patched RTL | the same at 32 clocks a chip | the same on the patched RTL |
| utilization | 56% | 56.1% | 56.1% | 56.4% (spares 0.25 points) | 56.5% (spares included) | 56.4% (spares included) |
| outline | 1.6:1, wider than tall; die at most 5,785,500 um2 | core 3016.8 x 1882.4 um (1.603:1), die 3037 x 1905 um (5,785,485 um2) | the same | the same | the released outline, pins and pin order (frozen against the base DEF) | the released outline, pins and pin order (frozen against the base DEF) |
| cells | about 31,000 planned, 62,000 ceiling | 35,818 synthesized, 44,760 placed with scan, tree, repair and ties | 44,763 placed | 45,666 placed, 903 of them spares (1.98%) | 36,005 synthesized, 46,682 placed, 931 of them spares | 36,004 synthesized; 97 clock gates |
| spare cells | - | - | - | 129 groups of a scan flip-flop and four gates; every logic cell within 134.1 um of a group (bound 150 um) | 133 groups; every logic cell within 130.2 um of a group | 127 groups; every logic cell within 132.4 um of a group |
| port budgets and skew | job, stat 4.8 ns; ant 4.3 ns; fb 3.9 ns; ring 16 ns (at 103.68 MHz, same fractions at 99.84) | met; port skew 0.110 ns | met; port skew 0.110 ns | met | job, stat 4.050 ns; ant 3.628 ns; fb 3.291 ns: met; port skew 0.142 ns | the final revision's budgets: met |
| routing layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | signals Metal2 to Metal5, nothing above | the same | the same | the same | the same |
| static IR drop | 3% per rail, base held to 2.888% | 0.088% | 0.093% at 27 clocks a chip | 0.093% | 0.133% | 0.068% |
| DRC, LVS, antennas | clean | clean; the kit's extra rules also clean (one run) | clean; extra rules also clean (one run) | clean; extra rules also clean on both layouts (one run each) | clean; extra rules also clean (one run) | clean; extra rules not run |
| scan | 16 chains on `clk`, 1 on `ring_clk` | 16 of 448 or 449 flops, 1 of 206; shift simulation passes | the same | the same; spare flip-flops off the chains | the same; spare flip-flops off the chains | the same; every new gate opens on `scan_en`; spare flip-flops off the chains |
| power | | 34.6 mW, sustained workload at 26 clocks a chip, typical corner | 36.7 mW at 27 clocks a chip (36.5 at 26 until 1.3) | 36.7 mW at 27 clocks a chip | 43.2 mW at 32 | 26.2 mW at 27 clocks a chip; standard cells 19.8 mW, 34.7% under the final revision's 30.3 mW (goal 15%), SRAMs 6.39 mW (6.41) |
| bench quality | 26 of 30 and 14 of 20 mutants, 90% of lines and branches | 29 of 30 and 17 of 20 caught; lines 99.4%, branches 98.9%; 13 of 13 faults caught | 29 of 30 and 17 of 20 caught at 9.645 ns; lines 99.4%, branches 98.9% | 29 of 30 and 17 of 20 caught with the patched bench; lines 99.4%, branches 99.0% | 29 of 30 and 17 of 20 caught with the patched bench at 32 clocks a chip; lines 99.4%, branches 99.0% | the locked bench; 29 of 30 and 18 of 20 caught on a copy whose powerup run draws seed 8 (the configured draw cannot start the check, listed open); lines 99.4%, branches 96.7% |

## Status

Closed: the specification (`doc/`), the model checks of the residual
ordering (`make model`, outside CI), the RTL (frozen), the reference model
and the self-checking testbench (12 runs), the constraints for `func` and
`shift`, the three revisions and the speed grade with SIGNOFF PASS and
`signoff run --release` on all five configurations, the faults that undo
each high-severity fix of the design review, the review of the late change
(`doc/design_review.rst`, rows L1 to L8), and the hand-off views: the LEF and
the Liberty models of each revision and of the grade at the slow, typical and
fast corners are committed in `views/` (`make views-commit`), and `make
handoff` writes the GDS, SPEF at each corner, netlists and SDC.
The release run of 1.2 (`make signoff`, which exited 0, `make handoff` and
`--release` on all five configurations) is recorded in
`runs/release_1_2.rst`. Release 1.3 adds the status bound of expired jobs,
judged by the bench in every run and reached exactly by its single-job and
group cases (`runs/status_bound.rst`), with its review (rows X1 to X8 of
`doc/design_review.rst`), mutants and coverage in CI for the benches of all
three configurations that CI runs, the comparison of the grade's timing
models with its sign-off paths (`runs/handoff_views.rst`, Speed grade), and
the cause of the split net of the grade (`runs/split_net.rst`). Release 1.4
adds the power breakdown of the final revision at 27 clocks a chip, the
low-power stepping with SIGNOFF OPEN on its one listed item, its review
(`doc/design_review.rst`, rows P1 to P5), its views in `views/lowpower`, and
its power goal held by `scripts/check_power_goal.py`.

Open, and known weaknesses:

- The kit's density rules have not been run; the block is handed over
  without metal fill, and density belongs to the chip after its fill. The
  kit's extra DRC rules are outside the configured runs (as at a release
  over 10,000 cells) and were run once on each GDS, with no marker
  (`runs/extra_drc.rst`).
- The timing models leave the 5% OCV derate out of their clock-to-output
  arcs, which lie 7.6 to 8.5% below sign-off's port paths at the slow
  corner; the chip derates the block as a cell (`runs/handoff_views.rst`).
  The fast models' hold arcs of the revisions fall up to 0.10 ns short of
  sign-off at five of seven inputs (`runs/handoff_views.rst`). The grade's
  models lie within 0.05 ns of its sign-off paths at the pins once the chip
  derates them; integration adds the margins of its notes.
- Four mutants survive: two reasoned to change no output, not proved, one
  whose state is reasoned unreachable by one cycle and guarded by a bound
  assertion (`make bench-checks`), and one more reasoned not visible at the
  ports (`tb/README.rst`). The bench's bounds on `fb_ready`, the edge rounds
  of the `hazards` run and the entry-20 case of the `deadlines` run rest on
  readings of the specification, listed there.
- Interface gives no status bound for a job whose pass is still running two
  cycles after the word that expires it, because the end of a pass is not
  seen at the ports. The bench judges the bound only for jobs that ran no
  pass, and its back-pressure terms are judged but not reached
  (`runs/status_bound.rst`).
- The rtl check rests on random cycles for 30 or 31 of its compare points,
  by configuration.
- The open extractor of sign-off loses a junction where five wire ends and
  vias of one net meet, depending on the order of the net's paths in the
  DEF, and so split one net of the grade that is connected in the layout.
  The grade's closing stage routes such nets again and checks the result
  with the open extractor. The smallest case is kept (`make
  open-split-case`, `runs/split_net.rst`).
- The RTL has repeated port-list and declaration patterns; it is frozen, so
  they were left.

- The low-power stepping is not signed off on one item. With no mutant on,
  the locked bench's `powerup` run fails on the stepping's RTL as the
  mutant check flattens it, because its two-state start draw leaves the
  ring's reset synchroniser at 0 and the ring's flops without a reset edge.
  The same check of `ring_so` fails on the final revision's RTL and on the
  stepping's with other draws, so it is the bench's weakness; the bench is
  locked for this release. The item stands in `signoff/pending`, and
  `make mutants-lowpower-draw` gives the stepping's mutant figures from the
  draw of seed 8 (`runs/lowpower.rst`, Mutants; `tb/README.rst`).
- The bench does not see a stepping gate that misses a write strobe of the
  job intake; the proof against the final revision's RTL finds it
  (`make lowpower-equiv`).
- The stepping still clocks 797 flip-flops in every cycle (3.37 mW), whose
  gating would change what they hold while unused and needs a proof of its
  own. Its density and extra DRC rules were not run.

`signoff/pending` holds the stepping's mutant item alone.

## Use

The test command, which CI runs on every landing:

    make ci

It runs the sign-off command on the lock, the design description, every
bench run, the mutants and coverage, for the design and for the patched
benches of the status change (`signoff/ice_meco1.toml`) and of the speed
grade at 32 clocks a chip (`signoff/ice_grade32.toml`), the low-power
stepping's bench (`signoff/ice_lowpower.toml`) and its mutants and coverage
on the copy of `make mutants-lowpower-draw`, side by side with the bench
runs that carry the assertions bound into the design. It then runs
the bench with the expiry bound one cycle tighter, which must fail
(`make bench-expiry-tight`), then synthesis, floorplan and placement with
the checks of constraints, macros, supplies, equivalence and floorplan (each
also on a bad input), then the early sign-off run on the placed design.

`make signoff` rebuilds the layout from the committed files to GDS, proves
the final netlist equal to the RTL, writes the views, runs the whole
sign-off command and then the project's four-state and shift checks on the
final netlist. It also builds the layouts of the speed grade and of the
low-power stepping. It then runs the clock raise's round, the spare-cell
stage and the status change, proves each equal to its RTL (the frozen one,
or the patched one for the change, the grade and the stepping, which is also
proved against the final revision's RTL) and signs off these three, the
grade and the stepping, two at a time, with the same checks and the
stepping's power goal. `make handoff` writes the views of the three
revisions, the grade and the stepping into `build/views`, with the clock
gating report. `make drc-extra-NAME` (`ice`, `ice_eco1`, `ice_spares`,
`ice_meco1`, `ice_grade32`, `ice_lowpower`) runs the kit's
extra DRC rules on one layout (about 100 minutes on one core). Other targets: `make
synth`, `make floorplan`, `make place`, `make place-report`, `make cts`,
`make global-route`, `make route`, `make final`, `make eco-round1`, `make
eco-spares`, `make eco-status`, `make spares-picture`, `make meco-src`,
`make meco-bench-netlist`, `make meco-bench-unpatched`, `make grade-place`,
`make grade-global-route`, `make grade-final`, `make grade-spares`, `make
grade-close`, `make bench-grade32`, `make function-meco1`, `make
function-grade32`, `make port-arcs-grade32` (the grade's models against a
sign-off run), `make open-split-case`, `make lowpower-src`, `make lowpower-place`,
`make lowpower-cts`, `make lowpower-final`, `make lowpower-spares`, `make
lowpower-close`, `make lowpower-equiv`, `make lowpower-gates` (the gates
against their registers), `make bench-lowpower`, `make function-lowpower`,
`make mutants-lowpower-draw`, `make outline`, `make model`
(Murphi models; needs the Debian package `rumur`), `make xcheck`, `make
scan-sim`, `make mutants` and `make coverage`.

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
| `scripts/` | floorplan check, power breakdown and the stepping's power goal, code tables |
| `model/` | Murphi models of the residual ordering |
| `constraints/` | one SDC per mode |
| `flow/` | flow settings and hooks, the speed grade's and the stepping's settings, views and reports |
| `tools/` | the commands of the programs, by step |
| `eco/` | the clock raise's timing round, the spare-cell stage, the status change and its patch, the speed grade's closing stage, the stepping's clock-gate patch and closing stage |
| `designs/` | the design descriptions of the raised revision, the status change, the speed grade and the stepping |
| `signoff/` | sign-off configuration, locked limits |
| `views/` | committed LEF and Liberty views of the three revisions, the speed grade and the stepping |
| `doc/` | specification (plan, interface, residual controller, regeneration), integration notes, design review |
| `runs/` | run table, records and the recorded sign-off figures |
