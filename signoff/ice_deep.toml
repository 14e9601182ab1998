include = "signoff/ice_deep.limits.toml"
design = "designs/ice_deep.json"

[files]
synth = "build/deep/flow/synth/ice_top.v"
def = "build/deep/close/ice_top.def"
gds = "build/deep/close/ice_top.gds"

# over 10,000 cells a release leaves out the kit's extra rules, which run on one core for over
# half an hour on this die; every run here does the same
[decks]
extra_rules = false

# the committed hand-off views against the ones that this build writes (make views-deep)
[[rebuilt]]
committed = "views/deep/*.lib"
built = "build/views/deep/*.lib"

[[rebuilt]]
committed = "views/deep/ice_top.lef"
built = "build/views/deep/ice_top.lef"

[[mode]]
name = "func"
sdc = ["constraints/ice_func.sdc"]
vars = { CLK_PERIOD = "9.645" }

[[mode]]
name = "shift"
sdc = ["constraints/ice_shift.sdc"]

# the SRAMs have a fast view only at -55 C; it is paired with the cells at -40 C
[[macro]]
name = "RM_IHPSG13_1P_2048x64_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_2048x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_2048x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_2048x64_c2_bm_bist_fast_1p32V_m55C.lib" }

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
workload = "test=workload,seed=2,clocks_per_chip=27"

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

# the uncontended pass held to the stepping's 642 cycles over its runs; the sustained pass has the
# specification's limit of 720
[[goal]]
figure = "bench_max_uncontended_pass_cycles"
max = 642

# the stepping's goal of 25.771 mW for the standard cells on the workload at 27 clocks a chip. Sign-off
# has no figure of the standard cells alone, so the total is held to that goal plus the 8.640 mW that
# the 2048x64 banks and the other macros took at the first sign-off, and scripts/check_power_goal.py
# holds the difference (make deep-signoff); the macros' power is recorded, with no goal of its own
[[goal]]
figure = "power_mw"
max = 34.411
