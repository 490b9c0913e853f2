# ==========================================================================
# aggregator_eco.toml
# Sign-off configuration of the release 1.4 top
# ==========================================================================

include  = "signoff/aggregator.limits.toml"
design   = "designs/aggregator_eco.json"
patience = 4

[files]
synth = "build/aggregator_eco/1_synth.v"
odb   = "build/aggregator_eco/6_final.odb"
gds   = "build/aggregator_eco/6_final.gds"

# Metal-only ECO
# The release 1.3 top as make rebuilds it is the start. Every cell keeps
# its master and place, and the base layers and the top metals are
# unchanged. Metal5 and Via4 lose the pieces of the start nets that the
# patch routes again whole (plan section 13.5).
[frozen]
start  = "build/aggregator/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
except = ["spare_crossbar2_1", "spare_crossbar2_2", "spare_accumulators1_0", "spare_accumulators1_1", "spare_crossbar1_0", "spare_crossbar1_1", "spare_ring1_0", "spare_ring1_1", "spare_sequencer1_0", "spare_sequencer1_2", "spare_hub1_0", "spare_hub1_1"]
reason = "the twelve spare flops that hold PORT_SATURATED[3:0], its held word and its mirror join the clk and ring_clk trees as sinks; every other used spare keeps its place and tree"

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

# 137 nets whose pins the patch changes or creates, and 16 start nets
# released for pin access at used spares (flow/eco/patch_table.tcl)
[[goal]]
figure = "nets_rerouted"
max    = 153

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
lib  = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib" }

# The bench reads the bank SRAM as the kit's functional core behind a wrapper
# that can corrupt one word, which the marker test needs
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
model = ["build/eco/tb/delay_bank_sram.sv", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"]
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
reason = "the synchronized core reset tells the ring side that the core is in reset"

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
from   = ["spare_crossbar1_0", "spare_ring1_1", "spare_sequencer1_0", "spare_sequencer1_2"]
to     = ["spare_ring1_0", "spare_hub1_0", "spare_hub1_1", "spare_crossbar1_1"]
reason = "held status word bits 31:28 on spare flops, captured by their mirror flops only on the synchronized status request"

[[crossing]]
scheme = "qualified"
from   = ["sram_write_data[*]_reg", "sram_write_address[*]_reg", "u_ring.u_write_crossing.word[*]_reg"]
reason = "held write word (address and data), used by the core only on the synchronized write request"
