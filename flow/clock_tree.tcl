# ==========================================================================
# clock_tree.tcl
# Clock tree, timing repair and legal placement
# ==========================================================================

set timing_corners {slow fast}
set design_input $::env(BUILD_DIR)/5_detail_place.odb
source flow/load.tcl
source flow/report.tcl
source flow/clock.tcl
set reports $out/reports
set_dont_use $dont_use_cells

# Clock tree
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable \
    -sink_clustering_size $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_diameter \
    -distance_between_buffers $clock_buffer_distance \
    -buf_list $clock_buffers \
    -root_buf $clock_root_buffer \
    -tree_buf $clock_tree_buffer \
    -sink_clustering_buffer $clock_sink_buffer \
    -repair_clock_nets

# Fanout limit
split_clock_fanout $clock_cluster_size $clock_split_buffer
estimate_parasitics -placement
detailed_placement

# Port budgets
# The constraints are read again with the tree in place, so that every port
# delay counts from the mean clock arrival at the registers.
set ::clock_tree_built 1
read_sdc constraints/$level.sdc

# Long clock nets, judged with the clocks propagated
estimate_parasitics -placement
split_slow_clock_nets $clock_slew_limit $clock_span $clock_span_buffer $macro_masters
balance_clock_tree clk clk $clock_balance_window $clock_balance_step $clock_balance_buffer $timing_corner
detailed_placement
estimate_parasitics -placement
file delete $reports/6_1_clock_tree_tree.txt
report_clock_tree $reports/6_1_clock_tree_tree.txt "Clock tree before timing repair"

# Spare flops
# Their clock pins are tied, so the tree passes them by, and from here on
# repair leaves them as placed.
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && [[$inst getMaster] isSequential]} {
        $inst setDoNotTouch 1
    }
}

# Timing repair
# Setup is repaired at the slow corner and hold at both. Hold buffers are
# counted apart, since the bank inputs take most of them.
set cells_before [llength [$block getInsts]]
set area_before  [cell_area]
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent -verbose
puts [format "Timing repair: %d cells added, area %.0f to %.0f um2" \
    [expr {[llength [$block getInsts]] - $cells_before}] $area_before [cell_area]]

# Legal placement
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# Clock tree timing
estimate_parasitics -placement
report_clock_tree $reports/6_1_clock_tree_tree.txt "Clock tree after timing repair"
report_timing_summary 6_1_clock_tree

write_db $out/6_1_clock_tree.odb
