Runs
====

Each row is a run that decided something. Slacks are at the slow corner
(``slow_1p08V_125C``) in mode ``func`` at 10.016 ns, with 5% OCV and the
setup uncertainty of 0.3 ns, unless the record says otherwise. Hold at
placement is with ideal clocks, and after the tree it is the worst of the
slow and fast corners. Overflow is the global router's estimate on
the placed design. The commit is the one whose files the run built, and a
hyphen marks a figure that the stage does not give.

=====================  =========  ================  ========  =======  =========  ==========  =====  ============
Run                    Commit     Stage reached     WNS (ns)  TNS      Hold (ns)  Overflow    DRC    Cell area
=====================  =========  ================  ========  =======  =========  ==========  =====  ============
trial synthesis        83f8146    synthesis         -1.86 e   -        -          -           -      38,986 cells
first placement        83f8146 s  detailed place    +1.24     0        -0.625     61 tracks   -      1.034 mm2
channel trials         83f8146 s  detailed place    see text  -        -          see text    -      -
placement, 4 taps      e155be3    detailed place    +1.18     0        -0.629     3 edges     -      0.801 mm2
placement, chain ends  482605b    detailed place    +0.83     0        -0.647     107 edges   -      0.802 mm2
first full pass        d81f2b1    sign-off, GDS     +1.149    0        +0.064     8 edges     0      0.831 mm2
clock raise, round 1   c4aaec4    ECO sign-off      +1.120 r  0        +0.076     -           0      25 touched
hand-off views         bebfad7    views             see text  -        -          -           -      -
extra DRC rules        bebfad7    DRC, both GDS     -         -        -          -           0      -
bench and faults, 26   a0ec546    sign-off          +1.149    0        +0.064     -           0      0.831 mm2
bench and faults, 27   a0ec546    ECO sign-off      +1.120 r  0        +0.076     -           0      25 touched
release 1.0            87049ea    clean clone       +1.149    0        +0.064     -           0      0.831 mm2
spare cells            5ed89dd    ECO sign-off      +1.120 r  0        +0.076     -           0      903 added
status change, first   5ed89dd    ECO timing        +0.677 r  0        +0.076     -           0      0 touched
status change, spread  317828d    ECO timing        +0.855 r  0        +0.076     -           0      0 touched
status change          8fce377    ECO sign-off      +1.120 r  0        +0.076     -           0      0 touched
release 1.1            aa42238    clean clone       +1.120 r  0        +0.064     -           0      45,666 cells
grade, placement       e17da5b    detailed place    -0.37 g   -215.1   -0.671     -           -      36,015 synth
grade, global route    e17da5b    global route      +0.72 g   0        +0.100     0           -      3.193 mm2 d
grade, first sign-off  e17da5b    sign-off          +0.083 g  0        +0.271 c   -           0      2 checks fail
grade, closed          5459daa    sign-off          +0.433 g  0        +0.096     -           0      46,682 cells
extra DRC rules, 1.2   c3e0bc6    DRC, three GDS    -         -        -          -           0 x    -
release 1.2            1b7b2ed    clean clone       +0.433 g  0        +0.064     -           0      46,682 cells
status bound, 40       77d88d9    bench             -         -        -          -           -      -
status bound, new      bd4fe3e    bench             -         -        -          -           -      -
grade's split net      1b7b2ed    extraction        -         -        -          -           -      -
power at 27 clocks     a596ca2    power, released   -         -        -          -           -      36.727 mW w
stepping, gates        b17d62f    sign-off, GDS     +0.593 r  0        +0.088     -           0      26.826 mW w
stepping, tree         dc2d441    sign-off, GDS     +0.939 r  0        +0.067     -           0      26.192 mW w
grade's models         1b7b2ed    views             see text  -        -          -           -      -
release 1.3            bd7ddd5    clean clone, CI   -         -        -          -           -      -
release 1.4            62e33eb    clean clone       +0.433 g  0        +0.064     -           0      26.192 mW w
tall, placement 1      f8a34f0 t  detailed place    +0.746 r  0        -0.638     4,234 t     -      -
tall, placement 2      f8a34f0 t  detailed place    -1.310 r  -32.216  -0.658     1,912 t     -      -
tall, placement 3      f8a34f0 t  detailed place    +0.663 r  0        -0.625     31 t        -      -
tall, placement 4      f8a34f0 t  detailed place    +0.109 r  0        -0.634     194 t       -      -
tall, global route     f8a34f0 t  global route      +0.82 r   0        +0.07      210 t       -      3.192 mm2 d
tall, first sign-off   b385fdb    sign-off, GDS     +0.865 r  0        +0.102     -           0      26.209 mW w
tall, recorded         ebc399b    sign-off, GDS     +0.865 r  0        +0.102     -           0      26.209 mW w
extra DRC rules, 1.5   b385fdb    DRC, two GDS      -         -        -          -           0 x    -
release 1.5            5f41a19    clean clone       +0.433 g  0        +0.064     -           0      26.209 mW w
deep, placement        fd5837f t  detailed place    -0.463 i  -468.6   -0.633     -           -      36,174 synth
deep, global route     fd5837f t  global route      +0.68 r   0        +0.09      0 t         -      5.007 mm2 d
deep, first sign-off   fd5837f t  sign-off, GDS     +0.422 r  0        +0.049     -           0      1 check fails
deep, closed           87946ae    sign-off, GDS     +0.764 r  0        +0.049     -           0      29.266 mW w
deep, recorded         e112640    sign-off, GDS     +0.764 r  0        +0.049     -           0      29.266 mW w
release 1.6            00efde0    clean clone       +0.433 g  0        +0.049     -           0      29.266 mW w
extra DRC rules, 1.6   455eeae    DRC, stopped      -         -        -          -           -      -
deep 1.7, H of buf_16  8b26cbd t  global route      +0.18 r   0        +0.10      0           -      -
deep 1.7, H of inv_16  8b26cbd t  global route      +0.40 r   0        +0.10      0           -      -
deep 1.7, trunk        8b26cbd t  global route      +0.27 r   0        +0.10      0           -      -
deep 1.7, taken tree   8b26cbd t  global route      +0.39 r   0        +0.10      0           -      -
deep 1.7, closed       afdf021    sign-off, timing  +0.332 r  0        +0.041     -           -      -
deep 1.7, recorded     eb62f2e    sign-off, GDS     +0.332 r  0        +0.041     -           0      28.243 mW w
models, every corner   e16a1c0    views             see text  -        -          -           -      -
release 1.7            3fbda8b    clean clone       +0.332 r  0        +0.041     -           0      28.243 mW w
extra DRC rules, 1.7   2eb1bd4    DRC, deep GDS     -         -        -          -           0      -
held expiry, bench     77b03e8 t  bench             -         -        -          -           -      -
1.8 base, first        0d47350 t  sign-off, GDS     see text  0        -0.045     -           0      2 checks fail
1.8 base, second       0d47350 t  sign-off, timing  see text  0        +0.070     -           -      1 check fails
1.8 base, recorded     81a2dc0 t  sign-off, GDS     +1.001    0        +0.070     -           0      0.838 mm2
1.8 round 1, recorded  81a2dc0 t  ECO sign-off      +1.238 r  0        +0.088     -           0      1,428 touched
1.8 spares, recorded   81a2dc0 t  ECO sign-off      +1.235 r  0        +0.088     -           0      1,211 added
1.8 status, recorded   81a2dc0 t  ECO sign-off      +0.612 r  0        +0.088     -           0      15 spares
1.8 grade, recorded    81a2dc0 t  sign-off, GDS     +0.531 g  0        +0.098     -           0      42.960 mW w
1.8 stepping, recorded 81a2dc0 t  sign-off, GDS     +1.309 r  0        +0.058     -           0      26.398 mW w
1.8 tall, recorded     81a2dc0 t  sign-off, GDS     +0.377 r  0        +0.086     -           0      26.336 mW w
1.8 deep, recorded     81a2dc0 t  sign-off, GDS     +0.357 r  0        +0.040     -           0      28.350 mW w
=====================  =========  ================  ========  =======  =========  ==========  =====  ============

``r`` marks a slack at the raised clock, 9.645 ns, and ``g`` at the speed
grade's, 8.138 ns; ``i`` marks the derivative's slack with ideal clocks, before
the SRAM clock's advance. ``c`` after a hold figure marks the slow corner alone,
``d`` the design area with the macros, ``w`` the power on the sustained
workload at 27 clocks a chip in place of an area, and ``x`` a count over several layouts (three in 1.2, two in 1.5)
(the grade's GDS came from commit 5459daa). The release
1.2 row gives the grade's setup and the worst hold of all five layouts, and
the 1.6 row the grade's setup, the worst hold of all eight and the derivative's
power, and the 1.7 row the derivative's setup, the worst hold of all eight and
the derivative's power. ``e`` marks a synthesis estimate with wires by fan-out alone. ``t`` after a
commit marks the working tree before that commit, and after an overflow a
count of tracks in place of gcell edges. ``s`` marks a
snapshot of the RTL taken while the commit's files were being written, with
the first shaper (80 general multipliers, five taps).

Records:

- Trial synthesis and the tap count (``trial_synthesis.rst``)
- First placement and the channel at the west end (``first_placement.rst``)
- Placement at four taps (``placement_4_taps.rst``)
- First full pass to GDS (``first_full_pass.rst``)
- Clock raise, round 1 (``eco_round1.rst``)
- Hand-off views at the sign-off corners (``handoff_views.rst``)
- The kit's whole DRC deck on each layout (``extra_drc.rst``)
- Release 1.0, with the recording runs of the new bench (``release_1_0.rst``)
- Spare cells and the status codes (``spares_status_codes.rst``)
- Release 1.1 (``release_1_1.rst``)
- Speed grade at 122.88 MHz (``speed_grade.rst``)
- The status bound of expired jobs (``status_bound.rst``)
- The split tie net of the speed grade (``split_net.rst``)
- Power of the final revision at the chip rate (``power_baseline.rst``)
- Low-power stepping (``lowpower.rst``)
- Release 1.3 (``release_1_3.rst``)
- Release 1.4 (``release_1_4.rst``)
- Tall derivative (``tall.rst``)
- Release 1.5 (``release_1_5.rst``)
- Deep-residual derivative (``deep.rst``)
- Release 1.6 (``release_1_6.rst``)
- The derivative's clock in release 1.7, in ``deep.rst``
- Hand-off models at every corner (``model_corners.rst``)
- Release 1.7 (``release_1_7.rst``)
- Expired jobs held by the status queue, and every layout again
  (``expiry_mark.rst``)
- Release 1.8 (``release_1_8.rst``)

Releases
--------

Each release has its own tag, and its release run is a clean clone with the
specification's limits beside it: ``make signoff``, ``make handoff`` and
``signoff run --release`` on every configuration. A released revision keeps
its flow, configuration and figures.

=======  ===========  ==============================================================  ======================
Release  Release run  What it added                                                   Record
=======  ===========  ==============================================================  ======================
1.0      87049ea      the base revision at 99.84 MHz and the final revision at        ``release_1_0.rst``
                      103.68 MHz after one timing ECO round, with their views
1.1      aa42238      the final revision with 129 spare groups and the metal-only     ``release_1_1.rst``
                      change that reports the cause of a rejection (9, 10 or 11)
1.2      1b7b2ed      the speed grade at 122.88 MHz (32 clocks a chip), a new         ``release_1_2.rst``
                      layout of the final revision's function
1.3      bd7ddd5      the status bound of expired jobs in the bench, with its         ``release_1_3.rst``
                      review; mutants and coverage of every bench in CI
1.4      62e33eb      the power breakdown at 27 clocks a chip, and the low-power      ``release_1_4.rst``
                      stepping: clock gates on 2,300 more flip-flops, 26.2 mW
1.5      5f41a19      the tall derivative of the stepping; the bench's checks from    ``release_1_5.rst``
                      every start draw, and the stepping signed off
1.6      00efde0      the deep-residual derivative, 16,384 chips in eight 2048x64     ``release_1_6.rst``
                      banks; hand-off models with the kit's cut resistances and a
                      guard band
1.7      3fbda8b      the deep-residual derivative laid out again with a balanced     ``release_1_7.rst``
                      clock tree of its own for the banks and no delay on the
                      flip-flops' trunk (insertion 1.791 ns against 3.520 ns); the
                      models compared with sign-off at every corner
1.8      81a2dc0      the mended scheduler, whose expired entries stay expired        ``release_1_8.rst``
                      while the status queue is full, in all eight layouts, each
                      laid out again; Interface's reset edges, entries and pass
                      order
=======  ===========  ==============================================================  ======================
