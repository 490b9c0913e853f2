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
