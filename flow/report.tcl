# ==========================================================================
# report.tcl
# Area, clock tree and timing reports of a stage
# ==========================================================================

# Standard-cell area, without fill, in um2
proc cell_area {{pattern *}} {
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] eq "CORE_SPACER" || ![string match $pattern [$inst getName]]} {
            continue
        }
        set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
    return $area
}

# Clock arrival by group
# Sinks are grouped by their top-level instance, and each macro stands
# alone, outside the figures of the registers. Arrivals are the mean of
# early and late, as the port budgets take them.
proc report_clock_tree {file heading} {
    set groups {}
    set ::macro_sinks {}
    dict for {clock pins} [::clock_arrival::latencies] {
        dict for {pin corners} $pins {
            set inst [$pin instance]
            set name [sta::get_full_name $inst]
            if {[[[sta::sta_to_db_inst $inst] getMaster] isBlock]} {
                dict set ::macro_sinks $name 1
            } else {
                set name [lindex [split $name .] 0]
                regsub {(\[\d+\])*_reg$} $name {} name
            }
            dict for {corner time} $corners {
                dict lappend groups [list $clock $corner] $name $time
            }
        }
    }
    set channel [open $file a]
    puts $channel "$heading\n"
    dict for {key list} $groups {
        lassign $key clock corner
        set all {}
        set by_name {}
        foreach {name time} $list {
            if {![dict exists $::macro_sinks $name]} {
                lappend all $time
            }
            dict lappend by_name $name $time
        }
        puts $channel [format "%s at %s: %d registers, insertion %.3f to %.3f ns, mean %.3f ns, skew %.3f ns" \
            $clock $corner [llength $all] [expr {[tcl::mathfunc::min {*}$all] * 1e9}] \
            [expr {[tcl::mathfunc::max {*}$all] * 1e9}] [expr {[tcl::mathop::+ {*}$all] / [llength $all] * 1e9}] \
            [expr {([tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]) * 1e9}]]
        foreach name [lsort -dictionary [dict keys $by_name]] {
            set times [dict get $by_name $name]
            if {[llength $times] < 2 && ![dict exists $::macro_sinks $name]} {
                continue
            }
            puts $channel [format "  %-48s %5d  %.3f to %.3f ns" $name [llength $times] \
                [expr {[tcl::mathfunc::min {*}$times] * 1e9}] [expr {[tcl::mathfunc::max {*}$times] * 1e9}]]
        }
    }
    puts $channel ""
    close $channel
}

# Timing by corner
# Setup counts at the first corner and hold at every corner. One summary
# line goes to the log for the run records.
proc report_timing_summary {stage} {
    set file $::reports/${stage}_timing.txt
    set setup_corner [lindex $::timing_corners 0]
    set wns [expr {min(0.0, [sta::worst_slack_scene $setup_corner max]) * 1e9}]
    set tns [expr {[sta::total_negative_slack_scene_cmd $setup_corner max] * 1e9}]
    set setup [expr {[sta::worst_slack_scene $setup_corner max] * 1e9}]
    set hold {}
    foreach corner $::timing_corners {
        lappend hold $corner [format %.3f [expr {[sta::worst_slack_scene $corner min] * 1e9}]]
    }
    set hold_area [cell_area hold*]
    set area [cell_area]

    set channel [open $file w]
    puts $channel [format "Setup at %s: worst %.3f ns, TNS %.3f ns" $setup_corner $setup $tns]
    puts $channel "Hold: $hold"
    puts $channel [format "Cell area %.0f um2, hold buffers %.0f um2 (%.1f%%)" $area $hold_area [expr {100 * $hold_area / $area}]]
    close $channel
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
    report_checks -path_delay max -scenes $setup_corner -group_path_count 5 -endpoint_path_count 1 \
        -sort_by_slack -format end -digits 3 >> $file
    foreach corner $::timing_corners {
        report_checks -path_delay min -scenes $corner -group_path_count 5 -endpoint_path_count 1 \
            -sort_by_slack -format end -digits 3 >> $file
    }
    report_checks -path_delay max -scenes $setup_corner -group_path_count 5 -endpoint_path_count 1 \
        -sort_by_slack -fields {slew cap fanout} -digits 3 > $::reports/${stage}_paths.txt

    puts [format "Summary %s: setup %.3f ns, wns %.3f ns, tns %.3f ns, hold %s, area %.0f um2, hold buffers %.0f um2" \
        $stage $setup $wns $tns $hold $area $hold_area]
}
