# ==========================================================================
# wires.tcl
# Held wiring and replayed patch wiring
# ==========================================================================

# Held net
# The net's wire becomes special wiring of the same shapes, which the
# router keeps as it is, and the net is no longer routed. The router's
# patches come apart from the DEF (splice.py), since the wire decoder does
# not give their boxes.
proc wire_hold {block net} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set swire [odb::dbSWire_create $net ROUTED]
        set itr [odb::new_dbWirePathItr]
        $itr begin $wire
        set path [odb::new_dbWirePath]
        set path_shape [odb::new_dbWirePathShape]
        while {[$itr getNextPath $path]} {
            while {[$itr getNextShape $path_shape]} {
                set shape [odb::dbWirePathShape_shape_get $path_shape]
                if {[$shape isVia]} {
                    lassign [$shape getViaXY] x y
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} {
                        set via [$shape getVia]
                    }
                    odb::dbSBox_create $swire $via $x $y NONE
                } else {
                    odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
                }
            }
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
}

proc hold_rect {block net layer x1 y1 x2 y2} {
    set tech [[$block getDataBase] getTech]
    set swire [lindex [$net getSWires] 0]
    if {$swire eq ""} {
        set swire [odb::dbSWire_create $net ROUTED]
    }
    odb::dbSBox_create $swire [$tech findLayer $layer] $x1 $y1 $x2 $y2 NONE
}

# Patch wiring
# The operations of splice.py on a net that has no wire. A path that does
# not taper takes the net's non-default rule.
proc wire_replay {block net rule_name ops} {
    set tech [[$block getDataBase] getTech]
    set ndr "NULL"
    if {$rule_name ne ""} {
        set ndr [$block findNonDefaultRule $rule_name]
        if {$ndr eq "NULL"} {
            error "wire_replay: no rule $rule_name for [$net getName]"
        }
    }
    set wire [odb::dbWire_create $net]
    set encoder [odb::new_dbWireEncoder]
    $encoder begin $wire
    foreach op $ops {
        switch [lindex $op 0] {
            PATH {
                set layer [$tech findLayer [lindex $op 1]]
                if {$ndr ne "NULL" && [lindex $op 2] ne "TAPER"} {
                    $encoder newPath $layer ROUTED [$ndr getLayerRule $layer]
                } else {
                    $encoder newPath $layer ROUTED
                }
            }
            POINT {
                $encoder addPoint [lindex $op 1] [lindex $op 2]
            }
            POINT_EXT {
                $encoder addPoint [lindex $op 1] [lindex $op 2] [lindex $op 3]
            }
            VIA {
                set via [$tech findVia [lindex $op 1]]
                if {$via ne "NULL"} {
                    $encoder addTechVia $via
                } else {
                    set via [$block findVia [lindex $op 1]]
                    if {$via eq "NULL"} {
                        error "wire_replay: no via [lindex $op 1] for [$net getName]"
                    }
                    $encoder addVia $via
                }
            }
            RECT {
                $encoder addRect {*}[lrange $op 1 4]
            }
        }
    }
    $encoder end
}

# Shapes of a wire, sorted, for comparisons
proc wire_shapes {wire} {
    set itr [odb::new_dbWirePathItr]
    $itr begin $wire
    set path [odb::new_dbWirePath]
    set path_shape [odb::new_dbWirePathShape]
    set shapes {}
    while {[$itr getNextPath $path]} {
        while {[$itr getNextShape $path_shape]} {
            set shape [odb::dbWirePathShape_shape_get $path_shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                set name [expr {$via ne "NULL" ? [$via getName] : [[$shape getVia] getName]}]
            } else {
                set name [[$shape getTechLayer] getName]
            }
            lappend shapes [list $name [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
    return [lsort $shapes]
}
