include = "signoff/ice.limits.toml"
design = "design.json"

[files]
synth = "build/ice/synth/ice_top.v"
def = "build/ice/final/ice_top.def"
gds = "build/ice/final/ice_top.gds"

# over 10,000 cells a release leaves out the kit's extra rules, which run on one core for over
# half an hour on this die; every run here does the same
[decks]
extra_rules = false

# the committed hand-off views against the ones that this build writes (make views)
[[rebuilt]]
committed = "views/base/*.lib"
built = "build/views/base/*.lib"

[[rebuilt]]
committed = "views/base/ice_top.lef"
built = "build/views/base/ice_top.lef"

[[mode]]
name = "func"
sdc = ["constraints/ice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ice_shift.sdc"]

# the SRAMs have a fast view only at -55 C; it is paired with the cells at -40 C
[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement"

[power]
mode = "func"
workload = "test=workload,seed=1"

# scan ports also carry delays in func, where they are idle; the share matches the finger port's
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[crossing]]
scheme = "synchroniser"
from = ["u_config_sync.request", "u_config_sync.acknowledge"]
reason = "handshake toggles of the configuration copy, each through a two-stage synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_config_sync.hold_value"]
reason = "the snapshot is loaded into the clk copy only after the synchronised acknowledge"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n", "ring_rst_n"]
reason = "each reset asserts at once and releases through its own clock's reset synchroniser"

[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["rst_n", "ring_rst_n"]
reason = "in scan mode the resets bypass their synchronisers and are held inactive while shifting"

# the grid is frozen before the clock raise and the static drop grows by 27/26 with the clock,
# so the base revision is held to 3% x 26/27
[[goal]]
figure = "ir_drop_pct"
max = 2.888

# the design review's fixes undone one at a time, and the faulty inputs of the own checks. Each patch
# goes into the frozen RTL, and the mended copy that the design reads is made again from it
[[fault]]
patch = "tests/faults/r1_shared_capture.patch"
build = "make ice-src"
fails = "bench:run/test=hazards,seed=3"

[[fault]]
patch = "tests/faults/r2_no_bypass_compare.patch"
build = "make ice-src"
fails = "bench:run/test=hazards,seed=3"

[[fault]]
patch = "tests/faults/r3_ready_before_alignment.patch"
build = "make ice-src"
fails = "bench:run/test=powerup,seed=5,verilator+rand+reset+2,verilator+seed+7"

[[fault]]
patch = "tests/faults/r4_no_window_check.patch"
build = "make ice-src"
fails = "bench:run/test=deadlines,seed=8"

[[fault]]
patch = "tests/faults/r5_fixed_code_jump.patch"
build = "make ice-src"
fails = "bench:run/test=code,seed=10"

[[fault]]
patch = "tests/faults/s1_count_zeroed_at_marker.patch"
build = "make ice-src"
fails = "bench:run/test=timebase,seed=9"

[[fault]]
patch = "tests/faults/s2_setup_changes_pending_job.patch"
build = "make ice-src"
fails = "bench:run/test=code,seed=10"

[[fault]]
patch = "tests/faults/s3_no_ready_release.patch"
build = "make ice-src"
fails = "bench:run/test=fingers,seed=11"

[[fault]]
patch = "tests/faults/s4_unwritten_window_expires.patch"
build = "make ice-src"
fails = "bench:run/test=deadlines,seed=8"

[[fault]]
patch = "tests/faults/s5_user_table_kept.patch"
build = "make ice-src"
fails = "bench:run/test=powerup,seed=5,verilator+rand+reset+2,verilator+seed+7"

[[fault]]
name = "xcheck_status_count_reset"
patch = "tests/faults/xcheck_status_count_reset.patch"
build = "make ice-src"
command = "make -f tests/xcheck/xcheck.mk xcheck-rtl"
says = "stat_valid is 1'bx"

[[fault]]
name = "scan_link"
build = "make -f tests/scan/scan.mk scan-cut SCAN_NETLIST=build/ice/final/ice_top.v SCAN_CUT=link SCAN_CUT_OUT=build/ice/final/ice_top.v"
command = "make -f tests/scan/scan.mk scan-sim-netlist SCAN_NETLIST=build/ice/final/ice_top.v"
says = "the chain reaches nothing"
needs = ["build/ice/final/ice_top.v"]

[[fault]]
name = "scan_enable"
build = "make -f tests/scan/scan.mk scan-cut SCAN_NETLIST=build/ice/final/ice_top.v SCAN_CUT=enable SCAN_CUT_OUT=build/ice/final/ice_top.v"
command = "make -f tests/scan/scan.mk scan-sim-netlist SCAN_NETLIST=build/ice/final/ice_top.v"
says = "SCAN FAIL: 1 of 17 chains"
needs = ["build/ice/final/ice_top.v"]
