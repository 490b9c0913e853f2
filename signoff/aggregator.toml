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

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "channel_slice"
lef  = "build/channel_slice/abstract/channel_slice.lef"
gds  = "build/channel_slice/6_final.gds"
lib  = { slow = "build/channel_slice/abstract/channel_slice_slow.lib", typical = "build/channel_slice/abstract/channel_slice_typ.lib", fast = "build/channel_slice/abstract/channel_slice_fast.lib" }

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
