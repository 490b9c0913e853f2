# ==========================================================================
# clock_slew.tcl
# Clock-tree slew against the constraints' clock-path limit
# ==========================================================================

source flow/signoff/verdict.tcl
set session "$::env(LEVEL) $::env(SIGNOFF_MODE) $::env(CORNER)"

# Clock-path limits in the constraints
# A set_max_transition on clocks limits the clock path unless it names
# -data_path alone.
set limited {}
foreach file [lsort [glob -nocomplain constraints/*.sdc]] {
    set channel [open $file]
    set text [string map [list "\\\n" " "] [read $channel]]
    close $channel
    foreach line [split $text \n] {
        if {[regexp {^\s*set_max_transition\M} $line] &&
            ([regexp {\s-clock_path\M} $line] || ([regexp {get_clocks|all_clocks} $line] && ![regexp {\s-data_path\M} $line]))} {
            lappend limited [file rootname [file tail $file]]
            break
        }
    }
}
# The layout is measured only where a level's own constraints set a limit.
foreach name $limited {
    if {![file exists flow/$name/settings.tcl]} {
        check "clock slew $session" 0 "constraints/$name.sdc limits the clock slew, and no level reads it to be measured"
    }
}
if {$::env(LEVEL) ni $limited} {
    check "clock slew $session" 1 "constraints/$::env(LEVEL).sdc sets no clock-path transition limit"
    finish
}

# Limit as the constraints set it
set ::clock_slew_limits {}
rename ::sta::set_slew_limit_clk ::sta::set_slew_limit_clk_sdc
proc ::sta::set_slew_limit_clk {clock edges path side slew} {
    if {$path eq "clk"} {
        lappend ::clock_slew_limits $slew
    }
    ::sta::set_slew_limit_clk_sdc $clock $edges $path $side $slew
}
if {[catch {source flow/signoff/flat_load.tcl} message]} {
    check "load $session" 0 $message
    finish
}
check "parasitics $session" [expr {![llength $unannotated]}] [unannotated_text $unannotated]
if {![llength $::clock_slew_limits]} {
    check "clock slew $session" 1 "no clock-path transition limit in mode $mode"
    finish
}
set limit [tcl::mathfunc::min {*}$::clock_slew_limits]

# Slew at every pin of the clock network
# Buffers, gates, muxes and the clock pins of registers and macros.
set pins 0
set worst 0.0
set worst_pin ""
set over 0
foreach pin [get_pins -hierarchical *] {
    if {![sta::is_clock $pin]} {
        continue
    }
    foreach vertex [$pin vertices] {
        if {$vertex eq "NULL"} {
            continue
        }
        incr pins
        set slew [expr {max([$vertex slew rise max], [$vertex slew fall max])}]
        if {$slew > $limit} {
            incr over
        }
        if {$slew > $worst} {
            set worst $slew
            set worst_pin [get_full_name $pin]
        }
    }
}
check "clock slew $session" [expr {$pins > 0 && $worst <= $limit}] \
    [format "%d clock pins, worst %.3f ns at %s, %d over the limit of %.3f ns" $pins [expr {$worst * 1e9}] $worst_pin $over [expr {$limit * 1e9}]]
finish
