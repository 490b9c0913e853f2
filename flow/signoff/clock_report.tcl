# ==========================================================================
# clock_report.tcl
# Flat clock insertion and skew by instance and SRAM
# ==========================================================================

source flow/signoff/verdict.tcl
set session "$::env(SIGNOFF_MODE) $::env(CORNER)"
if {[catch {source flow/signoff/flat_load.tcl} message]} {
    check "load $session" 0 $message
    finish
}
set report $::env(CLOCK_REPORT)
file mkdir [file dirname $report]

# Specification limits
set clock           clk
set insertion_limit 5.1
set skew_limit      0.8

# Sinks
# Arrivals are the mean of early and late, as the port budgets and signoff
# take them. Register clock pins come from the timer. SRAM clock pins are
# added where the timer does not count the macro as a register.
set arrivals [dict create]
set all [::clock_arrival::latencies]
if {[dict exists $all $clock]} {
    dict for {pin corners} [dict get $all $clock] {
        dict set arrivals [get_full_name $pin] [expr {[lindex [dict values $corners] 0] * 1e9}]
    }
}
set srams {}
foreach inst [get_cells -hierarchical *] {
    if {[get_property $inst ref_name] ni [concat $macro_masters $block_macros]} {
        continue
    }
    set name [get_full_name $inst]
    set clock_pins {}
    foreach pin [get_pins -of_objects $inst] {
        if {[sta::is_clock $pin]} {
            lappend clock_pins $pin
        }
    }
    if {[llength $clock_pins] != 1} {
        lappend srams [list $name ""]
        continue
    }
    set pin [lindex $clock_pins 0]
    set pin_name [get_full_name $pin]
    if {![dict exists $arrivals $pin_name]} {
        set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
        if {[dict exists $times $clock]} {
            dict set arrivals $pin_name [expr {[lindex [dict values [dict get $times $clock]] 0] * 1e9}]
        }
    }
    lappend srams [list $pin_name [expr {[dict exists $arrivals $pin_name] ? [dict get $arrivals $pin_name] : ""}]]
}

# Groups
# A sink belongs to the slice instance that holds it, else to the top.
set groups [dict create top {}]
foreach inst $block_instances {
    dict set groups [get_full_name $inst] {}
}
set sram_pins [lmap entry $srams {lindex $entry 0}]
dict for {pin time} $arrivals {
    set group [lindex [split $pin /] 0]
    if {![dict exists $groups $group] || $group eq "top"} {
        set group top
    }
    dict lappend groups $group [list $time [expr {$pin in $sram_pins}]]
}

proc spread {entries} {
    set times [lmap entry $entries {lindex $entry 0}]
    set low  [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    return [list $low $high [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [expr {$high - $low}]]
}

# Report
set channel [open $report w]
puts $channel "Clock insertion and skew of $top_module, measured flat"
puts $channel "Clock $clock, mode $mode, corner $cell_corner($corner), extracted parasitics of every level"
puts $channel "Arrival at each sink from the $clock port, mean of early and late\n"
puts $channel [format "%-12s %7s %6s %9s %9s %9s %9s" Instance Flops SRAMs "Min ns" "Max ns" "Mean ns" "Skew ns"]
set everything {}
dict for {group entries} $groups {
    if {![llength $entries]} {
        puts $channel [format "%-12s %7d %6d" $group 0 0]
        continue
    }
    set macros [llength [lsearch -all -index 1 $entries 1]]
    lassign [spread $entries] low high mean skew
    puts $channel [format "%-12s %7d %6d %9.3f %9.3f %9.3f %9.3f" $group [expr {[llength $entries] - $macros}] $macros $low $high $mean $skew]
    lappend everything {*}$entries
}
if {[llength $everything]} {
    set macros [llength [lsearch -all -index 1 $everything 1]]
    lassign [spread $everything] low high mean skew
    puts $channel [format "%-12s %7d %6d %9.3f %9.3f %9.3f %9.3f" all [expr {[llength $everything] - $macros}] $macros $low $high $mean $skew]
}

puts $channel "\nSRAM clock pins"
puts $channel [format "%-56s %10s" Pin "Arrival ns"]
foreach entry [lsort -dictionary -index 0 $srams] {
    lassign $entry pin time
    set shown none
    if {$time ne ""} {
        set shown [format %.3f $time]
    }
    puts $channel [format "%-56s %10s" $pin $shown]
}
puts $channel "\nLimits: insertion $insertion_limit ns to every sink, skew $skew_limit ns over all sinks"
close $channel

# Targets
check "parasitics" [expr {![llength $unannotated]}] [unannotated_text $unannotated]
set missing [lsearch -all -inline -index 1 $srams ""]
check "sram clock pins" [expr {[llength $srams] && ![llength $missing]}] \
    [string trim "[llength $srams] SRAMs, [llength $missing] without a $clock arrival [lrange [lmap entry $missing {lindex $entry 0}] 0 3]"]
set empty {}
dict for {group entries} $groups {
    if {![llength $entries]} {
        lappend empty $group
    }
}
check "sinks" [expr {[llength $everything] && ![llength $empty]}] \
    "[llength $everything] $clock sinks, groups without a sink: [expr {[llength $empty] ? $empty : "none"}]"
if {[llength $everything]} {
    set latest [lindex [lsort -real -index 1 -decreasing [lmap {pin time} $arrivals {list $pin $time}]] 0]
    check "insertion" [expr {$high <= $insertion_limit}] \
        [format "%.3f ns at %s, limit %.1f ns" $high [lindex $latest 0] $insertion_limit]
    check "skew" [expr {$skew <= $skew_limit}] \
        [format "%.3f ns (%.3f to %.3f ns), limit %.1f ns" $skew $low $high $skew_limit]
}
puts "Report: $report"
finish
