# ==========================================================================
# global_route.tcl
# Global route, timing repair and antenna repair
# ==========================================================================

set ::clock_tree_built 1
set timing_corners {slow fast}
set design_input $::env(BUILD_DIR)/6_1_clock_tree.odb
source flow/load.tcl
source flow/report.tcl
set reports $out/reports
set_dont_use $dont_use_cells

# Routing resources
set_routing_layers -signal [join $signal_layers -]
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Macro pin figures
# The slice abstract carries the gate area behind each input and the
# diffusion behind each output, which the router reads, so that
# repair_antennas judges the nets into the slices.
source flow/macro_antennas.tcl
set figures [macro_pin_figures]

# Global route
# The stage runs on one thread. On eight, the access patterns of the
# diodes that it inserts were numbered in either order on the same input
# (runs side by side), and one thread costs about five minutes of pin
# access in the slice. A level that sets global_route_seed routes its nets
# in a seeded order.
if {[info exists global_route_seed]} {
    set_global_routing_random -seed $global_route_seed
}
pin_access
global_route -congestion_iterations 50 -congestion_report_file $reports/6_2_congestion.rpt -verbose
estimate_parasitics -global_routing
report_timing_summary 6_2_before_repair

# Clock tree balance on the global routes
# The tree was balanced at the clock tree stage on the placement estimate,
# which misses the routes round the macros (flow/clock.tcl). Each subtree
# that the routes show early is delayed again, before the timing repair.
source flow/clock.tcl
if {[info exists clock_round_gap]} {
    # Sinks still across a macro from their driver (nets made after the
    # clock tree stage) get a repeater first, which the balance then sees.
    repeat_round_macros $clock_round_way $clock_span_buffer $macro_masters $clock_round_gap 1
}
# The top balances its ring clock's tree too (flow/aggregator/settings.tcl).
if {![info exists clock_balance_clocks]} {
    set clock_balance_clocks clk
}
foreach clock $clock_balance_clocks {
    balance_clock_tree $clock $clock $clock_balance_window $clock_balance_step $clock_balance_buffer \
        [lindex $timing_corners 0] global_routing
}
file delete $reports/6_2_global_route_tree.txt
report_clock_tree $reports/6_2_global_route_tree.txt "Clock tree after the balance on the global routes"

# Timing repair
# Routed wires read slower than the placement estimate, so setup and hold are
# repaired again and the moved cells rerouted. The margins of 20% cover the
# 12% that sign-off adds to the nominal capacitance at the slow corner.
# Wires longer than each level's max_wire_length are split.
repair_design -slew_margin 20 -cap_margin 20 -max_wire_length $max_wire_length
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose

# Hold at the macros
# Where a level sets macro_hold_uncertainty, hold repair reads that much
# uncertainty at the macros' clock pins, and so leaves more margin on their
# inputs alone, whose wires detailed routing lengthens most.
set macro_clock_pins {}
if {[info exists macro_hold_uncertainty]} {
    foreach inst [get_cells *] {
        if {[get_property $inst ref_name] ni $macro_masters} {
            continue
        }
        foreach pin [get_pins -of_objects $inst -filter "direction==input"] {
            if {[get_property $pin lib_pin_name] in {A_CLK B_CLK}} {
                lappend macro_clock_pins $pin
            }
        }
    }
    set_clock_uncertainty -hold $macro_hold_uncertainty $macro_clock_pins
}
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent -verbose
if {[llength $macro_clock_pins]} {
    unset_clock_uncertainty -hold $macro_clock_pins
}
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/6_2_congestion_repair.rpt

# Antennas
repair_antennas $antenna_cell -iterations $antenna_iterations -ratio_margin $antenna_margin

# Macro input diodes
global_route -start_incremental
if {[macro_input_diodes $block $figures macro_diode_gr]} {
    detailed_placement
}
global_route -end_incremental
check_placement -verbose
global_connect
check_antennas -report_file $reports/6_2_antennas.txt

# Timing at global route
estimate_parasitics -global_routing
report_timing_summary 6_2_global_route

# Pin access
# A full pass numbers the access patterns of every pin afresh. The diodes
# that the repairs above insert otherwise keep the patterns of the
# router's incremental passes, whose index differed between two builds of
# the top on identical inputs, on one thread too (plan section 12).
pin_access

write_db $out/6_2_global_route.odb
