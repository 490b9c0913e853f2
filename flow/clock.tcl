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
# against 150). Where a clock net's slowest sink is over the limit at the
# first corner, the sinks further than span from its driver get a buffer of
# their own at their centre. Only the builder's nets (clknet_*) are split:
# the trunk and the H-tree are drawn by hand and balanced as drawn.
proc split_slow_clock_nets {limit span buffer} {
    set block [ord::get_db_block]
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || ![string match clknet_* [$net getName]]} {
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        lassign [$driver getAvgXY] found driver_x driver_y
        set worst 0.0
        set far {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set slew [get_property [get_pins [$iterm getName]] slew_max]
            if {$slew ne "" && $slew > $worst} {
                set worst $slew
            }
            lassign [$iterm getAvgXY] found x y
            if {[ord::dbu_to_microns [expr {abs($x - $driver_x) + abs($y - $driver_y)}]] > $span} {
                lappend far [list $x $y [$iterm getName]]
            }
        }
        if {$worst <= $limit || ![llength $far]} {
            continue
        }
        set x [expr {[tcl::mathop::+ {*}[lmap load $far {lindex $load 0}]] / [llength $far]}]
        set y [expr {[tcl::mathop::+ {*}[lmap load $far {lindex $load 1}]] / [llength $far]}]
        set name clkspan_[llength [$block getInsts]]
        set pins [lmap load $far {get_pins [lindex $load 2]}]
        insert_buffer -buffer_cell $buffer -net [$net getName] -load_pins $pins \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name $name -net_name ${name}_net
        puts [format "Clock net %s: %.3f ns at its slowest sink, %d sinks beyond %.0f um behind %s" \
            [$net getName] $worst [llength $far] $span $name]
    }
}
