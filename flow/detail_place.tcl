# ==========================================================================
# detail_place.tcl
# Electrical repair, legal placement and placed timing
# ==========================================================================

set design_input $::env(BUILD_DIR)/4_2_spares.odb
source flow/load.tcl
set reports $out/reports

# Tie cells
# Synthesis leaves one tie cell of each kind, which is spread out here, one
# beside each tied pin, and then shared by the tied pins near it.
source flow/ties.tcl
foreach tie [list $tie_low $tie_high] {
    repair_tie_fanout -separation 5 [get_lib_pins */[lindex $tie 0]/[lindex $tie 1]]
    share_ties {*}$tie $tie_fanout $tie_bin
}

# Spare gates
# The tie repair names each new tie cell after its first load, so the tie
# cells of spare pins are renamed, to keep spare_ for the spares alone.
# Repair and resizing leave the spare gates as placed. Spare flops stay free
# until the clock tree is built, since the tree builder stops on a
# dont_touch flop.
set spare_gates 0
set spare_ties  0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} {
        continue
    }
    if {[[$inst getMaster] getName] in [list [lindex $tie_low 0] [lindex $tie_high 0]]} {
        $inst rename tie_$name
        incr spare_ties
    } elseif {![[$inst getMaster] isSequential]} {
        $inst setDoNotTouch 1
        incr spare_gates
    }
}
puts "Spare gates kept: $spare_gates, tie cells renamed: $spare_ties"

# Port buffers and electrical repair
# Case analysis holds the scan controls constant, and both buffer_ports and
# repair_design pass over constant nets, so they run with the controls free.
# The margins leave room for the detailed placer's moves and for the
# routes. Without them (a trial of release 1.1) the top lost 77 buffers, 74
# of them on the parameter bus, but the slice's bank 2 input A_DIN[26]
# slewed 0.639 ns in sign-off against the SRAM's 0.595 ns (run s14), where
# the same slice with them passed (s13), so the margins stay.
set scan_controls [get_ports {scan_enable scan_mode}]
unset_case_analysis $scan_controls
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design -slew_margin 10 -cap_margin 10

# Macro data inputs
# Sign-off reads the routed slew at a bank SRAM's data inputs up to 1.3
# times this estimate, and the global routes read it lower still (run s15:
# bank 2 A_DIN[26] at 0.465 ns here, 0.27 ns on the global routes and
# 0.606 ns in sign-off, against the SRAM's limit of 0.595 ns), so no later
# repair sees it. Each macro input other than a clock that slews past
# 0.40 ns here gets an sg13g2_buf_2 beside it, placed by the legaliser below.
estimate_parasitics -placement
set macro_inputs 0
foreach inst [get_cells *] {
    if {[get_property $inst ref_name] ni $macro_masters} {
        continue
    }
    foreach pin [get_pins -of_objects $inst -filter "direction==input"] {
        set slew [get_property $pin slew_max]
        if {[sta::is_clock $pin] || [get_property $pin lib_pin_name] in {A_CLK B_CLK}
            || $slew eq "" || $slew <= 0.40} {
            continue
        }
        insert_buffer -buffer_cell sg13g2_buf_2 -net [get_nets -of_objects $pin] -load_pins [list $pin] \
            -buffer_name macro_in$macro_inputs -net_name macro_in_net$macro_inputs
        puts [format "Macro input %s: %.3f ns, buffered" [get_full_name $pin] $slew]
        incr macro_inputs
    }
}
puts "Macro inputs buffered: $macro_inputs"
set_case_analysis [expr {$sdc_mode eq "shift"}] $scan_controls

# Legal placement
detailed_placement
optimize_mirroring
check_placement -verbose

# Supplies of the new cells
global_connect
foreach net {VDD VSS} {
    check_power_grid -net $net
}

# Placed timing
# Clocks are ideal until the tree is built, with the SDC's uncertainty and
# derates at the slow corner.
estimate_parasitics -placement
report_design_area > $reports/5_detail_place_area.txt
report_worst_slack -max > $reports/5_detail_place_timing.txt
report_wns >> $reports/5_detail_place_timing.txt
report_tns >> $reports/5_detail_place_timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/5_detail_place_timing.txt
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -sort_by_slack -format end -digits 3 \
    >> $reports/5_detail_place_timing.txt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -fields {slew cap fanout} -digits 3 \
    > $reports/5_detail_place_paths.txt

# No cell may drive nothing once the chains are stitched
source flow/loadless.tcl
check_loadless $block 5_detail_place

write_db $out/5_detail_place.odb
