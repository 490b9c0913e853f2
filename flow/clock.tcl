# ==========================================================================
# clock.tcl
# Clock tree fanout repair and sink arrivals
# ==========================================================================

# Fanout limit
# On a small tree the builder hangs every leaf buffer on the root. Such a net
# is split into groups of at most the limit, each behind a buffer of its own,
# so that all its loads keep the same depth.
proc split_clock_fanout {limit buffer} {
    set block [ord::get_db_block]
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads [list [lindex [$iterm getAvgXY] 1] [$iterm getName]]
            }
        }
        if {[llength $loads] <= $limit} {
            continue
        }
        set loads  [lsort -integer -index 0 $loads]
        set groups [expr {int(ceil([llength $loads] / double($limit)))}]
        set size   [expr {int(ceil([llength $loads] / double($groups)))}]
        puts "Clock net [$net getName]: [llength $loads] loads split into $groups groups"
        for {set first 0} {$first < [llength $loads]} {incr first $size} {
            set pins {}
            foreach load [lrange $loads $first [expr {$first + $size - 1}]] {
                lappend pins [get_pins [lindex $load 1]]
            }
            set name clksplit_[llength [$block getInsts]]
            insert_buffer -buffer_cell $buffer -net [$net getName] -load_pins $pins \
                -buffer_name $name -net_name ${name}_net
        }
    }
}

# Mean clock arrival at a pin, in ns, at one corner
proc pin_arrival {pin corner} {
    sta::worst_slack_cmd max
    set arrivals [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise]
    dict for {clock corners} $arrivals {
        if {[dict exists $corners $corner]} {
            return [expr {[dict get $corners $corner] * 1e9}]
        }
    }
    error "no clock arrives at $pin"
}

# Long clock nets
# The tree builder does not see the routing blockages over the profile SRAMs
# and can leave one buffer driving sinks on both sides of an SRAM, 500 um
# and more away (run t04: 207 ps at a ring_clk pin at the typical corner,
# against 150). Only the builder's nets (clknet_*) are split: the trunk and
# the H-tree are drawn by hand and balanced as drawn. The sinks of such a net
# that lie across a blocked macro from its driver, so that the wire must go
# round it, get a buffer of their own at their centre. Failing that, where
# the net's slowest sink is over the limit at the first corner, the sinks
# further than span from the driver get one. The builder's delay nets, which
# can join the clock pins of two SRAMs far apart, are judged alike.
proc across_macro {x1 y1 x2 y2 boxes} {
    foreach box $boxes {
        lassign $box left bottom right top
        if {min($x1, $x2) >= $left && max($x1, $x2) <= $right &&
            ((max($y1, $y2) >= $top && min($y1, $y2) <= $bottom))} {
            return 1
        }
    }
    return 0
}

proc split_slow_clock_nets {limit span buffer masters} {
    set block [ord::get_db_block]
    set boxes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] in $masters} {
            set box [$inst getBBox]
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || ![regexp {^(clknet|delaynet)_} [$net getName]]} {
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        lassign [$driver getAvgXY] found driver_x driver_y
        set worst 0.0
        set far {}
        set across {}
        set loads {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set slew [get_property [get_pins [$iterm getName]] slew_max]
            if {$slew ne "" && $slew > $worst} {
                set worst $slew
            }
            lassign [$iterm getAvgXY] found x y
            set load [list $x $y [$iterm getName]]
            lappend loads $load
            if {[across_macro $driver_x $driver_y $x $y $boxes]} {
                lappend across $load
            }
            if {[ord::dbu_to_microns [expr {abs($x - $driver_x) + abs($y - $driver_y)}]] > $span} {
                lappend far $load
            }
        }
        if {[llength $across]} {
            set group $across
            set reason "across a macro"
        } elseif {$worst > $limit && [llength $far]} {
            set group $far
            set reason "beyond $span um"
        } else {
            continue
        }
        # The sinks of the group are parted by place, each part holding the
        # sinks within span of its first one, so that no buffer stands
        # between two distant sinks.
        set parts {}
        set rest [lsort -index 2 $group]
        while {[llength $rest]} {
            lassign [lindex $rest 0] first_x first_y
            set part {}
            set others {}
            foreach load $rest {
                lassign $load x y
                if {[ord::dbu_to_microns [expr {abs($x - $first_x) + abs($y - $first_y)}]] <= $span} {
                    lappend part $load
                } else {
                    lappend others $load
                }
            }
            lappend parts $part
            set rest $others
        }
        # The sinks left on the net get a buffer of the same kind at their
        # centre, so that every sink of the net stays at the same depth of the
        # tree and the split adds no skew of its own.
        set near {}
        foreach load $loads {
            if {[lsearch -exact -index 2 $group [lindex $load 2]] < 0} {
                lappend near $load
            }
        }
        set kinds [lrepeat [llength $parts] $reason]
        lappend parts $near
        lappend kinds "left on the net"
        foreach part $parts kind $kinds {
            if {![llength $part]} {
                continue
            }
            set x [expr {[tcl::mathop::+ {*}[lmap load $part {lindex $load 0}]] / [llength $part]}]
            set y [expr {[tcl::mathop::+ {*}[lmap load $part {lindex $load 1}]] / [llength $part]}]
            set name clkspan_[llength [$block getInsts]]
            set pins [lmap load $part {get_pins [lindex $load 2]}]
            insert_buffer -buffer_cell $buffer -net [$net getName] -load_pins $pins \
                -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
                -buffer_name $name -net_name ${name}_net
            puts [format "Clock net %s: %.3f ns at its slowest sink, %d sinks %s behind %s" \
                [$net getName] $worst [llength $part] $kind $name]
        }
    }
}

# Repeaters round the macros
# A clock wire from a driver on one side of a blocked macro to a load on the
# other must go round one of its ends. The span buffers above stand at the
# centre of their sinks, across the macro, so that the wire to them still
# goes round it: in the release 1.1 top (run t18) every clock pin over the
# 0.23 ns limit was such a wire at the east profile SRAM, up to 1,150 um of
# route from an sg13g2_buf_16 (0.066 ns at its output, 0.307 ns at the far
# pin). Each load across a macro whose way round its nearer end is longer
# than span gets a repeater beside that end, level with the macro's middle,
# which halves the wire; loads of one net that go round the same end share
# one. The hand-drawn trunk and H-tree are left as drawn. With routed set,
# the new cells are placed and their nets routed at once.
proc repeat_round_macros {span buffer masters gap {routed 0}} {
    set block [ord::get_db_block]
    set boxes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] in $masters} {
            set box [$inst getBBox]
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set margin [ord::microns_to_dbu $gap]
    set groups [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || [regexp {^(clktrunk|clkbranch|clkleaf)_} [$net getName]]} {
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        lassign [$driver getAvgXY] found driver_x driver_y
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            lassign [$iterm getAvgXY] found x y
            foreach box $boxes {
                if {![across_macro $driver_x $driver_y $x $y [list $box]]} {
                    continue
                }
                lassign $box left bottom right top
                set west [expr {$left - $margin}]
                set east [expr {$right + $margin}]
                set rise [expr {abs($y - $driver_y)}]
                set west_way [expr {($driver_x - $west) + ($x - $west) + $rise}]
                set east_way [expr {($east - $driver_x) + ($east - $x) + $rise}]
                if {$west_way <= $east_way} {
                    set end_x $west
                    set way $west_way
                } else {
                    set end_x $east
                    set way $east_way
                }
                if {[ord::dbu_to_microns $way] > $span} {
                    dict lappend groups [list [$net getName] $end_x [expr {($bottom + $top) / 2}]] \
                        [list [$iterm getName] [ord::dbu_to_microns $way]]
                }
                break
            }
        }
    }
    if {$routed && [dict size $groups]} {
        global_route -start_incremental
        detailed_placement
    }
    dict for {key loads} $groups {
        lassign $key net_name x y
        set name clkround_[llength [$block getInsts]]
        set pins [lmap load $loads {get_pins [lindex $load 0]}]
        set inserted [sta::sta_to_db_inst [insert_buffer -buffer_cell $buffer -net $net_name -load_pins $pins \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name $name -net_name ${name}_net]]
        [[$inserted findITerm X] getNet] setSigType CLOCK
        puts [format "Clock net %s: %d sinks round a macro, up to %.0f um, behind %s" $net_name [llength $loads] \
            [tcl::mathfunc::max {*}[lmap load $loads {lindex $load 1}]] $name]
    }
    if {$routed && [dict size $groups]} {
        detailed_placement
        global_route -end_incremental
    }
    return [dict size $groups]
}

# Tree balance
# The builder balances the levels of the tree, not the arrivals behind them,
# and a gated subtree, or a leaf near its root, can clock its registers well
# before the rest. Each round measures the arrival at every register of the
# clock at the first corner, and walks the tree down from the clock port.
# A tree cell whose registers all arrive at least step before the target,
# and some of them more than window before it, gets a buffer ahead of its
# input, beside it, which delays its whole subtree at once; other cells pass
# the walk on to the cells they drive. The target is the latest register of
# the first round, so that a subtree delayed past it draws no other after
# it. The rounds end when no cell moves.
#
# The arrivals come from the placement estimate at the clock tree stage, and
# again from the global routes at the global route stage (parasitics
# global_routing). The placement estimate draws each clock net as a Steiner
# tree, while the routes go round the macros: on the top of release 1.1 as
# first built, it read the deepest gated branch of the own tree 0.35 ns
# early against its routed timing, and the branch of the scaler's lanes
# 0.6 ns late, so that the balanced tree spread 0.86 ns once routed. The
# global routes read both branches within 0.1 ns of the routed timing,
# relative to the own tree's root.
proc clock_tree_cell {inst} {
    return [regexp {^sg13g2_(buf|inv|slgcp|dlygate)} [[$inst getMaster] getName]]
}

proc clock_cell_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return "NULL"
}

# Earliest and latest register arrival below a net, in ns; empty if none
proc clock_span_below {net} {
    set first ""
    set last ""
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set name [$iterm getName]
        if {[dict exists $::balance_times $name]} {
            set times [list [dict get $::balance_times $name] [dict get $::balance_times $name]]
        } elseif {[clock_tree_cell $inst] && [[$iterm getMTerm] getName] in {A CLK}} {
            set key [$inst getName]
            if {![dict exists $::balance_below $key]} {
                dict set ::balance_below $key {}
                set output [clock_cell_output $inst]
                if {$output ne "NULL"} {
                    dict set ::balance_below $key [clock_span_below $output]
                }
            }
            set times [dict get $::balance_below $key]
        } else {
            continue
        }
        if {![llength $times]} {
            continue
        }
        lassign $times low high
        if {$first eq "" || $low < $first} {
            set first $low
        }
        if {$last eq "" || $high > $last} {
            set last $high
        }
    }
    if {$first eq ""} {
        return {}
    }
    return [list $first $last]
}

proc balance_walk {net target window step buffer} {
    set moved 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {![clock_tree_cell $inst] || [[$iterm getMTerm] getName] ni {A CLK}} {
            continue
        }
        set times [dict get $::balance_below [$inst getName]]
        if {![llength $times]} {
            continue
        }
        lassign $times first last
        if {$first >= $target - $window} {
            continue
        }
        if {$last + $step <= $target} {
            set block [ord::get_db_block]
            lassign [$iterm getAvgXY] found x y
            set cell_name clkbalance_[llength [$block getInsts]]
            set inserted [sta::sta_to_db_inst [insert_buffer -buffer_cell $buffer -net [$net getName] \
                -load_pins [get_pins [$iterm getName]] \
                -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
                -buffer_name $cell_name -net_name ${cell_name}_net]]
            [[$inserted findITerm X] getNet] setSigType CLOCK
            incr moved
        } else {
            set output [clock_cell_output $inst]
            if {$output ne "NULL"} {
                incr moved [balance_walk $output $target $window $step $buffer]
            }
        }
    }
    return $moved
}

proc balance_clock_tree {clock port window step buffer corner {parasitics placement}} {
    set block [ord::get_db_block]
    set total 0
    for {set round 1} {$round <= 8} {incr round} {
        estimate_parasitics -$parasitics
        set all [::clock_arrival::latencies [::clock_arrival::macros]]
        if {![dict exists $all $clock]} {
            error "balance_clock_tree: no register arrival of $clock"
        }
        set ::balance_times [dict create]
        set latest 0.0
        dict for {pin corners} [dict get $all $clock] {
            if {![dict exists $corners $corner]} {
                continue
            }
            set time [expr {[dict get $corners $corner] * 1e9}]
            set latest [expr {max($latest, $time)}]
            dict set ::balance_times [[sta::sta_to_db_pin $pin] getName] $time
        }
        if {$round == 1} {
            set target $latest
        }
        set ::balance_below [dict create]
        set root [[$block findBTerm $port] getNet]
        clock_span_below $root
        if {$parasitics eq "global_routing"} {
            # The new cells are placed legally and their nets routed before
            # the next round reads the routed estimate again. insert_buffer
            # legalises each new cell with the detailed placer, which must
            # hold the rows first (without it the placer crashed in
            # pointOffMacro); the placement is legal, so nothing moves.
            global_route -start_incremental
            detailed_placement
        }
        set moved [balance_walk $root $target $window $step $buffer]
        if {$parasitics eq "global_routing"} {
            detailed_placement
            global_route -end_incremental
        }
        puts [format "Tree balance of %s, round %d: registers up to %.3f ns, target %.3f ns, %d subtrees delayed" \
            $clock $round $latest $target $moved]
        set total [expr {$total + $moved}]
        if {!$moved} {
            break
        }
    }
    return $total
}
