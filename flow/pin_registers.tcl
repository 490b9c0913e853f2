# ==========================================================================
# pin_registers.tcl
# Registers at the SRAM pins
# ==========================================================================
#
# The plan (section 9) puts every SRAM read straight into a register and
# lets the read path bind. Timing-driven placement pulls such a register
# towards the logic that it feeds, and at the slice it left bank 3's
# read-data registers 300 um to 1 mm from the macro (run s05). At the top,
# the registers that drive the profile SRAMs' data inputs stood up to 300 um
# from their pins behind a single small buffer (run t05).
#
# So, before global placement, each register that captures an SRAM output,
# or drives an SRAM input, on a net that joins no other macro is put in the
# nearest free row beside that pin, in the order of the pins along the
# edge. The registers stay fixed while the rest is placed round them, and
# are free again for the later legalisations.

proc pin_register_candidates {block macro} {
    set found {}
    set taken {}
    foreach iterm [$macro getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$iterm isClocked]} {
            continue
        }
        # A net that reaches another macro, or a port, has two ends to
        # serve, and is left to the placer.
        set shared 0
        foreach other [$net getITerms] {
            if {[$other getInst] ne $macro && [[[$other getInst] getMaster] isBlock]} {
                set shared 1
            }
        }
        if {$shared || [llength [$net getBTerms]]} {
            continue
        }
        set register ""
        foreach other [$net getITerms] {
            set inst [$other getInst]
            if {$inst eq $macro || ![[$inst getMaster] isSequential]} {
                continue
            }
            set pin [[$other getMTerm] getName]
            if {[$iterm isOutputSignal] && [$other isInputSignal] && $pin eq "D"} {
                set register $inst
            } elseif {[$iterm isInputSignal] && [$other isOutputSignal] && $pin eq "Q"} {
                set register $inst
            }
        }
        if {$register eq "" || [$register getName] in $taken} {
            continue
        }
        lappend taken [$register getName]
        lassign [$iterm getAvgXY] ok x y
        lappend found [list $register $x $y]
    }
    return $found
}

# Rows beside the edge that holds the pins, nearest first, that overlap the
# macro's width.
proc pin_register_rows {block box below} {
    set rows {}
    foreach row [$block getRows] {
        set r [$row getBBox]
        if {[$r xMax] <= [$box xMin] || [$r xMin] >= [$box xMax]} {
            continue
        }
        if {$below && [$r yMax] <= [$box yMin]} {
            lappend rows [list $row [expr {[$box yMin] - [$r yMax]}]]
        } elseif {!$below && [$r yMin] >= [$box yMax]} {
            lappend rows [list $row [expr {[$r yMin] - [$box yMax]}]]
        }
    }
    return [lmap entry [lsort -integer -index 1 $rows] {lindex $entry 0}]
}

proc place_pin_registers {masters {depth 8}} {
    set block [ord::get_db_block]
    set pinned {}
    set cursor [dict create]
    foreach macro [$block getInsts] {
        if {[[$macro getMaster] getName] ni $masters} {
            continue
        }
        set box [$macro getBBox]
        set candidates [lsort -integer -index 1 [pin_register_candidates $block $macro]]
        foreach candidate $candidates {
            lassign $candidate register pin_x pin_y
            set below [expr {$pin_y - [$box yMin] < [$box yMax] - $pin_y}]
            set rows [lrange [pin_register_rows $block $box $below] 0 [expr {$depth - 1}]]
            set width [[$register getMaster] getWidth]
            set want [expr {$pin_x - $width / 2}]
            set best ""
            set distance -1
            foreach row $rows {
                incr distance
                set r [$row getBBox]
                set site [$row getSpacing]
                set key $row
                set start [expr {[dict exists $cursor $key] ? [dict get $cursor $key] : [$r xMin]}]
                set x [expr {max($want, $start)}]
                set x [expr {[$r xMin] + int(ceil(double($x - [$r xMin]) / $site)) * $site}]
                if {$x + $width > [$r xMax]} {
                    continue
                }
                # A row further out costs as much as 8 um along the edge.
                set cost [expr {abs($x - $want) + $distance * 8000}]
                if {$best eq "" || $cost < [lindex $best 0]} {
                    set best [list $cost $row $x]
                }
            }
            if {$best eq ""} {
                puts "Pin registers: no room for [$register getName] beside [$macro getName]"
                continue
            }
            lassign $best cost row x
            $register setOrient [$row getOrient]
            $register setLocation $x [[$row getBBox] yMin]
            $register setPlacementStatus FIRM
            dict set cursor $row [expr {$x + $width}]
            lappend pinned $register
        }
    }
    puts "Pin registers: [llength $pinned] registers placed beside their SRAM pins"
    return $pinned
}
