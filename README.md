# Kamancheh-ICE

Kamancheh-ICE is the uplink interference-cancellation engine of a WCDMA NodeB
baseband chip, in IHP SG13G2. For every job that the demodulator posts, it
regenerates one user's signal finger by finger and antenna by antenna, from
the hard decisions, the channel weights and the user's long scrambling code,
and subtracts it from a circular residual of 8,192 chips of antenna samples,
which the finger bank reads through a fixed five-cycle port. The chip holds
six engines, one per cell. The engine is one flat level, `ice`, with the top
module `ice_top`, ten SRAM macros and about 36,000 cells.

![deep-residual derivative](doc/images/ice_deep.png)

The deep-residual derivative, as laid out again in release 1.7: eight
2048x64 banks in two rows facing the band between them, a middle column for
the south pins and the clock, the decision memory and the user table at the
band's west end, and the spare groups in red. The other layouts have pictures in their run
records (`runs/`).

Eight layouts are delivered, each with its own sign-off configuration in
`signoff/`. The specification names two revisions, the base revision at
99.84 MHz and the final revision at 103.68 MHz; the later layouts came in
releases of their own:

| Layout | Clock | Configuration | Release | Setup, hold (slow) | Record |
|---|---|---|---|---|---|
| base revision | 99.84 MHz, 26 clocks a chip | `ice` | 1.0 | +1.149, +0.255 ns | `runs/first_full_pass.rst` |
| final revision, one timing ECO round | 103.68 MHz, 27 clocks a chip | `ice_eco1` | 1.0 | +1.120, +0.255 ns | `runs/eco_round1.rst` |
| final revision with spare cells | 103.68 MHz | `ice_spares` | 1.1 | +1.120, +0.255 ns | `runs/spares_status_codes.rst` |
| final revision with spares, after a metal-only change of the status word | 103.68 MHz | `ice_meco1` | 1.1 | +1.120, +0.256 ns | `runs/spares_status_codes.rst` |
| speed grade, a new layout | 122.88 MHz, 32 clocks a chip | `ice_grade32` | 1.2 | +0.433, +0.271 ns | `runs/speed_grade.rst` |
| low-power stepping, clock gates on 2,300 more flip-flops, 26.2 mW | 103.68 MHz | `ice_lowpower` | 1.4 | +0.939, +0.278 ns | `runs/lowpower.rst` |
| tall derivative of the stepping, 1.6:1 taller than wide | 103.68 MHz | `ice_tall` | 1.5 | +0.865, +0.279 ns | `runs/tall.rst` |
| deep-residual derivative of the stepping, 16,384 chips in 2048x64 banks, with the banks' own clock tree | 103.68 MHz | `ice_deep` | 1.6, laid out again in 1.7 | +0.332, +0.310 ns | `runs/deep.rst` |

The RTL is frozen at commit 0c779eb. The status change, the grade, the
stepping and the derivatives apply `eco/status_codes.patch` to a copy, the
stepping and the derivatives `eco/lowpower.patch` after it, and the
deep-residual derivative `eco/deep.patch` last. The history of the releases
is in `runs/README.rst` (Releases).

## Targets and results

The two revisions that the specification names. Every later layout meets the
same targets with the exceptions in its record (the speed grade's clock and
budgets, the tall derivative's outline and pin sides, the deep-residual
derivative's residual and die).

| Target | Specification | Base revision, 99.84 MHz | Final revision, 103.68 MHz |
|---|---|---|---|
| clock | 99.84 MHz at netlist freeze, 103.68 MHz after the ECO; the grade 122.88 MHz | setup +1.149 ns at slow, +3.488 ns at fast, extracted, 5% OCV | setup +1.120 ns at slow, +3.302 ns at fast |
| hold, slow and fast | met | +0.255 ns, +0.064 ns | +0.255 ns, +0.076 ns |
| ECO | at most 3 rounds, 4% of instances, equal to the frozen RTL | - | 1 round, 25 of 44,770 instances (0.056%), proved equal |
| uncontended pass | 640 cycles (plan: 641 or 642 from the pulse tails) | 641 at 26 clocks a chip, 642 at 27 | 641 at 26 clocks a chip, 642 at 27 |
| sustained workload | at most 720 cycles a pass | 669 at 26 clocks a chip, 668 at 27, on the RTL and both netlists | 669 and 668, on the RTL and both netlists |
| status of an expired job | Interface: at most 68 cycles after the expiring word alone, 100 in a group (40 until release 1.2) | 68 of 68 and 100 of 100 reached, never exceeded (bench, 26 and 27 clocks a chip) | the same RTL and bench |
| utilization | 56% | 56.1% | 56.1% |
| outline | 1.6:1, wider than tall; die at most 5,785,500 um2 | core 3016.8 x 1882.4 um (1.603:1), die 3037 x 1905 um (5,785,485 um2) | the same |
| cells | about 31,000 planned, 62,000 ceiling | 35,818 synthesized, 44,760 placed with scan, tree, repair and ties | 44,763 placed |
| port budgets and skew | job, stat 4.8 ns; ant 4.3 ns; fb 3.9 ns; ring 16 ns (at 103.68 MHz, same fractions at 99.84) | met; port skew 0.110 ns | met; port skew 0.110 ns |
| routing layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | signals Metal2 to Metal5, nothing above | the same |
| static IR drop | 3% per rail, base held to 2.888% | 0.088% | 0.093% at 27 clocks a chip |
| DRC, LVS, antennas | clean | clean; the kit's extra rules also clean (one run) | clean; extra rules also clean (one run) |
| scan | 16 chains on `clk`, 1 on `ring_clk` | 16 of 448 or 449 flops, 1 of 206; shift simulation passes | the same |
| power | | 34.6 mW, sustained workload at 26 clocks a chip, typical corner | 36.7 mW at 27 clocks a chip (36.5 at 26 until 1.3) |
| bench quality | 26 of 30 and 14 of 20 mutants, 90% of lines and branches | 29 of 30 and 17 of 20 caught; lines 99.4%, branches 98.9%; 13 of 13 faults caught | 29 of 30 and 17 of 20 caught at 9.645 ns; lines 99.4%, branches 98.9% |

## Status

This is release 1.7, tagged `v1.7`. Its release run stayed in one clean
clone at commit 3fbda8b from start to end: `make signoff` exited 0 with
SIGNOFF PASS on all eight configurations, `make handoff` wrote the views,
and `signoff run --release` gave SIGNOFF PASS on all eight
(`runs/release_1_7.rst`). The figures in this README come from that run.

Release 1.7 lays the deep-residual derivative out again, with a balanced
clock tree of its own for the banks' clock pins and nothing added on the
flip-flops' trunk, where release 1.6 delayed every flip-flop by 19 buffers
(Plan, Deep-residual derivative, Clock; `runs/deep.rst`, Release 1.7). The
flip-flops' insertion delay is 1.791 ns at the slow corner and 0.809 ns at
the fast one (3.520 and 1.593 ns in 1.6), the clock skew 0.295 ns, the port
skew 0.120 ns, and every bank's clock pin leads the flip-flops by 0.944 to
1.025 ns (slow) and 0.306 to 0.367 ns (fast). Setup is +0.332 ns and hold
+0.041 ns, and the standard cells take 19.603 mW in the workload, 1.023 mW
less than in 1.6. The release also compares every layout's models with
sign-off at both checks and all three corners (`runs/model_corners.rst`).
Every other layout is unchanged, with the figures of release 1.6.

Release 1.6 added the deep-residual derivative (`runs/deep.rst`). Its
residual holds 16,384 chips in eight 2048x64 banks, so that a deadline may
lead the front end by 13,824 chips. The die is 3804 x 2385 um (9,072,540
um2, at most 9,250,000 allowed), at 56.26% utilization in 1.6 and 56.21% in
1.7. In 1.6 setup was +0.764 ns and hold +0.049 ns at 103.68 MHz, the
workload's power 29.266 mW (8.640 mW in the SRAMs, 20.626 mW in the standard
cells against the goal of 25.771), the static IR drop 0.103% (0.086% in 1.7),
and the pass 669 cycles sustained and 642 uncontended in both. Release 1.6
also regenerated the hand-off models of every layout with the kit's cut
resistances and a stated guard band (`runs/handoff_views.rst`).

Closed: the specification (`doc/`), the model checks of the residual
ordering (`make model`, outside CI), the RTL (frozen), the reference model
and the self-checking testbench (12 runs), the constraints for `func` and
`shift`, every layout above with SIGNOFF PASS, the design reviews
(`doc/design_review.rst`), and the hand-off views of every layout (LEF and
Liberty at the slow, typical and fast corners committed in `views/`, and
`make handoff` for the GDS, SPEF, netlists and SDC).

Open, and known weaknesses:

- The deep-residual derivative's read from its banks keeps +0.332 ns at the
  slow corner, against the aim of +0.70 ns for release 1.7. With the
  flip-flops at their own insertion delay the banks' pins lead by about 1.0
  ns, and +0.70 ns needs about 1.31 ns; three other trees were measured and
  led less (`runs/deep.rst`, Release 1.7).

- The kit's density rules have not been run on any layout; the block is
  handed over without metal fill. The kit's extra DRC rules are outside the
  configured runs. They were run once on each GDS except the deep-residual
  derivative's: on release 1.6's they were stopped on memory before their
  extra group ended, and on release 1.7's they have not been run yet, since
  they take over three and a half hours alone on the machine
  (`runs/extra_drc.rst`).
- The timing models leave the 5% OCV derate out of their clock-to-output
  arcs, for the chip to apply, and carry a guard band for the difference
  between the router's extractor and sign-off's (`runs/handoff_views.rst`).
  Compared with sign-off at every corner and both checks, the minimum
  clock-to-output arcs of the slow models are up to 0.021 ns short and those
  of the typical models 0.002 ns, on every layout but the tall derivative;
  the integration notes ask the chip for 0.03 ns more on those arcs, and
  `make port-arcs-corners` fails until the band changes
  (`runs/model_corners.rst`).
- Four mutants survive on the revisions and the grade, and three of them on
  the stepping and both derivatives: two reasoned to change no output, not
  proved, one whose state is reasoned unreachable by one cycle and guarded by
  a bound assertion (`make bench-checks`), and one more reasoned not visible
  at the ports (`tb/README.rst`). Interface gives no status bound for a job whose
  pass is still running when it expires, and the bench's back-pressure terms
  of that bound are judged but not reached (`runs/status_bound.rst`).
- The rtl check rests on random cycles for 30 to 36 of its 25,110 to
  25,207 compare points, by configuration, in the release run of 1.7.
- The open extractor of sign-off loses a junction where five wire ends and
  vias of one net meet (`runs/split_net.rst`). The closing stages of the
  grade, the stepping and the derivative route such nets again, and the
  derivative's also moves the driver of a net that stays split.
- The stepping and the derivatives still clock 797 flip-flops in every cycle
  (3.37 mW in the stepping).
- The deep-residual derivative's twelve bench runs take 43 s together in
  sign-off, over the 40 s that keep the gate simulation and mutants short
  (`tb/README.rst`).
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
power goal's check on reports written to fail it, synthesis, floorplan and
placement of the design and of both derivatives with the checks of
constraints, macros, supplies, equivalence and floorplan (each also on a bad
input), and the early sign-off run on each placed layout.

`make signoff` rebuilds every layout from the committed files to GDS, ECOs
included, proves each netlist equal to its RTL, writes the views, and runs
the sign-off command and the project's four-state and shift checks on each,
and on the deep-residual derivative each bank's clock lead at both corners
(`make deep-clock-lead`).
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
