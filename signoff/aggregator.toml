# ==========================================================================
# aggregator.toml
# Sign-off configuration of the top level
# ==========================================================================

include  = "signoff/aggregator.limits.toml"
design   = "designs/aggregator.json"
patience = 4

[files]
synth = "build/aggregator/1_synth.v"
odb   = "build/aggregator/6_final.odb"
gds   = "build/aggregator/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
lib  = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
lib  = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name   = "channel_slice"
report = "build/signoff-channel_slice/report.json"
lef    = "build/channel_slice/abstract/channel_slice.lef"
gds    = "build/channel_slice/6_final.gds"
lib    = { slow = "build/channel_slice/abstract/channel_slice_slow.lib", typical = "build/channel_slice/abstract/channel_slice_typ.lib", fast = "build/channel_slice/abstract/channel_slice_fast.lib" }

# Port budgets
# Scan ports and the shift mode take the slice's 40% share; the locked
# entries tighten in_*, out_* and ring_* in func.
[[timing.port]]
name      = "*"
driver    = "sg13g2_buf_4"
load_ff   = 20
input_ns  = [0.0, 3.47]
output_ns = [0.0, 3.47]

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/aggregator.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/aggregator.sdc"]

# Scan
[[inserted]]
hold   = { scan_enable = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis"
