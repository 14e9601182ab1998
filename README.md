# Kamancheh-ICE

Kamancheh-ICE is the uplink interference-cancellation engine of a WCDMA NodeB
baseband chip, in IHP SG13G2. For every job that the demodulator posts, it
regenerates one user's signal finger by finger and antenna by antenna, from
the hard decisions, the channel weights and the user's long scrambling code,
and subtracts it from a circular residual of 8,192 chips of antenna samples,
which the finger bank reads through a fixed five-cycle port. The chip holds
six engines, one per cell. The engine is one flat level, `ice`, with the top
module `ice_top`, ten SRAM macros and about 36,000 cells.

![final revision with spare cells](doc/images/ice_spares.png)

The final revision with spare cells, as laid out in release 1.8: six
1024x64 banks along the north and south edges and two in the middle of the
band, the decision memory and the user table at the west end, the finger
port at the east end, and the 173 spare groups in red. The other layouts
have pictures in `doc/images/` and their run records (`runs/`).

Eight layouts are delivered, each with its own sign-off configuration in
`signoff/`. The specification names two revisions, the base revision at
99.84 MHz and the final revision at 103.68 MHz; the later layouts came in
releases of their own. Release 1.8 laid every one of them out again with
the mended scheduler (`runs/expiry_mark.rst`):

| Layout | Clock | Configuration | Release | Setup, hold (slow) | Record |
|---|---|---|---|---|---|
| base revision | 99.84 MHz, 26 clocks a chip | `ice` | 1.0 | +1.001, +0.304 ns | `runs/first_full_pass.rst` |
| final revision, one timing ECO round | 103.68 MHz, 27 clocks a chip | `ice_eco1` | 1.0 | +1.238, +0.304 ns | `runs/eco_round1.rst` |
| final revision with spare cells | 103.68 MHz | `ice_spares` | 1.1 | +1.235, +0.305 ns | `runs/spares_status_codes.rst` |
| final revision with spares, after a metal-only change of the status word | 103.68 MHz | `ice_meco1` | 1.1 | +0.612, +0.305 ns | `runs/spares_status_codes.rst` |
| speed grade, a new layout | 122.88 MHz, 32 clocks a chip | `ice_grade32` | 1.2 | +0.531, +0.325 ns | `runs/speed_grade.rst` |
| low-power stepping, clock gates on 2,300 more flip-flops, 26.4 mW | 103.68 MHz | `ice_lowpower` | 1.4 | +1.309, +0.215 ns | `runs/lowpower.rst` |
| tall derivative of the stepping, 1.6:1 taller than wide | 103.68 MHz | `ice_tall` | 1.5 | +0.377, +0.300 ns | `runs/tall.rst` |
| deep-residual derivative of the stepping, 16,384 chips in 2048x64 banks, with the banks' own clock tree | 103.68 MHz | `ice_deep` | 1.6, laid out again in 1.7 | +0.357, +0.290 ns | `runs/deep.rst` |

The RTL is frozen at commit 0c779eb. Every layout applies
`eco/expiry.patch`, the mend of the scheduler, to a copy first (`make
ice-src` for the base revision and the layouts made from it). The status
change, the grade, the stepping and the derivatives apply
`eco/status_codes.patch` after it, the stepping and the derivatives
`eco/lowpower.patch` next, and the deep-residual derivative `eco/deep.patch`
last. No ECO script or patch of the earlier releases fell out of use. The history of the releases
is in `runs/README.rst` (Releases).

## Targets and results

The two revisions that the specification names. Every later layout meets the
same targets with the exceptions in its record (the speed grade's clock and
budgets, the tall derivative's outline and pin sides, the deep-residual
derivative's residual and die).

| Target | Specification | Base revision, 99.84 MHz | Final revision, 103.68 MHz |
|---|---|---|---|
| clock | 99.84 MHz at netlist freeze, 103.68 MHz after the ECO; the grade 122.88 MHz | setup +1.001 ns at slow, +3.369 ns at fast, extracted, 5% OCV | setup +1.238 ns at slow, +3.182 ns at fast |
| hold, slow and fast | met | +0.304 ns, +0.070 ns | +0.304 ns, +0.088 ns |
| ECO | at most 3 rounds, 4% of instances, equal to the frozen RTL | - | 1 round, 1,428 of 46,295 instances (3.08%), proved equal; +0.630 ns before it |
| uncontended pass | 640 cycles (plan: 641 or 642 from the pulse tails) | 641 at 26 clocks a chip, 642 at 27 | 641 at 26 clocks a chip, 642 at 27 |
| sustained workload | at most 720 cycles a pass | 669 at 26 clocks a chip, 668 at 27, on the RTL and both netlists | 669 and 668, on the RTL and both netlists |
| status of an expired job | Interface: at most 68 cycles after the expiring word alone, 100 in a group (40 until release 1.2) | 68 of 68 and 100 of 100 reached, never exceeded (bench, 26 and 27 clocks a chip) | the same RTL and bench |
| utilization | 56% | 56.2% | 56.4% |
| outline | 1.6:1, wider than tall; die at most 5,785,500 um2 | core 3016.8 x 1882.4 um (1.603:1), die 3037 x 1905 um (5,785,485 um2) | the same |
| cells | about 31,000 planned, 62,000 ceiling | 36,234 synthesized, 45,392 placed with scan, tree, repair and ties | 46,295 placed |
| port budgets and skew | job, stat 4.8 ns; ant 4.3 ns; fb 3.9 ns; ring 16 ns (at 103.68 MHz, same fractions at 99.84) | met; port skew 0.139 ns | met; port skew 0.151 ns |
| routing layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | signals Metal2 to Metal5, nothing above | the same |
| static IR drop | 3% per rail, base held to 2.888% | 0.072% | 0.076% at 27 clocks a chip |
| DRC, LVS, antennas | clean | clean; the kit's extra rules not run on the layout of release 1.8 | clean; the same |
| scan | 16 chains on `clk`, 1 on `ring_clk` | 16 of 450 or 451 flops, 1 of 206; shift simulation passes | the same |
| power | | 34.8 mW, sustained workload at 26 clocks a chip, typical corner | 37.0 mW at 27 clocks a chip |
| bench quality | 26 of 30 and 14 of 20 mutants, 90% of lines and branches | 29 of 30 and 17 of 20 caught; lines 99.4%, branches 99.0%; 14 of 14 faults caught | 29 of 30 and 17 of 20 caught at 9.645 ns; lines 99.4%, branches 99.0% |

## Status

This is release 1.8. Its release run stayed in one clean clone at commit
81a2dc0 from start to end: `make signoff SIGNOFF_FLAGS=--release` exited 0
with SIGNOFF PASS on all eight configurations, each a release run, and `make
handoff` wrote the views (`runs/release_1_8.rst`). The figures in this README
come from that run, and later commits add only records and a CI test fix.

Release 1.8 mends the scheduler in every layout. Before it, an expired job
whose status word waited for a full queue was judged again in every sweep,
and once the chip count ran about 32,768 chips past it the job read as
waiting, was never reported, and later ran its remaining passes on new
samples. The scheduler now marks an entry when a sweep first finds it
expired (Plan, Time base and windows). The frozen RTL is unchanged and
`eco/expiry.patch` is applied to a copy. The bench's `deadlines` run ends
with jobs held by a full queue until the differences turn, and `make
bench-held-expiry-unmended` sees that phase fail on the frozen RTL. The spare
cells could not carry the mend (32 flip-flops near the scheduler, with 13
groups within 300 um of it), so all eight layouts were laid out again, the
spare-cell and status-change layouts through the same stages from the new
base revision. The base now takes its pins from the released abstract and
keeps a buffer at each input, one far clock sink got a buffer of its own,
the final revision and the tall derivative place spares on 150 um tiles, and
the status change's script follows the new netlist (`runs/expiry_mark.rst`).
Interface also states the first two clock edges after each reset, the need
for `ring_clk` to run, entry allocation, pass order and the ring's crossing
bound in periods.

Release 1.7 laid the deep-residual derivative out again with a balanced
clock tree of its own for the banks' clock pins (`runs/deep.rst`, Release
1.7). Release 1.6 added the derivative, whose residual holds 16,384 chips in
eight 2048x64 banks, so that a deadline may lead the front end by 13,824
chips. The die is 3804 x 2385 um (9,072,540 um2, at most 9,250,000 allowed).
In release 1.8 its setup is +0.357 ns, hold +0.040 ns, the workload's power
28.350 mW, and the pass 669 cycles sustained and 642 uncontended.

Closed: the specification (`doc/`), the model checks of the residual
ordering (`make model`, outside CI), the RTL (frozen, with the mend of the
scheduler as a patch), the reference model
and the self-checking testbench (12 runs), the constraints for `func` and
`shift`, every layout above with SIGNOFF PASS, the design reviews
(`doc/design_review.rst`), and the hand-off views of every layout (LEF and
Liberty at the slow, typical and fast corners committed in `views/`, and
`make handoff` for the GDS, SPEF, netlists and SDC).

Open, and known weaknesses:

- The deep-residual derivative's read from its banks keeps +0.357 ns at the
  slow corner, against the aim of +0.70 ns of release 1.7. With the
  flip-flops at their own insertion delay the banks' pins lead by about 1.0
  ns, and +0.70 ns needs about 1.31 ns; three other trees were measured and
  led less (`runs/deep.rst`, Release 1.7).
- The kit's density rules have not been run on any layout; the block is
  handed over without metal fill. The kit's extra DRC rules are outside the
  configured runs. They ran once on every GDS up to release 1.7
  (`runs/extra_drc.rst`; on release 1.7's deep-residual derivative with no
  marker in 13,727 s), and have not been run on the eight
  GDS files of release 1.8, since they take 100 minutes to over three and a
  half hours each on one core.
- The tall derivative's setup fell from +0.865 ns to +0.377 ns and the status
  change's from +1.120 ns to +0.612 ns with the new layouts; round 1 of the
  raise, which keeps 1.1 ns of setup at 9.645 ns, now touches 1,428
  instances, against 25 before, although the base layout had +0.630 ns at
  9.645 ns before it (`runs/expiry_mark.rst`).
- The held-expiry phase reads the held jobs' passes 2,000 cycles after the
  last expiry, so a pass that starts after its job's expiry and ends before
  those reads is not told apart, and the run ends before the frozen
  scheduler would run a held job's passes again (`tb/README.rst`, Held
  expiry). The bench's fast fill sends antenna words 8 cycles apart, below
  the least spacing of 12 cycles in Interface (Time base).
- The timing models leave the 5% OCV derate out of their clock-to-output
  arcs, for the chip to apply, and carry a guard band for the difference
  between the router's extractor and sign-off's (`runs/handoff_views.rst`).
  Compared with sign-off at every corner and both checks on release 1.7's
  layouts, the minimum clock-to-output arcs of the slow models were up to
  0.021 ns short and those of the typical models 0.002 ns, on every layout
  but the tall derivative; the integration notes ask the chip for 0.03 ns
  more on those arcs, and `make port-arcs-corners` fails until the band
  changes (`runs/model_corners.rst`). The comparison was not run on the
  models of release 1.8.
- Four mutants survive on the revisions and the grade, and three of them on
  the stepping and both derivatives: two reasoned to change no output, not
  proved, one whose state is reasoned unreachable by one cycle and guarded by
  a bound assertion (`make bench-checks`), and one more reasoned not visible
  at the ports (`tb/README.rst`). Interface gives no status bound for a job whose
  pass is still running when it expires, and the bench's back-pressure terms
  of that bound are judged but not reached (`runs/status_bound.rst`).
- The rtl check rests on random cycles for about 33 of its 25,206 to
  25,303 compare points, by configuration (33 on the base revision and the
  deep-residual derivative in the recorded runs of release 1.8).
- The open extractor of sign-off loses a junction where five wire ends and
  vias of one net meet (`runs/split_net.rst`). The closing stages of the
  grade, the stepping and the derivative route such nets again, and the
  derivative's also moves the driver of a net that stays split.
- The stepping and the derivatives still clock 797 flip-flops in every cycle
  (3.37 mW in the stepping).
- With the held-expiry phase the twelve bench runs take up to 43 s together
  in sign-off on a loaded machine (33 to 43 s by layout in the release run,
  43.3 s on the deep-residual derivative), over the 40 s that keep the gate
  simulation and mutants short (`tb/README.rst`).
- The RTL has repeated port-list and declaration patterns; it is frozen, so
  they were left.

`signoff/pending` is empty.

## Use

The test command, which CI runs on every landing:

    make ci

It runs the sign-off command on the lock, the design description, every
bench run, the mutants and coverage, for the design and for the patched
benches of the status change, the speed grade, the stepping and the
deep-residual derivative, the powerup run from 32 start draws on each, then
the bench with the expiry bound one cycle tighter, which must fail, the
held-expiry phase on the frozen RTL without the mend, which must fail, the
power goal's check on reports written to fail it, synthesis, floorplan and
placement of the design and of both derivatives with the checks of
constraints, macros, supplies, equivalence and floorplan (each also on a bad
input), and the early sign-off run on each placed layout.

`make signoff` rebuilds every layout from the committed files to GDS, ECOs
included, proves each netlist equal to its RTL, writes the views, and runs
the sign-off command and the project's four-state and shift checks on each,
and on the deep-residual derivative each bank's clock lead at both corners
(`make deep-clock-lead`). `make signoff SIGNOFF_FLAGS=--release` makes every
sign-off run a release run.
`make handoff` writes the views of every layout into `build/views`, and `make
port-arcs-corners` compares one layout's models with a sign-off run at every
corner (`runs/model_corners.rst`). `make
drc-extra-NAME` runs the kit's extra DRC rules on one layout (100 to 130
minutes on one core, and over three and a half hours with 8 GB on the
deep-residual derivative). `make signoff` runs two sign-off runs at a time,
each of up to 12 GB, and needs the machine's memory to itself. The stages of each layout have targets of their own
(`make place`, `make lowpower-close`, `make tall-close`, `make deep-place`,
`make deep-close` and the like, in `flow/*.mk` and `eco/eco.mk`).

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
| `scripts/` | floorplan check, power breakdown and the power goal, code tables |
| `model/` | Murphi models of the residual ordering |
| `constraints/` | one SDC per mode |
| `flow/` | flow settings and hooks of each layout, views and reports |
| `tools/` | the commands of the programs, by step |
| `eco/` | timing round, spare stage, status change and its patch, closing stages, the stepping's patch |
| `designs/` | design descriptions of the patched configurations |
| `signoff/` | sign-off configurations, the specification's limits |
| `views/` | committed LEF and Liberty views of every layout |
| `doc/` | specification (plan, interface, residual controller, regeneration), integration notes, design review |
| `runs/` | run table, releases, records and the recorded sign-off figures |
