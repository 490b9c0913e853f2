# ==========================================================================
# settings.tcl
# Release 1.2 ECO settings
# ==========================================================================

# Registers whose next state the patch changes. New registers are found
# by name, as those of the ECO netlist that the start netlist lacks.
# STATUS bit 2 reads the mirror's new bit 27 through read_value[2].
set eco_changed {u_ring.u_packet.read_hold[2]_reg}

# Netlists and cones
set eco_start_netlist [file dirname $out]/$level/1_synth.v
set eco_netlist       $out/1_synth.v

# Loads and scan
set eco_max_fanout 8
set eco_follow     {^sg13g2_(buf_\d+|dlygate4sd\d_1)$}
set eco_scan_flop  sg13g2_sdfrbpq_1
set eco_tie_reach  100.0

# Timing round
# The margins and delay cells of the top's own ECO stage. Only patch cells
# (eco_*) are resized. Hold is mended below half the top's margin, as in
# that stage's later rounds, so that the start design's endpoints, which it
# left above that, keep their cells.
set eco_cell_names   {^eco_}
set eco_setup_margin 0.7
set eco_slew         0.25
set eco_hold_margin  0.04
set eco_hold_floor   0.02
set eco_hold_cells   {
    sg13g2_buf_1         0.036 0.5
    sg13g2_dlygate4sd1_1 0.079 1.0
    sg13g2_dlygate4sd2_1 0.116 1.2
    sg13g2_dlygate4sd3_1 0.240 1.5
}
set eco_start_margin 0.8
set eco_start_slew   0.4
set eco_net_slew     0.5
set eco_drive_buffer sg13g2_buf_8
