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

# The bench reads the bank SRAM as the kit's functional core behind a wrapper
# that can corrupt one word, which the marker test needs
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
model = ["tb/delay_bank_sram.sv", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"]
lib  = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_fast_1p32V_m55C.lib" }

# The bench runs the slice where it stands in the top, with the profile SRAMs
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
lib  = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib" }

# Slice bench at its own ports
[[extra_bench]]
top      = "channel_slice_tb"
files    = ["tb/channel_slice_tb.sv"]
plusargs = ["+test=windows", "+test=windows +seed=2 +slice_id=2", "+test=resets +seed=1", "+test=resets +seed=2 +slice_id=1", "+test=resets +seed=3 +slice_id=3"]

# Port budgets
# Every slice port meets a hub register or the next slice: the top keeps 40%
# of the period outside the slice (plan, section 9.1). The minimum covers the
# clock offset between the levels.
[[timing.port]]
name      = "*"
driver    = "sg13g2_buf_4"
load_ff   = 20
input_ns  = [-0.30, 3.47]
output_ns = [-0.30, 3.47]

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

# Structure
# Crossings
[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_node.u_status_crossing.ack_reg", "u_ring_node.u_status_crossing.req_reg", "u_ring_node.u_write_crossing.ack_reg", "u_ring_node.u_write_crossing.req_reg"]
reason = "four-phase request and acknowledge of the ring-to-core write and the core-to-ring status mirror"

[[crossing]]
scheme = "reset"
from   = ["bank[0].u_delay_bank.rst_n_reg"]
reason = "the slice's registered core reset, merged by synthesis with an equal register, clears the ring node's core-ready synchronizer asynchronously and is released through its two ring_clk flops"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.clear_word[*]_reg"]
to     = ["u_ring_node.status[*]_reg"]
reason = "held write word, used by the core only on the synchronized write request"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.u_status_crossing.word[*]_reg"]
to     = ["u_ring_node.mirror[*]_reg"]
reason = "held status word, captured by the ring side only on the synchronized status request"

[[crossing]]
scheme = "static"
from   = ["slice_id"]
reason = "slice_id is tied to a constant at the top"
