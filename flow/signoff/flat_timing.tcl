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
close $channel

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
