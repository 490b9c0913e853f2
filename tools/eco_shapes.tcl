# ==========================================================================
# eco_shapes.tcl
# Used spares and patch wires for the ECO picture
# ==========================================================================

set database $::env(DATABASE)
set nets     $::env(PATCH_NETS)
set output   $::env(SHAPES)
source flow/eco/wires.tcl
source flow/eco/patch_table.tcl

set db [odb::dbDatabase_create]
odb::read_db $db $database
set block [[$db getChip] getBlock]
set units [$block getDbUnitsPerMicron]

proc um {dbu} {
    return [format %.3f [expr {double($dbu) / $::units}]]
}

set channel [open $output w]

# Used spares
foreach {name pins} $eco_gates {
    lappend spares $name
}
foreach {name data q clock tie enable after} $eco_flops {
    lappend spares $name
}
foreach name $spares {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "eco_shapes.tcl: no spare $name in $database"
    }
    set box [$inst getBBox]
    puts $channel "spare $name [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
}

# Patch wires
set file [open $nets]
set names [split [string trim [read $file]] \n]
close $file
foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
        error "eco_shapes.tcl: patch net $name has no wire in $database"
    }
    foreach shape [wire_shapes [$net getWire]] {
        lassign $shape layer x0 y0 x1 y1
        if {[string match Metal* $layer]} {
            puts $channel "wire $layer [um $x0] [um $y0] [um $x1] [um $y1]"
        }
    }
}
close $channel
