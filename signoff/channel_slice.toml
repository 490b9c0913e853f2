# ==========================================================================
# channel_slice.toml
# Sign-off configuration of the slice partition
# ==========================================================================

include  = "signoff/channel_slice.limits.toml"
design   = "designs/channel_slice.json"
patience = 3

[files]
synth = "build/channel_slice/1_synth.v"
odb   = "build/channel_slice/6_final.odb"
gds   = "build/channel_slice/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/channel_slice.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/channel_slice.sdc"]

# Scan
[[inserted]]
hold   = { scan_enable = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis"
