# ==========================================================================
# settings.tcl
# channel_slice settings by stage
# ==========================================================================

# Synthesis
set top_module             channel_slice
set blackbox_modules       {}
set macro_masters          {RM_IHPSG13_1P_512x32_c2_bm_bist}
set clock_period_ps        8680
set abc_load_ff            6.0
set block_masters          {}
set block_macros           {}

# Constraints
set sdc_mode               func

# Floorplan
# The die is 3,708 Metal2 pitches wide, an even number so that clk lands on
# a track at the centre. Its height follows from the starting utilization.
set utilization            0.53
set die_width              1779.84
set core_margin_x          4.80
set core_margin_y          3.78
set row_height             3.78
set bank_master            RM_IHPSG13_1P_512x32_c2_bm_bist
set bank_gap               20.16
set bank_halo              10.0
set signal_layers          {Metal2 Metal5}

# Pins
# Inputs from the hub lie west of clk and the rest east of it, in the order
# given, on every sixth Metal4 track.
set pin_layer              Metal4
set pin_pitch              2.88
set pin_reach              300.0
set west_pins              {in_valid in_tag* in_data* param_valid param_commit param_pair* param_data*}
set east_pins              {contrib_valid contrib_data* rst_n slice_id* ring_rst_n ring_clk ring_in_* ring_out_* scan_enable scan_mode scan_in* scan_out*}

# Power grid
# Metal1 rails join the TopMetal1 straps, which are the slice's supply pins.
# Metal5 stripes cross the banks' Metal4 supply pins and meet the straps.
set rail_width             0.44
set strap_layer            TopMetal1
set strap_width            2.20
set strap_pitch            50.40
set strap_offset           12.60
set bank_stripe_width      2.00
set bank_stripe_pitch      24.00
set bank_stripe_offset     6.00

# Placement
set place_density          0.60

# Spare cells
# Groups by unit, each at the centre of its unit's registers or of one part
# of them. Every register lies within spare_reach of a spare flop, and no
# group comes nearer than spare_halo to a bank (plan, section 6.5).
set spare_groups {
    interpolator  {u_interpolator.* interp_*}           2
    rotator       {u_rotator.* rotated_*}               2
    gain          {u_beam_gain.* product_*}             1
    scheduler     {u_bank_scheduler.* fetch_*}          1
    nco           {u_nco.* cosine* sine*}               2
    pairs         {u_pair_registers.*}                  4
    banks         {bank*}                               4
    capture       {u_input_capture.*}                   1
    ring          {u_ring_node.* ring_* contrib_*}      1
}
set spare_halo             15.0
set spare_reach            250.0

# Clock tree
# The kit's fanout limit of 8 holds on the clock too, so no cluster of sinks
# is larger and the root is buffered every 100 um.
set clock_buffers          {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
# The builder takes the largest buffer of the list for every level unless
# told otherwise. A leaf net of 8 flops and 60 um is about 45 fF, and an inner
# net of 8 buffer inputs and 100 um about 90 fF; sg13g2_buf_8 drives either
# well inside the clock-path transition limit, at half the switching energy
# of sg13g2_buf_16 and half its input load (plan, section 7).
set clock_root_buffer      sg13g2_buf_8
set clock_tree_buffer      sg13g2_buf_8
set clock_sink_buffer      sg13g2_buf_8
set clock_cluster_size     8
set clock_cluster_diameter 60
set clock_buffer_distance  100
set clock_split_buffer     sg13g2_buf_8
# A clock net whose slowest sink passes 0.18 ns at the slow corner before
# routing, which leaves room under the 0.23 ns limit for the routed wire,
# gets a buffer for its sinks beyond 300 um, and its other sinks one too.
set clock_slew_limit       0.18
set clock_span             300.0
set clock_span_buffer      sg13g2_buf_8
# A subtree of the tree whose flops all arrive at least 0.12 ns before the
# latest flop at the slow corner, and some more than 0.18 ns before it, gets
# a delay buffer of about 0.1 ns ahead of its root; the slice tree's part
# budget is 0.25 ns (plan, section 7.3).
set clock_balance_window   0.18
set clock_balance_step     0.12
set clock_balance_buffer   sg13g2_buf_2

# Timing repair
set setup_margin           0.05
set hold_margin            0.05
set hold_buffer_percent    10

# Global route
# Metal2 is the most crowded layer and keeps the least of its capacity.
# Repair after global route splits only wires over 1,500 um, the length
# below which the resizer finds that a buffer slows a wire of this kit
# (RSZ-0065: 1,471 um); slew and capacitance are repaired by their own
# limits. The bank read-data nets, for which 200 um was once set, run at
# most 25 um to their capture registers at the bank pins.
set layer_adjustments      {Metal2 0.65 Metal3 0.50 Metal4 0.15 Metal5 0.15}
set max_wire_length        1500
# Routing took 0.048 ns of hold from a bank data input that global route
# had repaired to 0.051 ns at the fast corner, and sign-off then read it
# 0.001 ns short (run s26). Hold repair at global route reads 0.08 ns of
# uncertainty at the banks' clock pins in place of the constraints' 0.05,
# so the bank inputs keep 0.03 ns more. A margin of 0.08 ns on every
# endpoint (run s27) left two delay cells on scan_in[0] and failed its
# setup in sign-off by 0.052 ns.
set macro_hold_uncertainty 0.08
set antenna_cell           sg13g2_antennanp
set antenna_iterations     5
set antenna_margin         10
set antenna_limit          200

# Detailed route
set route_iterations       64
set antenna_rounds         2

# Fill
set fill_cells             {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
