# ==========================================================================
# power_table.tcl
# Workload power by unit and by register group
# ==========================================================================
#
# Usage:
#   SIGNOFF_OUT=<sign-off output folder> REPORT=<file> [SHARES=<file>] [RUN=<name>]
#   openroad -exit -no_splash tools/power_table.tcl
#
# Reads the sign-off's per-instance power of the workload (power/instances.tsv)
# and the layout it was computed on (layout/final.odb) from the output folder
# of a sign-off run, and writes a table of the power by register group:
#   - the flops of the group (instances named <group>[<bit>]_reg or
#     <group>_reg);
#   - the clock network of the group: each clock buffer and clock gate is
#     shared among the register groups below it in the tree, in proportion
#     to the flops of each group that it clocks; an SRAM clock pin counts as
#     a group of its own;
#   - the load share of the group's clock gate on the workload, from the
#     table of tools/load_shares.py (SHARES), where the group has a gate.
# Groups are summed by unit, the first part of the name with its index
# removed (bank[2].u_delay_bank.data_q is unit bank). Cells outside the
# clock network and the flops (logic, ties, buffers of repair) are summed by
# kind, since synthesis flattens their names. The table ends with the totals,
# which equal the sign-off's figure.
#
# Stops with an error if a file is missing, if an instance of the power
# table is not in the layout, or if a line cannot be read.

proc fail {message} {
    puts "Error: power_table: $message"
    exit 1
}

foreach name {SIGNOFF_OUT REPORT} {
    if {![info exists ::env($name)]} {
        fail "$name is not set"
    }
}
set folder $::env(SIGNOFF_OUT)
set table_file $folder/power/instances.tsv
set layout_file $folder/layout/final.odb
foreach file [list $table_file $layout_file] {
    if {![file exists $file]} {
        fail "$file is missing"
    }
}

# Power of each instance, in watts
set power [dict create]
set channel [open $table_file]
gets $channel header
if {$header ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
    fail "unexpected header in $table_file: $header"
}
set line_number 1
while {[gets $channel line] >= 0} {
    incr line_number
    set fields [split $line \t]
    if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
        fail "line $line_number of $table_file cannot be read: $line"
    }
    dict set power [lindex $fields 0] [lindex $fields 5]
}
close $channel

# Load shares of the gates
set shares [dict create]
if {[info exists ::env(SHARES)]} {
    set channel [open $::env(SHARES)]
    gets $channel header
    while {[gets $channel line] >= 0} {
        if {[regexp {^(\S+)\s+(\d+)\s+([0-9.]+)\s+([0-9.]+)$} $line match gate flops whole stream]} {
            dict set shares $gate [list $whole $stream]
        } elseif {[regexp {gates clock} $line]} {
            continue
        } else {
            fail "line of $::env(SHARES) cannot be read: $line"
        }
    }
    close $channel
}

read_db $layout_file
set block [ord::get_db_block]

proc getdef {dictionary key default} {
    if {[dict exists $dictionary $key]} {
        return [dict get $dictionary $key]
    }
    return $default
}

proc plain {name} {
    return [string map {\\ {}} $name]
}

proc group_of {name} {
    regsub {(\[\d+\])?_reg$} $name {} name
    return $name
}

proc unit_of {group} {
    set first [lindex [split $group .] 0]
    regsub {\[\d+\]$} $first {} first
    return $first
}

proc watts {name} {
    if {![dict exists $::power $name]} {
        fail "instance $name is in the layout and not in the power table"
    }
    return [dict get $::power $name]
}

# Clock network
# Each clock cell and its output net; a cell of the network is a buffer,
# inverter or clock gate on a net that the clock ports reach through such
# cells alone.
proc is_clock_cell {inst} {
    set master [[$inst getMaster] getName]
    return [regexp {^sg13g2_(buf|inv|slgcp|dlygate)} $master]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return "NULL"
}

# Sinks below a net, as a dict from group to flop count; memoised by cell
set ::below [dict create]
set ::clock_cells {}
set ::gate_of [dict create]
proc sinks_of_net {net gate} {
    set counts [dict create]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set name [plain [$inst getName]]
        set master [$inst getMaster]
        if {[$master isBlock]} {
            dict incr counts "$name clock pin" 1
        } elseif {[is_clock_cell $inst] && [$iterm getMTerm] ne "NULL" &&
                  [[$iterm getMTerm] getName] in {A CLK}} {
            set next_gate $gate
            if {[string match sg13g2_slgcp* [$master getName]]} {
                set next_gate [regsub {\.u_cell$} $name {}]
            }
            if {![dict exists $::below $name]} {
                lappend ::clock_cells $name
                dict set ::below $name {}
                set output [output_net $inst]
                if {$output ne "NULL"} {
                    dict set ::below $name [sinks_of_net $output $next_gate]
                }
            }
            dict for {group count} [dict get $::below $name] {
                dict incr counts $group $count
            }
        } elseif {[$master isSequential]} {
            set group [group_of $name]
            dict incr counts $group 1
            if {$gate ne ""} {
                dict set ::gate_of $group $gate
            }
        }
    }
    return $counts
}

foreach port {clk ring_clk} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        fail "no net on port $port"
    }
    sinks_of_net [$bterm getNet] ""
}

# Power by group
set flops [dict create]
set flop_power [dict create]
set clock_power [dict create]
set kinds [dict create]
set total 0.0
set seen [dict create]
foreach cell $::clock_cells {
    dict set seen $cell 1
    set counts [dict get $::below $cell]
    set sum [tcl::mathop::+ 0 {*}[dict values $counts]]
    set cell_power [watts $cell]
    if {$sum == 0} {
        dict set kinds "clock cells without sinks" [expr {[getdef $kinds "clock cells without sinks" 0.0] + $cell_power}]
        continue
    }
    dict for {group count} $counts {
        dict set clock_power $group [expr {[getdef $clock_power $group 0.0] + $cell_power * $count / double($sum)}]
    }
}
foreach inst [$block getInsts] {
    set name [plain [$inst getName]]
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL} || [string match sg13g2_fill* [$master getName]]} {
        continue
    }
    set value [watts $name]
    set total [expr {$total + $value}]
    if {[dict exists $seen $name]} {
        continue
    }
    if {[$master isBlock]} {
        set kind "macros"
    } elseif {[$master isSequential]} {
        set group [group_of $name]
        dict incr flops $group
        dict set flop_power $group [expr {[getdef $flop_power $group 0.0] + $value}]
        continue
    } elseif {[string match sg13g2_tie* [$master getName]]} {
        set kind "tie cells"
    } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} [$master getName]]} {
        set kind "buffers and inverters off the clock"
    } else {
        set kind "logic"
    }
    dict set kinds $kind [expr {[getdef $kinds $kind 0.0] + $value}]
}

# Report
set groups [lsort -unique [concat [dict keys $flop_power] [dict keys $clock_power]]]
set rows {}
foreach group $groups {
    set f [getdef $flop_power $group 0.0]
    set c [getdef $clock_power $group 0.0]
    set gate [getdef $::gate_of $group ""]
    set share "ungated"
    if {$gate ne ""} {
        set share "gated"
        if {[dict exists $shares $gate]} {
            lassign [dict get $shares $gate] whole stream
            set share [format "%.2f%% %.2f%%" $whole $stream]
        } elseif {[dict size $shares]} {
            foreach key [dict keys $shares] {
                set tail ".$gate"
                if {$key eq $gate || [string range $key end-[expr {[string length $tail] - 1}] end] eq $tail} {
                    lassign [dict get $shares $key] whole stream
                    set share [format "%.2f%% %.2f%%" $whole $stream]
                    break
                }
            }
        }
    }
    lappend rows [list [unit_of $group] $group [getdef $flops $group 0] $f $c $share]
}
set rows [lsort -real -decreasing -index 3 [lmap row $rows {
    lreplace $row 3 4 [expr {[lindex $row 3] + [lindex $row 4]}] [lindex $row 3] [lindex $row 4]
}]]

set out [open $::env(REPORT) w]
set source [file normalize $folder]
if {[info exists ::env(RUN)]} {
    set source "run $::env(RUN)"
}
puts $out "Workload power by register group, from the sign-off power of $source"
puts $out "Written by tools/power_table.tcl."
puts $out "Power in mW: flops, their share of the clock network, and both."
puts $out "Load share: the group's clock gate opens in this share of cycles"
puts $out "(whole run, then the sustained stream alone)."
puts $out ""
puts $out [format "%-16s %-46s %6s %8s %8s %8s  %s" unit group flops flops clock total "load share"]
set units [dict create]
foreach row $rows {
    lassign $row unit group count sum f c share
    puts $out [format "%-16s %-46s %6d %8.4f %8.4f %8.4f  %s" $unit $group $count [expr {$f * 1e3}] [expr {$c * 1e3}] [expr {$sum * 1e3}] $share]
    dict set units $unit [list [expr {[lindex [getdef $units $unit {0 0 0 0}] 0] + $count}] \
        [expr {[lindex [getdef $units $unit {0 0 0 0}] 1] + $f}] \
        [expr {[lindex [getdef $units $unit {0 0 0 0}] 2] + $c}]]
}
puts $out ""
puts $out [format "%-63s %6s %8s %8s %8s" "by unit" flops flops clock total]
set unit_rows {}
dict for {unit values} $units {
    lassign $values count f c
    lappend unit_rows [list $unit $count $f $c [expr {$f + $c}]]
}
set grouped 0.0
foreach row [lsort -real -decreasing -index 4 $unit_rows] {
    lassign $row unit count f c sum
    set grouped [expr {$grouped + $sum}]
    puts $out [format "%-63s %6d %8.4f %8.4f %8.4f" $unit $count [expr {$f * 1e3}] [expr {$c * 1e3}] [expr {$sum * 1e3}]]
}
puts $out ""
puts $out [format "%-63s %8.4f" "flops and clock network" [expr {$grouped * 1e3}]]
set other 0.0
dict for {kind value} $kinds {
    set other [expr {$other + $value}]
    puts $out [format "%-63s %8.4f" $kind [expr {$value * 1e3}]]
}
puts $out [format "%-63s %8.4f" "total" [expr {($grouped + $other) * 1e3}]]
puts $out [format "%-63s %8.4f" "total of the power table" [expr {$total * 1e3}]]
close $out
if {abs($grouped + $other - $total) > 1e-9} {
    fail [format "groups add up to %.4f mW, the table to %.4f mW" [expr {($grouped + $other) * 1e3}] [expr {$total * 1e3}]]
}
puts "power_table: [llength $rows] groups, [format %.3f [expr {$total * 1e3}]] mW, written to $::env(REPORT)"
