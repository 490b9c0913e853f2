# ==========================================================================
# settings.tcl
# aggregator settings by stage
# ==========================================================================

# Synthesis
set top_module             aggregator
set blackbox_modules       {channel_slice}
set macro_masters          {RM_IHPSG13_1P_256x64_c2_bm_bist}
set block_masters          {channel_slice}
set block_macros           {RM_IHPSG13_1P_512x32_c2_bm_bist}
set clock_period_ps        8680
set abc_load_ff            6.0

# Constraints
set sdc_mode               func

# Floorplan
# A 2:1 die on the routing pitches, 7,686 Metal2 by 4,392 Metal3 pitches.
set die_width              3689.28
set die_height             1844.64
set core_margin_x          4.80
set core_margin_y          3.78
set signal_layers          {Metal2 TopMetal1}

# Slices
# The west and east slices stand either side of a 40.32 um channel, 42
# pitches each side of the centre line, and keep the same distance from the
# north and south edges.
set slice_master           channel_slice
set slice_channel          40.32
set slice_margin_y         45.36
set macro_halo             10.0
set slice_places {
    u_slice0  northwest  R0
    u_slice1  northeast  MY
    u_slice2  southwest  MX
    u_slice3  southeast  R180
}

# Profile SRAMs
# Both sit at the spine's mid-height, their pins facing south, with the hub
# between them.
set profile_master         RM_IHPSG13_1P_256x64_c2_bm_bist
set hub_width              300.0
set strip_minimum          130.0

# Pins
set west_pins              {in_valid in_tag* in_data*}
set east_pins              {out_valid* out_data*}
set south_pins             {rst_n ring_rst_n ring_clk ring_in_frame ring_in_data* ring_out_frame ring_out_data* scan_enable scan_mode scan_in* scan_out*}
set side_pin_layer         Metal3
set side_pin_pitch         2.52
set south_pin_layer        Metal4
set south_pin_pitch        0.96
set clock_pin_x            20.16

# Power grid
# TopMetal1 and TopMetal2 straps cover the top. TopMetal2 crosses the slices
# and joins their TopMetal1 supply pins. No strap is wider than 5 um, so the
# wide-line spacing rule of TopMetal2 never applies.
set rail_width             0.44
set strap_width            2.20
set strap_pitch            50.40
set strap_offset           12.60
set top_strap_width        4.00
set top_strap_pitch        40.32
set top_strap_offset       10.08
set profile_stripe_width   2.00
set profile_stripe_pitch   24.00
set profile_stripe_offset  6.00

# Placement
set place_density          0.50

# Spare cells
# Groups by unit along the spine, with the hub's beside the west profile
# SRAM that it reads and the crossbar's in its west and east halves. The
# spine's registers spread over a band of 2,850 by 450 um, which nine groups
# can't bring within 250 um of every register, so the reach is 350 um
# (plan, section 6.5).
set spare_groups {
    west          {sample_*}                              1
    hub           {u_hub_input.* u_profile0.*}            1
    sequencer     {u_sequencer.* step_* seq_*}            1
    ring          {u_ring.*}                              1
    crossbar      {u_crossbar.*}                          2
    accumulators  {u_accumulator*}                        1
    scaler        {u_scaler.* results*}                   1
    east          {out_*}                                 1
}
set spare_halo             15.0
set spare_reach            350.0

# Clock tree
# The trunk carries clk about 2.8 mm from its pin to the root at the hub. The
# builder makes only the top's own tree and the ring_clk tree, with the same
# fanout limit as the slice.
set trunk_buffer           sg13g2_buf_16
set trunk_pitch            250.0
set branch_buffer          sg13g2_buf_16
set leaf_buffer            sg13g2_buf_8
set delay_buffer           sg13g2_buf_2
set match_tolerance        0.06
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
# A clock sink across a profile SRAM from its driver whose way round the
# SRAM's nearer end is over 700 um gets a repeater 15 um beyond that end
# (flow/clock.tcl), at the clock tree and again on the global routes. In
# run t18 such a wire, routed 1.18 times its way, slewed from 0.066 ns at an
# sg13g2_buf_16 to 0.307 ns at 1,150 um; as the wire's share grows with the
# square of its length, a way of 700 um (826 um routed) keeps it near
# 0.16 ns, and a shorter way needs no repeater, whose delay would add to
# the tree's insertion.
set clock_round_gap        [expr {$macro_halo + 5.0}]
set clock_round_way        700.0
# A subtree of the own tree whose flops all arrive at least 0.12 ns before
# the latest flop at the slow corner, and some more than 0.18 ns before it,
# gets a delay buffer ahead of its root, as in the slice; the own tree's part
# budget is 0.25 ns (plan, section 7.3).
set clock_balance_window   0.18
set clock_balance_step     0.12
set clock_balance_buffer   sg13g2_buf_2
# The ring clock's tree is balanced alike. Its gated subtrees arrived up to
# 0.32 ns after its plain one at the fast corner in run t19, and flat timing
# takes the ring ports' budgets from the register nearest the mean arrival
# over the slices' ring registers too, so an early ring_out_* register
# missed hold at its port by 0.009 ns there.
set clock_balance_clocks   {clk ring_clk}

# Timing repair
set setup_margin           0.05
set hold_margin            0.05
set hold_buffer_percent    10

# Global route
# The top routes up to TopMetal1, and Metal2 keeps the least of its capacity.
# Wires longer than 600 um are split. Nets between the strips above and
# below a profile SRAM go round it, and detailed route made them twice as
# long as global route had estimated. At 0.173 fF/um, 1,200 um of wire and
# eight loads come to 0.23 pF, and with the 12% of the slow corner's
# extraction to 0.26 pF, inside the kit's limit of 0.3 pF. At global route of
# release 1.0.1's top, 600 um stands between 400 um (1,986 buffers, setup
# +0.679 ns after repair) and 700 um (815 buffers, +0.942 ns); 1,000 um left
# +0.244 ns.
set layer_adjustments      {Metal2 0.65 Metal3 0.50 Metal4 0.15 Metal5 0.15 TopMetal1 0.15}
# In the default net order the global router stopped with GRT-0183 (heap
# underflow in 3D maze routing) on _2093_, a net across the east profile
# SRAM, in its sixth pass against overflow (run t26). With a seeded order
# it ended without overflow.
set global_route_seed      1
set max_wire_length        600
set antenna_cell           sg13g2_antennanp
set antenna_iterations     5
set antenna_margin         10
set antenna_limit          200

# Detailed route
set route_iterations       64
set antenna_rounds         3

# Fill
set fill_cells             {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
