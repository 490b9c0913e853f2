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

# The bench reads the bank SRAM as the kit's functional core behind a wrapper
# that can corrupt one word, which the marker test needs
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
model = ["tb/delay_bank_sram.sv", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"]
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
hold   = { scan_enable = 0, scan_mode = 0, "u_slice0/scan_in[0]" = 0, "u_slice0/scan_in[1]" = 0, "u_slice0/scan_in[2]" = 0, "u_slice0/scan_in[3]" = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis; u_slice0's scan inputs now come from the top's own chain segments and are read only in shift, so holding them leaves out just the scan path, which make scan-sim flushes"

# Crossings
[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["rst_n"]
to     = ["u_core_reset.stages[*]_reg"]
reason = "core reset, asserted asynchronously and released after two clk edges"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["ring_rst_n"]
to     = ["u_ring_reset.stages[*]_reg"]
reason = "ring reset, asserted asynchronously and released after two ring_clk edges"

[[crossing]]
scheme = "reset"
from   = ["u_core_reset.stages[1]_reg"]
reason = "the synchronized core reset clears the ring controller's core-ready synchronizer asynchronously and is released through its two ring_clk flops"

[[crossing]]
scheme = "synchroniser"
from   = ["release_request[*]_reg", "u_ring.loaded_flags[*]_reg", "u_ring.u_status_crossing.ack_reg", "u_ring.u_status_crossing.req_reg", "u_ring.u_write_crossing.ack_reg", "u_ring.u_write_crossing.req_reg"]
reason = "release requests and loaded flags as levels, and the four-phase handshakes of the write and status crossings"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.u_status_crossing.word[*]_reg"]
to     = ["u_ring.mirror[*]_reg"]
reason = "held status word, captured by the ring side only on the synchronized status request"

[[crossing]]
scheme = "qualified"
from   = ["sram_write_data[*]_reg", "sram_write_address[*]_reg", "u_ring.u_write_crossing.word[*]_reg"]
reason = "held write word (address and data), used by the core only on the synchronized write request"
