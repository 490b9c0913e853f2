# ==========================================================================
# refusal_lead.tcl
# Core reset fall to the ring nodes' refusal
# ==========================================================================

# The core reset reaches each node's core-ready flag through the clear pins
# of its synchronizer, and OpenSTA times no clear arc unless told to.
set ::sta_preset_clear_arcs_enabled 1
source flow/signoff/flat_load.tcl

set report $::env(REFUSAL_REPORT)
set bound  100.0

# Worst path through a pin
# The path's own bound is replaced by a known one, so that the bound less
# the slack is the time from the start's event to the capture clock's edge
# at its pin after which the endpoint sees the change, with the capture
# latency, setup and uncertainty counted.
proc lead_time {from through} {
    set ends [find_timing_paths -from $from -through $through -path_delay max -group_path_count 1000 -endpoint_path_count 1]
    if {![llength $ends]} {
        error "no path from [get_full_name $from] through [get_full_name $through]"
    }
    set worst ""
    foreach end $ends {
        set lead [expr {$::bound - [get_property $end slack]}]
        if {$worst eq "" || $lead > [lindex $worst 0]} {
            set worst [list $lead [get_full_name [get_property $end endpoint]]]
        }
    }
    return $worst
}

# A pin of a cell, found by its port so that no name is read as a pattern
proc cell_pin {cell port} {
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin lib_pin_name] eq $port} {
            return $pin
        }
    }
    error "[get_full_name $cell] has no pin $port"
}

# Core-ready flags
# Synthesis names the second stage after the flag it drives.
proc ready_flop {prefix} {
    set flops [get_cells -quiet "${prefix}core_ready_reg"]
    if {![llength $flops]} {
        set flops [get_cells -quiet "${prefix}u_core_ready.stages\\\[1\\\]_reg"]
    }
    if {[llength $flops] != 1} {
        error "no single core-ready flop under '$prefix'"
    }
    return $flops
}

set rows {}
set rst_n [get_ports rst_n]
set_max_delay $bound -from $rst_n

# Node 0
set flop [ready_flop u_ring.]
lassign [lead_time $rst_n [cell_pin $flop Q]] lead endpoint
lappend rows [list "node 0" [format %.3f $lead] $endpoint]

# Slice nodes
# A slice registers its rst_n pin on clk, and that register clears the
# node's synchronizer. Its lead is the time from the rst_n pin to that
# register, one clk period, and the time from the register's clock edge to
# the refusal.
set period [get_property [get_clocks clk] period]
foreach inst $block_instances {
    set name [get_full_name $inst]
    set flop [ready_flop $name/u_ring_node.]
    set register ""
    set clear [cell_pin $flop RESET_B]
    foreach cell [get_cells -quiet $name/*rst_n_reg] {
        if {[llength [find_timing_paths -from [cell_pin $cell CLK] -through $clear -path_delay max]]} {
            set register $cell
        }
    }
    if {$register eq ""} {
        error "no registered core reset found that clears [get_full_name $flop]"
    }
    set_max_delay $bound -from [cell_pin $register CLK]
    lassign [lead_time $rst_n [cell_pin $register D]] pin_lead
    lassign [lead_time [cell_pin $register CLK] [cell_pin $flop Q]] lead endpoint
    set total [expr {max($pin_lead, 0.0) + $period + $lead}]
    lappend rows [list "$name node" [format %.3f $total] $endpoint]
}

set channel [open $report w]
puts $channel "Lead of a falling rst_n over the ring_clk edge that takes a deciding byte, mode $mode, corner $cell_corner($corner)"
puts $channel "A node refuses every core access whose deciding byte it takes at a ring_clk edge (at the ring_clk pin) that comes"
puts $channel "at least this long after rst_n falls at its pin.\n"
puts $channel [format "%-22s %9s  %s" Node "Lead (ns)" "Worst endpoint"]
foreach row $rows {
    puts $channel [format "%-22s %9s  %s" {*}$row]
}
close $channel
puts "refusal lead written to $report"
