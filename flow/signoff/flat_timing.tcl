# ==========================================================================
# flat_timing.tcl
# Flat setup and hold across both levels
# ==========================================================================

source flow/signoff/verdict.tcl
set session "$::env(SIGNOFF_MODE) $::env(CORNER)"
if {[catch {source flow/signoff/flat_load.tcl} message]} {
    check "load $session" 0 $message
    finish
}
set reports $::env(REPORTS)
file mkdir $reports
set report $reports/flat_${mode}_$corner.txt

proc ns {seconds} {
    return [format %.3f [expr {$seconds * 1e9}]]
}

# Parasitics
check "parasitics $session" [expr {![llength $unannotated]}] \
    "[expr {[llength $block_instances] + 1}] SPEF files, [unannotated_text $unannotated]"

# Setup and hold
# With no constrained path the worst slack reads as infinite.
set channel [open $report w]
puts $channel "Flat timing of $top_module, mode $mode, corner $cell_corner($corner)\n"
foreach {kind side} {setup max hold min} {
    set worst [sta::worst_slack_cmd $side]
    set total [sta::total_negative_slack_cmd $side]
    if {$worst > 1.0} {
        check "$kind $session" 0 "no constrained path"
        continue
    }
    check "$kind $session" [expr {$worst >= 0.0}] "WNS [ns $worst] ns, TNS [ns $total] ns"
    puts $channel "$kind WNS [ns $worst] ns, TNS [ns $total] ns"
}

# Worst slack by instance and SRAM
# An endpoint belongs to the slice instance that holds it, else to the top.
# An endpoint in more than one path group keeps its worst path. SRAM rows
# take the data inputs A_DIN of each macro.
set groups [concat top [lmap inst $block_instances {get_full_name $inst}]]
set srams  {}
foreach inst [get_cells -hierarchical *] {
    if {[get_property $inst ref_name] in [concat $macro_masters $block_macros]} {
        lappend srams [get_full_name $inst]
    }
}
set srams  [lsort -dictionary $srams]
set slacks [dict create]
foreach {kind side} {setup max hold min} {
    set ends [dict create]
    foreach end [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1] {
        set pin [get_full_name [get_property $end endpoint]]
        if {![dict exists $ends $pin] || [$end slack] < [lindex [dict get $ends $pin] 0]} {
            dict set ends $pin [list [$end slack] [get_full_name [get_property $end startpoint]]]
        }
    }
    dict for {pin entry} $ends {
        set group [lindex [split $pin /] 0]
        if {$group ni $groups} {
            set group top
        }
        dict lappend slacks $group,$kind [list {*}$entry $pin]
        if {[regexp {^(.+)/A_DIN\[\d+\]$} $pin -> sram]} {
            dict lappend slacks $sram,$kind [list {*}$entry $pin]
        }
    }
}

proc worst_of {key} {
    if {![dict exists $::slacks $key]} {
        return {}
    }
    return [lindex [lsort -real -index 0 [dict get $::slacks $key]] 0]
}

proc slack_text {entry} {
    if {![llength $entry]} {
        return none
    }
    return [ns [lindex $entry 0]]
}

puts $channel "\nWorst slack by instance, endpoints inside each slice instance and the top's own"
puts $channel [format "%-10s %10s %9s %10s %9s  %s" Instance "Setup ends" "Setup ns" "Hold ends" "Hold ns" "Worst hold path"]
set unconstrained {}
foreach group $groups {
    set setup [worst_of $group,setup]
    set hold  [worst_of $group,hold]
    set counts {}
    foreach kind {setup hold} {
        lappend counts [expr {[dict exists $slacks $group,$kind] ? [llength [dict get $slacks $group,$kind]] : 0}]
    }
    if {![llength $setup] || ![llength $hold]} {
        lappend unconstrained $group
    }
    set path [expr {[llength $hold] ? "[lindex $hold 1] to [lindex $hold 2]" : ""}]
    puts $channel [format "%-10s %10d %9s %10d %9s  %s" $group [lindex $counts 0] [slack_text $setup] [lindex $counts 1] [slack_text $hold] $path]
}

puts $channel "\nWorst slack to the SRAM data inputs A_DIN"
puts $channel [format "%-38s %9s %9s  %s" SRAM "Setup ns" "Hold ns" "Worst hold path"]
foreach sram $srams {
    set setup [worst_of $sram,setup]
    set hold  [worst_of $sram,hold]
    if {![llength $setup] || ![llength $hold]} {
        lappend unconstrained $sram
    }
    set path [expr {[llength $hold] ? "[lindex $hold 1] to [lindex $hold 2]" : ""}]
    puts $channel [format "%-38s %9s %9s  %s" $sram [slack_text $setup] [slack_text $hold] $path]
}
close $channel
check "endpoints by instance $session" [expr {[llength $srams] && ![llength $unconstrained]}] \
    "[llength $groups] instances and [llength $srams] SRAMs, without a setup or hold endpoint:\
    [expr {[llength $unconstrained] ? [join $unconstrained {, }] : "none"}]"

# Boundary paths
# Each slice instance is crossed inward through its input pins and outward
# through its output pins. The worst path of each way is judged and
# reported in full.
foreach inst $block_instances {
    set name [get_full_name $inst]
    foreach {way direction} {in input out output} {
        set pins [get_pins -of_objects $inst -filter "direction == $direction"]
        foreach {kind side} {setup max hold min} {
            set worst ""
            foreach end [find_timing_paths -through $pins -path_delay $side -group_path_count 1] {
                if {$worst eq "" || [$end slack] < [$worst slack]} {
                    set worst $end
                }
            }
            if {$worst eq ""} {
                check "boundary $name $way $kind $session" 0 "no constrained path"
                continue
            }
            check "boundary $name $way $kind $session" [expr {[$worst slack] >= 0.0}] \
                "[ns [$worst slack]] ns, [get_full_name [get_property $worst startpoint]] to [get_full_name [get_property $worst endpoint]]"
            set channel [open $report a]
            puts $channel "\nWorst $kind path $way of $name"
            close $channel
            report_checks -through $pins -path_delay $side -group_path_count 1 -format full_clock_expanded \
                -fields {slew cap fanout} -digits 3 >> $report
        }
    }
}

finish
