# ==========================================================================
# accuracy.tcl
# Liberty model against flat timing of boundary paths
# ==========================================================================

set level  $::env(LEVEL)
set corner $::env(CORNER)
set mode   $::env(SIGNOFF_MODE)
set views  $::env(VIEWS)
source flow/kit.tcl
source flow/$level/settings.tcl

# Flat design from the hand-off views
read_liberty [cell_liberty $corner]
foreach macro [concat $macro_masters $block_macros] {
    read_liberty [macro_view $macro lib $corner]
}
read_verilog $views/$level/$level.v
link_design $level
read_spef $views/$level/${level}_$cell_corner($corner).spef
set block_instances [get_cells -filter "ref_name == [join $block_masters { || ref_name == }]"]
foreach inst $block_instances {
    set master [get_property $inst ref_name]
    read_spef -path [get_full_name $inst] $views/$master/${master}_$cell_corner($corner).spef
}

# Constraints of the model, without port drivers
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
read_sdc $::env(MODEL_SDC)

# Model
set channel [open $views/$level/${level}_${corner}_$mode.lib]
set model [read $channel]
close $channel
set load 0.020

# The worst of the rise and fall values of one arc, a table at the load
proc model_value {model port type} {
    set first [string first "pin(\"$port\") \{" $model]
    if {$first < 0} {
        error "no pin $port in the model"
    }
    set body [string range $model $first [string first "\n    \}" $model $first]]
    set worst ""
    foreach group [regexp -all -inline {timing\(\) \{.*?\n      \}} $body] {
        if {![regexp "timing_type : $type;" $group]} {
            continue
        }
        foreach {-> name index values} [regexp -all -inline \
            {(cell_rise|cell_fall|rise_constraint|fall_constraint)\(\w+\) \{\s*(?:index_1\("([^"]*)"\);\s*)?values\("([^"]*)"\)} $group] {
            set values [split [string map {" " ""} $values] ,]
            if {$index eq ""} {
                set value [lindex $values 0]
            } else {
                set index [split [string map {" " ""} $index] ,]
                set i 0
                while {$i < [llength $index] - 2 && [lindex $index $i+1] < $::load} {
                    incr i
                }
                lassign [lrange $index $i $i+1] x0 x1
                lassign [lrange $values $i $i+1] y0 y1
                set value [expr {$y0 + ($y1 - $y0) * ($::load - $x0) / ($x1 - $x0)}]
            }
            if {$worst eq "" || $value > $worst} {
                set worst $value
            }
        }
    }
    return $worst
}

# Flat figures
# Setup and hold count from the port to the capture edge at the clock port,
# and clock-to-output from the launch edge there. Clock uncertainty is left
# out of both sides, since the model leaves it to the level above.
proc flat_value {port kind} {
    if {$kind eq "output"} {
        set ends [find_timing_paths -to [get_ports $port] -path_delay max -group_path_count 1]
    } else {
        set side [expr {$kind eq "hold" ? "min" : "max"}]
        set ends [find_timing_paths -from [get_ports $port] -path_delay $side -group_path_count 1]
    }
    if {![llength $ends]} {
        return {}
    }
    set end [lindex $ends 0]
    set start [lindex [get_property $end points] 0]
    set delay [expr {[$end data_arrival_time] - [get_property $start arrival] * 1e-9}]
    switch $kind {
        setup  { set value [expr {$delay - [$end target_clk_delay] + [$end margin]}] }
        hold   { set value [expr {[$end target_clk_delay] + [$end margin] - $delay}] }
        output { set value [$end data_arrival_time] }
    }
    return [list [expr {$value * 1e9}] [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
}

# Table
# Inputs to their first register and last registers to outputs, the model
# figure being the worse of rise and fall, at the constraints' output load.
set paths {
    in_valid        setup  setup_rising
    in_valid        hold   hold_rising
    in_data[0]      setup  setup_rising
    ring_in_frame   setup  setup_rising
    out_valid[0]    output rising_edge
    ring_out_frame  output rising_edge
}
set channel [open $::env(ACCURACY) w]
puts $channel "Boundary paths of $level, model against flat timing, mode $mode, corner $cell_corner($corner)"
puts $channel "Written by: LEVEL=$level CORNER=$corner SIGNOFF_MODE=$mode sta flow/views/accuracy.tcl"
puts $channel "Model: ${level}_${corner}_$mode.lib. Flat: $level.v with the SPEF of each level. Times in ns.\n"
puts $channel [format "%-16s %-7s %8s %8s %8s  %s" Port Figure Model Flat Error "Flat path"]
set missing 0
foreach {port kind type} $paths {
    set modelled [model_value $model $port $type]
    set flat [flat_value $port $kind]
    if {$modelled eq "" || ![llength $flat]} {
        incr missing
        puts $channel [format "%-16s %-7s %8s %8s %8s  %s" $port $kind [expr {$modelled eq "" ? "none" : $modelled}] \
            [expr {[llength $flat] ? [format %.3f [lindex $flat 0]] : "none"}] - "no arc or no flat path"]
        continue
    }
    lassign $flat value from to
    puts $channel [format "%-16s %-7s %8.3f %8.3f %+8.3f  %s -> %s" $port $kind $modelled $value \
        [expr {$modelled - $value}] $from $to]
}
puts $channel "\nError is model minus flat. A negative setup or clock-to-output error and a"
puts $channel "negative hold error are optimistic."
close $channel
exit [expr {$missing > 0}]
