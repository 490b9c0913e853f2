# ==========================================================================
# check_lef.tcl
# Abstract LEF read back against its database
# ==========================================================================

source flow/signoff/verdict.tcl
set level $::env(LEVEL)
set lef   $::env(LEF)
read_db $::env(BUILD_DIR)/6_final.odb
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Layers the level uses
# Signal wires, supply wires, pins and the layers of every placed master.
set used {}
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        $decoder begin $wire
        while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
            if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
                dict set used [[$decoder getLayer] getName] 1
            }
        }
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                dict set used [[$box getTechLayer] getName] 1
            }
        }
    }
}
set masters {}
foreach inst [$block getInsts] {
    dict set masters [$inst getMaster] 1
}
foreach master [dict keys $masters] {
    set boxes [$master getObstructions]
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            lappend boxes {*}[$mpin getGeometry]
        }
    }
    foreach box $boxes {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
            dict set used [$layer getName] 1
        }
    }
}
set used [lsort [dict keys $used]]

# Abstract
read_lef -library $lef
set master [[lindex [[ord::get_db] getLibs] end] findMaster $level]
if {$master eq "NULL"} {
    check "abstract $level" 0 "no macro $level in the LEF"
    finish
}
set die [$block getDieArea]
set width  [expr {[$die dx] / double($units)}]
set height [expr {[$die dy] / double($units)}]
check "outline $level" [expr {[$master getWidth] == [$die dx] && [$master getHeight] == [$die dy]}] \
    "[format %.2f [expr {[$master getWidth] / double($units)}]] x [format %.2f [expr {[$master getHeight] / double($units)}]] um, die $width x $height um"

# Pins
# Each pin shape is placed on the edges that it touches.
proc edges {box master} {
    set found {}
    foreach {edge touches} [list W [expr {[$box xMin] <= 0}] E [expr {[$box xMax] >= [$master getWidth]}] \
                                 S [expr {[$box yMin] <= 0}] N [expr {[$box yMax] >= [$master getHeight]}]] {
        if {$touches} {
            lappend found $edge
        }
    }
    return $found
}

set listing {}
set missing {}
set moved {}
set inside {}
set signals 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set mterm [$master findMTerm $name]
    if {$mterm eq "NULL"} {
        lappend missing $name
        continue
    }
    set layers {}
    set sides {}
    set shapes 0
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            incr shapes
            dict set layers [[$box getTechLayer] getName] 1
            foreach edge [edges $box $master] {
                dict set sides $edge 1
            }
        }
    }
    set expected {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            dict set expected [[$box getTechLayer] getName] 1
        }
    }
    if {[lsort [dict keys $layers]] ne [lsort [dict keys $expected]] || [$mterm getSigType] ne [$bterm getSigType]} {
        lappend moved $name
    }
    set type [$bterm getSigType]
    if {$type eq "SIGNAL"} {
        incr signals
        if {![dict size $sides]} {
            lappend inside $name
        }
        dict incr listing "[$mterm getIoType] [join [dict keys $layers] ,] [join [lsort [dict keys $sides]] ,]"
    } else {
        dict incr listing "$type [join [dict keys $layers] ,] $shapes shapes"
    }
}
set extra [expr {[llength [$master getMTerms]] - [llength [$block getBTerms]] + [llength $missing]}]
check "pins $level" [expr {![llength $missing] && !$extra}] \
    "[llength [$master getMTerms]] pins for [llength [$block getBTerms]] ports, [llength $missing] missing, $extra extra"
check "pin layers $level" [expr {![llength $moved]}] \
    "[llength $moved] pins on other layers or of another use than their port [lrange $moved 0 4]"
check "pin edges $level" [expr {![llength $inside]}] \
    "$signals signal pins, [llength $inside] off the edges [lrange $inside 0 4]"

# Supply pins
foreach {type name} {POWER power GROUND ground} {
    set found 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq $type && [llength [$mterm getMPins]]} {
            incr found
        }
    }
    check "$name pin $level" [expr {$found > 0}] "$found $name pins"
}

# Obstructions
# Every used layer is obstructed over the core.
set obstructed {}
foreach box [$master getObstructions] {
    dict lappend obstructed [[$box getTechLayer] getName] \
        [format "%.2f %.2f %.2f %.2f" {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \
            {expr {$value / double($units)}}]]
}
set core [$block getCoreArea]
set open {}
foreach layer $used {
    set covered 0
    if {[dict exists $obstructed $layer]} {
        foreach rect [dict get $obstructed $layer] {
            lassign $rect x0 y0 x1 y1
            if {$x0 * $units <= [$core xMin] && $y0 * $units <= [$core yMin] &&
                $x1 * $units >= [$core xMax] && $y1 * $units >= [$core yMax]} {
                set covered 1
            }
        }
    }
    if {!$covered} {
        lappend open $layer
    }
}
check "obstructions $level" [expr {![llength $open]}] \
    "used [join $used { }], obstructed [join [dict keys $obstructed] { }], open [join $open { }]"

# Listing
puts "\nPins of $level by kind, layer and edge"
dict for {kind count} $listing {
    puts [format "  %-40s %4d" $kind $count]
}
puts "\nObstructions of $level"
dict for {layer rects} $obstructed {
    puts [format "  %-10s %s" $layer [join $rects {; }]]
}
finish
