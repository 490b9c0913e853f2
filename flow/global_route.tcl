# ==========================================================================
# global_route.tcl
# Global route, timing repair and antenna repair
# ==========================================================================

set ::clock_tree_built 1
set timing_corners {slow fast}
set design_input $::env(BUILD_DIR)/6_1_clock_tree.odb
source flow/load.tcl
set_thread_count $::env(ROUTE_THREADS)
source flow/report.tcl
set reports $out/reports
set_dont_use $dont_use_cells

# Routing resources
set_routing_layers -signal [join $signal_layers -]
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Block pin diodes
# The slice abstract carries no antenna figures, so neither the router nor
# check_antennas sees the gates behind a slice input or the wire behind a
# slice output. A diode goes beside each slice input and beside each gate
# that a slice drives.
set diode_master [[ord::get_db] findMaster $antenna_cell]
set diodes 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $block_masters} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set targets {}
        if {[$iterm isInputSignal]} {
            lappend targets $iterm
        } else {
            foreach load [$net getITerms] {
                if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
                    lappend targets $load
                }
            }
        }
        foreach target $targets {
            lassign [$target getAvgXY] found x y
            set diode [odb::dbInst_create $block $diode_master block_diode_[incr diodes]]
            $diode setLocation $x $y
            $diode setPlacementStatus PLACED
            [$diode findITerm A] connect $net
        }
    }
}
if {$diodes} {
    puts "Block pin diodes: $diodes"
    global_connect
    detailed_placement
}

# Global route
pin_access
global_route -congestion_iterations 50 -congestion_report_file $reports/6_2_congestion.rpt -verbose
estimate_parasitics -global_routing
report_timing_summary 6_2_before_repair

# Timing repair
# Routed wires read slower than the placement estimate, so setup and hold are
# repaired again and the moved cells rerouted. The margins of 20% cover the
# 12% that sign-off adds to the nominal capacitance at the slow corner. Some
# bank outputs reach their capture registers over 300 um and passed the
# capacitance limit here but not once extracted, so long wires are split.
repair_design -slew_margin 20 -cap_margin 20 -max_wire_length $max_wire_length
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/6_2_congestion_repair.rpt

# Antennas
repair_antennas $antenna_cell -iterations $antenna_iterations -ratio_margin $antenna_margin
check_placement -verbose
global_connect
check_antennas -report_file $reports/6_2_antennas.txt

# Timing at global route
estimate_parasitics -global_routing
report_timing_summary 6_2_global_route

write_db $out/6_2_global_route.odb
