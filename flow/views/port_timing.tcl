# ==========================================================================
# port_timing.tcl
# Port slacks of a level, flat or by its model
# ==========================================================================

set level  $::env(LEVEL)
set corner $::env(CORNER)
set mode   $::env(SIGNOFF_MODE)
source flow/kit.tcl
source flow/$level/settings.tcl

# Design
# Flat: the level's netlist and each hardened block's, with parasitics by
# instance, none for a level that is only placed. Model: the Liberty model
# in a wrapper with the level's ports.
read_liberty [cell_liberty $corner]
if {$::env(SIDE) eq "flat"} {
    foreach macro [concat $macro_masters $block_macros] {
        read_liberty [macro_view $macro lib $corner]
    }
    foreach netlist $::env(NETLISTS) {
        read_verilog $netlist
    }
    link_design $level
    set spefs $::env(SPEFS)
    if {[llength $spefs]} {
        read_spef [lindex $spefs 0]
    }
    foreach inst [get_cells -quiet -filter "ref_name == [join [concat $block_masters none] { || ref_name == }]"] {
        set master [get_property $inst ref_name]
        set index [lsearch $spefs $master]
        if {$index < 0} {
            error "no parasitics for block $master"
        }
        read_spef -path [get_full_name $inst] [lindex $spefs $index+1]
    }
} else {
    read_liberty $::env(MODEL_LIB)
    read_verilog $::env(WRAPPER)
    link_design ${level}_wrapper
}

# Clocks
# The sign-off periods, propagated, with no uncertainty, so that both sides
# differ only by the model.
set periods [expr {$mode eq "func" ? {clk 8.68 ring_clk 50.0} : {clk 40.0 ring_clk 40.0}}]
set clocks {}
dict for {clock period} $periods {
    if {[llength [get_ports -quiet $clock]]} {
        create_clock -name $clock -period $period [get_ports $clock]
        lappend clocks $clock
    }
}
set_propagated_clock [all_clocks]
foreach launch $clocks {
    foreach capture $clocks {
        if {$launch ne $capture} {
            set_false_path -from [get_clocks $launch] -to [get_clocks $capture]
        }
    }
}

# Mode and on-chip variation
set_case_analysis [expr {$mode eq "shift"}] [get_ports {scan_enable scan_mode}]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# Ports
# Every data port is timed against each clock at zero delay, with the
# sign-off port driver and load.
set inputs {}
foreach port [all_inputs -no_clocks] {
    lappend inputs [get_full_name $port]
}
set outputs {}
foreach port [all_outputs] {
    lappend outputs [get_full_name $port]
}
set inputs  [lsort $inputs]
set outputs [lsort $outputs]
foreach clock $clocks {
    set_input_delay  0 -clock $clock -add_delay [get_ports $inputs]
    set_output_delay 0 -clock $clock -add_delay [get_ports $outputs]
}
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [get_ports $outputs]

# Slacks
# One row for each port, clock, edge at the port and check, with the worst
# slack of the paths through the port in ns.
proc worst_slack {args} {
    set paths [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} {
        return ""
    }
    set path [lindex $paths 0]
    if {[get_property $path slack] eq "INF"} {
        return ""
    }
    return [format %.4f [expr {[get_property $path slack]}]]
}

set channel [open $::env(PORT_TIMING) w]
puts $channel "# port clock edge check slack_ns ($level $::env(SIDE), $corner, $mode)"
foreach clock $clocks {
    foreach port $inputs {
        foreach edge {rise fall} {
            foreach {check side} {setup max hold min} {
                set slack [worst_slack -${edge}_from [get_ports $port] -to [get_clocks $clock] -path_delay $side]
                if {$slack ne ""} {
                    puts $channel "$port $clock $edge $check $slack"
                }
            }
        }
    }
    foreach port $outputs {
        foreach edge {rise fall} {
            foreach {check side} {setup max hold min} {
                set slack [worst_slack -from [get_clocks $clock] -${edge}_to [get_ports $port] -path_delay $side]
                if {$slack ne ""} {
                    puts $channel "$port $clock $edge $check $slack"
                }
            }
        }
    }
}
close $channel
