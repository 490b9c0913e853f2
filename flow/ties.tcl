# ==========================================================================
# ties.tcl
# Shared tie cells
# ==========================================================================

# repair_tie_fanout gives every tied pin a tie cell of its own beside it.
# Here the tied pins of one kind are grouped by place: the die is cut into
# square bins of the given side, the pins of each bin are taken in order of
# their position along the row, and each run of at most max_fanout pins keeps
# the tie cell nearest to its centre, which then drives all of them. Tie
# cells left without a load are removed. A tie net that reaches a block pin
# is left as it is. The grouping follows only positions, names and counts,
# so it gives the same result on every run.
proc share_ties {master port max_fanout bin} {
    set block [ord::get_db_block]
    set side  [ord::microns_to_dbu $bin]
    set bins  [dict create]
    set ties  {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master} {
            continue
        }
        set net [[$inst findITerm $port] getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]]} {
            continue
        }
        lappend ties $inst
        foreach iterm [$net getITerms] {
            if {[$iterm getInst] eq $inst} {
                continue
            }
            lassign [$iterm getAvgXY] found x y
            set key [list [expr {$y / $side}] [expr {$x / $side}]]
            dict lappend bins $key [list $y $x [$iterm getName] $iterm $inst]
        }
    }
    set before [llength $ties]
    set moved 0
    foreach key [lsort -index 0 -integer [lsort -index 1 -integer [dict keys $bins]]] {
        set loads [lsort -integer -index 1 [lsort -integer -index 0 [lsort -index 2 [dict get $bins $key]]]]
        for {set first 0} {$first < [llength $loads]} {incr first $max_fanout} {
            set group [lrange $loads $first [expr {$first + $max_fanout - 1}]]
            set centre_x 0.0
            set centre_y 0.0
            foreach load $group {
                set centre_y [expr {$centre_y + [lindex $load 0] / double([llength $group])}]
                set centre_x [expr {$centre_x + [lindex $load 1] / double([llength $group])}]
            }
            set keeper ""
            set nearest 1e18
            foreach load $group {
                set inst [lindex $load 4]
                set box [$inst getBBox]
                set distance [expr {abs(([$box xMin] + [$box xMax]) / 2.0 - $centre_x) + \
                    abs(([$box yMin] + [$box yMax]) / 2.0 - $centre_y)}]
                if {$distance < $nearest} {
                    set nearest $distance
                    set keeper $inst
                }
            }
            set net [[$keeper findITerm $port] getNet]
            foreach load $group {
                set iterm [lindex $load 3]
                if {[lindex $load 4] ne $keeper} {
                    $iterm disconnect
                    $iterm connect $net
                    incr moved
                }
            }
        }
    }
    set removed 0
    foreach inst $ties {
        set net [[$inst findITerm $port] getNet]
        if {[llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            incr removed
        }
    }
    puts [format "Tie cells %s: %d to %d, %d pins moved, at most %d pins within %.0f um bins" \
        $master $before [expr {$before - $removed}] $moved $max_fanout $bin]
    return [expr {$before - $removed}]
}
