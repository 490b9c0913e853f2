# ==========================================================================
# pin_table.tcl
# Pin tables of the aggregator datasheet
# ==========================================================================

set level $::env(LEVEL)
if {$level ne "aggregator"} {
    error "pin_table.tcl: interface groups are given for aggregator only, not $level"
}
set build    [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set stage    [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "6_final"}]
set database $build/$level/$stage.odb
if {![file exists $database]} {
    error "pin_table.tcl: $database is missing"
}
read_db $database
set block [ord::get_db_block]
set die   [$block getDieArea]

proc um {dbu} {
    return [format %.3f [ord::dbu_to_microns $dbu]]
}

# Interface groups
# Groups follow the port list of the interface specification. Every signal
# pin must fall in exactly one group.
set groups {
    "Clocks"          "The clock pins are listed below."
                      {clk ring_clk}
    "Resets"          "The reset pins are listed below."
                      {rst_n ring_rst_n}
    "Stream input"    "The stream input pins are listed below."
                      {in_data* in_tag* in_valid}
    "Port outputs"    "The port output pins are listed below."
                      {out_data* out_valid*}
    "Register ring"   "The register ring pins are listed below."
                      {ring_in_data* ring_in_frame ring_out_data* ring_out_frame}
    "Scan"            "The scan pins are listed below."
                      {scan_enable scan_mode scan_in* scan_out*}
}

# Signal pins
# A pin's position is the centre of its edge on the outline, in the block's
# own frame with the origin at the lower-left corner.
set pins [dict create]
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$term getName]
    set boxes {}
    foreach pin [$term getBPins] {
        if {[$pin getPlacementStatus] eq "NONE"} {
            error "pin_table.tcl: $name is not placed"
        }
        lappend boxes {*}[$pin getBoxes]
    }
    if {[llength $boxes] != 1} {
        error "pin_table.tcl: $name has [llength $boxes] shapes, not one"
    }
    set box [lindex $boxes 0]
    set centre_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[$box xMin] == [$die xMin]} {
        set edge west
        set point [list [$die xMin] $centre_y]
        set size  [list [expr {[$box yMax] - [$box yMin]}] [expr {[$box xMax] - [$box xMin]}]]
    } elseif {[$box xMax] == [$die xMax]} {
        set edge east
        set point [list [$die xMax] $centre_y]
        set size  [list [expr {[$box yMax] - [$box yMin]}] [expr {[$box xMax] - [$box xMin]}]]
    } elseif {[$box yMin] == [$die yMin]} {
        set edge south
        set point [list $centre_x [$die yMin]]
        set size  [list [expr {[$box xMax] - [$box xMin]}] [expr {[$box yMax] - [$box yMin]}]]
    } elseif {[$box yMax] == [$die yMax]} {
        set edge north
        set point [list $centre_x [$die yMax]]
        set size  [list [expr {[$box xMax] - [$box xMin]}] [expr {[$box yMax] - [$box yMin]}]]
    } else {
        error "pin_table.tcl: $name does not touch the outline"
    }
    set direction [dict get {INPUT in OUTPUT out INOUT inout} [$term getIoType]]
    dict set pins $name [list $direction $edge [[$box getTechLayer] getName] {*}$point {*}$size]
}

# Group members
set grouped [dict create]
set members [dict create]
foreach {title sentence patterns} $groups {
    set names {}
    foreach pattern $patterns {
        set found [lsort -dictionary [dict keys $pins $pattern]]
        if {![llength $found]} {
            error "pin_table.tcl: no pin matches $pattern"
        }
        lappend names {*}$found
    }
    foreach name $names {
        if {[dict exists $grouped $name]} {
            error "pin_table.tcl: $name is in both [dict get $grouped $name] and $title"
        }
        dict set grouped $name $title
    }
    dict set members $title $names
}
foreach name [dict keys $pins] {
    if {![dict exists $grouped $name]} {
        error "pin_table.tcl: $name is in no interface group"
    }
}

# Simple tables
proc write_table {channel header rows} {
    set widths {}
    foreach cell $header {
        lappend widths [string length $cell]
    }
    foreach row $rows {
        set column 0
        foreach cell $row {
            lset widths $column [expr {max([lindex $widths $column], [string length $cell])}]
            incr column
        }
    }
    set rule {}
    foreach width $widths {
        lappend rule [string repeat = $width]
    }
    set rule [join $rule " "]
    puts $channel $rule
    puts $channel [format_row $header $widths]
    puts $channel $rule
    foreach row $rows {
        puts $channel [format_row $row $widths]
    }
    puts $channel $rule
}

proc format_row {row widths} {
    set cells {}
    foreach cell $row width $widths {
        if {[string is double -strict $cell]} {
            lappend cells [format %${width}s $cell]
        } else {
            lappend cells [format %-${width}s $cell]
        }
    }
    return [string trimright [join $cells " "]]
}

# Pin rows
# Pins of one edge and layer form a row where neighbours stand at most twice
# the smallest pitch apart, which keeps clk apart from the south row.
set rows_by_side [dict create]
dict for {name pin} $pins {
    lassign $pin direction edge layer x y width depth
    set along [expr {$edge in {west east} ? $y : $x}]
    dict lappend rows_by_side "$edge $layer" [list $along $width $depth]
}
set pin_rows {}
set sides {}
foreach edge {west south east north} {
    lappend sides {*}[lsort [lsearch -all -inline [dict keys $rows_by_side] "$edge *"]]
}
foreach side $sides {
    set places [lsort -integer -index 0 [dict get $rows_by_side $side]]
    set pitch {}
    for {set i 1} {$i < [llength $places]} {incr i} {
        set step [expr {[lindex $places $i 0] - [lindex $places [expr {$i - 1}] 0]}]
        if {$pitch eq "" || $step < $pitch} {
            set pitch $step
        }
    }
    set run [list [lindex $places 0]]
    foreach place [concat [lrange $places 1 end] {{}}] {
        set previous [lindex $run end 0]
        if {$place ne "" && [lindex $place 0] - $previous <= 2 * $pitch} {
            lappend run $place
            continue
        }
        set shapes [lsort -unique [lmap item $run {lrange $item 1 2}]]
        if {[llength $shapes] != 1} {
            error "pin_table.tcl: pins of the $side row differ in size"
        }
        lassign [lindex $shapes 0] width depth
        set count [llength $run]
        set step -
        if {$count > 1} {
            set step [um $pitch]
        }
        lappend pin_rows [list {*}$side $count "[um $width] x [um $depth]" $step \
            [um [lindex $run 0 0]] [um [lindex $run end 0]]]
        set run [list $place]
    }
}

# Supply pins
set supplies {}
foreach term [$block getBTerms] {
    if {[$term getSigType] ni {POWER GROUND}} {
        continue
    }
    set layers {}
    set centres {}
    set shapes {}
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            lappend layers [[$box getTechLayer] getName]
            set horizontal [expr {[$box getDX] > [$box getDY]}]
            if {$horizontal} {
                lappend centres [expr {([$box yMin] + [$box yMax]) / 2}]
                lappend shapes [list horizontal [$box getDY] [$box xMin] [$box xMax]]
            } else {
                lappend centres [expr {([$box xMin] + [$box xMax]) / 2}]
                lappend shapes [list vertical [$box getDX] [$box yMin] [$box yMax]]
            }
        }
    }
    set layers [lsort -unique $layers]
    set shapes [lsort -unique $shapes]
    if {[llength $layers] != 1 || [llength $shapes] != 1} {
        error "pin_table.tcl: supply pin [$term getName] has straps of more than one layer or shape"
    }
    lassign [lindex $shapes 0] way width from to
    set centres [lsort -integer $centres]
    set pitches [lsort -unique [lmap a [lrange $centres 0 end-1] b [lrange $centres 1 end] {expr {$b - $a}}]]
    if {[llength $pitches] > 1} {
        error "pin_table.tcl: supply pin [$term getName] has straps on more than one pitch"
    }
    lappend supplies [list [$term getName] [lindex $layers 0] $way [llength $centres] [um $width] \
        [um [lindex $pitches 0]] [um [lindex $centres 0]] [um [lindex $centres end]] "[um $from] to [um $to]"]
}
set supplies [lsort -index 0 $supplies]
if {![llength $supplies]} {
    error "pin_table.tcl: $database has no supply pins"
}

# Output
set file [expr {[info exists ::env(PIN_TABLE)] ? $::env(PIN_TABLE) : "doc/pin_table.rst"}]
set channel [open $file w]
set rule ".. [string repeat = 75]"
puts $channel $rule
puts $channel ".. pin_table.rst"
puts $channel ".. Pins of the aggregator block, by interface"
puts $channel $rule
puts $channel ".. Generated by 'LEVEL=$level openroad -exit -no_splash -threads 4 tools/pin_table.tcl'"
puts $channel ".. from the level's $stage.odb. Do not edit."
set section 3
set number 0
puts $channel ""
puts $channel "$section.[incr number] Pin rows"
puts $channel [string repeat - [string length "$section.$number Pin rows"]]
puts $channel ""
puts $channel "The signal pins stand in the rows below. Width is along the edge and depth"
puts $channel "into the block, and the row runs from its first to its last pin centre."
puts $channel ""
write_table $channel {Edge Layer Pins "Shape (um)" "Pitch (um)" "First (um)" "Last (um)"} $pin_rows
foreach {title sentence patterns} $groups {
    set heading "$section.[incr number] $title"
    puts $channel ""
    puts $channel $heading
    puts $channel [string repeat - [string length $heading]]
    puts $channel ""
    puts $channel $sentence
    puts $channel ""
    set rows {}
    foreach name [dict get $members $title] {
        lassign [dict get $pins $name] direction edge layer x y
        lappend rows [list "``$name``" $direction $edge $layer [um $x] [um $y]]
    }
    write_table $channel {Pin Dir Edge Layer "x (um)" "y (um)"} $rows
}
set heading "$section.[incr number] Supply pins"
puts $channel ""
puts $channel $heading
puts $channel [string repeat - [string length $heading]]
puts $channel ""
puts $channel "The supply pins are straps, listed below by net. Centres are counted on"
puts $channel "the axis across the straps."
puts $channel ""
write_table $channel {Net Layer Straps Count "Width (um)" "Pitch (um)" "First centre (um)" "Last centre (um)" "Extent (um)"} $supplies
close $channel
puts "pin_table.tcl: [dict size $pins] signal pins and [llength $supplies] supply nets written to $file"
