# ==========================================================================
# detail_route.tcl
# Detailed route and antenna repair
# ==========================================================================

set ::clock_tree_built 1
set design_input $::env(BUILD_DIR)/6_2_global_route.odb
source flow/load.tcl
set_thread_count $::env(ROUTE_THREADS)
set reports $out/reports
set_dont_use $dont_use_cells

# Detailed route
set_routing_layers -signal [join $signal_layers -]
set route_args [list -output_drc $reports/6_3_detail_route_drc.rpt -drc_report_iter_step 10 \
    -droute_end_iter $route_iterations -verbose 1]
detailed_route {*}$route_args

# Antennas
# Long wires that the router made can break the rule again, at macro inputs
# too. Each round of diodes costs another routing pass.
source flow/macro_antennas.tcl
repair_routed_antennas $block [macro_pin_figures] $route_args $reports/6_3_antennas.txt macro_diode_dr

# Nets that extract open
source flow/routed.tcl
reroute_split_nets $block $out 6_3_detail_route $route_args

write_db $out/6_3_detail_route.odb
