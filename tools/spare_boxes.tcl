# ==========================================================================
# spare_boxes.tcl
# Spare group boxes of one level for its picture
# ==========================================================================

set level    $::env(LEVEL)
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "$::env(BUILD_DIR)/6_final.odb"}]
set output   $::env(BOXES)

if {![file exists $database]} {
    error "spare_boxes.tcl: $database is missing"
}
set db [odb::dbDatabase_create]
odb::read_db $db $database
set block [[$db getChip] getBlock]
set units [$block getDbUnitsPerMicron]

# Groups
# Boxes are taken as in spare_table.tcl, from the placed cell outlines of
# the level's own instances. The slice's groups are not seen from the top,
# since each slice is a single macro instance there.
set groups [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^spare_([a-z]+[0-9]*)_([0-9]+)$} [$inst getName] -> group]} {
        continue
    }
    if {![$inst isPlaced]} {
        error "spare_boxes.tcl: [$inst getName] is not placed"
    }
    set box [$inst getBBox]
    if {![dict exists $groups $group]} {
        dict set groups $group [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    lassign [dict get $groups $group] x0 y0 x1 y1
    dict set groups $group [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
        [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
}
if {![dict size $groups]} {
    error "spare_boxes.tcl: $database holds no spare group"
}

# Box list
set channel [open $output w]
foreach group [lsort -dictionary [dict keys $groups]] {
    set corners {}
    foreach value [dict get $groups $group] {
        lappend corners [format %.3f [expr {double($value) / $units}]]
    }
    puts $channel [format "%-16s %10s %10s %10s %10s" $group {*}$corners]
}
close $channel
puts "$level: [dict size $groups] groups written to $output"
