# ==========================================================================
# spare_power.tcl
# Leakage of the spare cells and their tie cells
# ==========================================================================

source flow/signoff/verdict.tcl
source flow/kit.tcl
set level    $::env(LEVEL)
set database $::env(DATABASE)
set figures  $::env(SPARE_POWER)
source flow/$level/settings.tcl

# The sign-off's power check runs at the typical corner, since its
# configurations name no corner of their own. A [power] or [[corner]] table
# added to them would move it, so either one fails here. The spares never
# switch, so their power is their leakage alone.
set corner typ
set moved {}
foreach file [list signoff/$level.toml signoff/$level.limits.toml] {
    set channel [open $file]
    if {[regexp -line {^\s*\[(power|\[corner\])\]} [read $channel]]} {
        lappend moved $file
    }
    close $channel
}

# A session that stops leaves its reason in the figures file, never an
# earlier run's figures.
file mkdir [file dirname $figures]
set channel [open $figures w]
puts $channel "FAIL spare power $level: the session stopped before its figures"
close $channel

if {[llength $moved]} {
    check "spare power $level" 0 "[join $moved {, }] holds a [power] or [[corner]] table, and this script takes the power corner as typical"
    finish
}
if {![file exists $database]} {
    check "spare power $level" 0 "$database is missing"
    finish
}
read_liberty [cell_liberty $corner]
read_db $database
set block [ord::get_db_block]

# Spares
# A tie cell counts with the spares when every pin that it drives is a
# spare's. One that also drives logic counts with the logic.
set spare_pattern {^spare_[a-z]+[0-9]*_[0-9]+$}
set tie_masters   [list [lindex $tie_low 0] [lindex $tie_high 0]]

# A spare whose output drives a net has been used by a metal change, and
# counts with the function from then on.
proc spare_used {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return 1
        }
    }
    return 0
}

proc spare_cell {inst} {
    return [expr {[regexp $::spare_pattern [$inst getName]] && ![spare_used $inst]}]
}

proc spare_tie {inst} {
    set loads 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set net [$iterm getNet]
        if {[llength [$net getBTerms]]} {
            return 0
        }
        foreach load [$net getITerms] {
            if {[$load getInst] eq $inst} {
                continue
            }
            if {![spare_cell [$load getInst]]} {
                return 0
            }
            incr loads
        }
    }
    return [expr {$loads > 0}]
}

# Leakage of each spare
# A cell without a timing view, or with a figure that does not read as a
# number, is listed and fails.
set scene    [sta::cmd_scene]
set counts   [dict create cells 0 ties 0]
set leakage  [dict create cells 0.0 ties 0.0]
set unread   {}
foreach cell [get_cells *] {
    set inst [sta::sta_to_db_inst $cell]
    if {[[$inst getMaster] getName] in $tie_masters} {
        if {![spare_tie $inst]} {
            continue
        }
        set part ties
    } elseif {[spare_cell $inst]} {
        set part cells
    } else {
        continue
    }
    set name [$inst getName]
    if {[get_lib_cells -quiet */[[$inst getMaster] getName]] eq ""} {
        lappend unread "$name (no timing view)"
        continue
    }
    set watts [lindex [sta::instance_power $cell $scene] 2]
    if {![string is double -strict $watts] || $watts < 0.0 || $watts > 1.0} {
        lappend unread "$name '$watts'"
        continue
    }
    dict incr counts $part
    dict set leakage $part [expr {[dict get $leakage $part] + $watts}]
}
set own_cells [expr {[dict get $counts cells] + [dict get $counts ties]}]
set own_watts [expr {[dict get $leakage cells] + [dict get $leakage ties]}]

# Slice figures
# The top's sign-off power takes each slice instance at its own run's
# power, so the slices' spares are read from the slice session's figures,
# which must be newer than the slice database beside this one.
set rows [list \
    [list "Spare cells"     [dict get $counts cells] [dict get $leakage cells]] \
    [list "Spare tie cells" [dict get $counts ties]  [dict get $leakage ties]] \
    [list "Spares of $level" $own_cells $own_watts]]
set total_cells $own_cells
set total_watts $own_watts
set missing {}
foreach master $block_masters {
    set copies 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            incr copies
        }
    }
    set folder [file dirname [file dirname $database]]/$master
    set slice_figures $folder/[file tail $figures]
    set slice_database $folder/[file tail $database]
    set found 0
    if {[file exists $slice_figures] && [file exists $slice_database] &&
        [file mtime $slice_figures] >= [file mtime $slice_database]} {
        set channel [open $slice_figures]
        set text [read $channel]
        set found [expr {![regexp -line {^FAIL } $text] &&
            [regexp -line {^Spares in all\s+(\d+)\s+([0-9.eE+-]+) W$} $text -> slice_cells slice_watts]}]
        close $channel
    }
    if {!$found || !$copies} {
        lappend missing "$master ($copies instances, figures $slice_figures)"
        continue
    }
    lappend rows [list "Spares of $copies $master instances" [expr {$copies * $slice_cells}] [expr {$copies * $slice_watts}]]
    incr total_cells [expr {$copies * $slice_cells}]
    set total_watts [expr {$total_watts + $copies * $slice_watts}]
}

# Verdicts
# They go to the figures file too, where the top's session reads the
# slice's.
proc named {items} {
    if {![llength $items]} {
        return none
    }
    return "[llength $items], first [join [lrange $items 0 3] {, }]"
}

set verdicts [list [list "spare leakage $level" [expr {[dict get $counts cells] > 0 && ![llength $unread]}] \
    [format "%d spare cells and %d spare tie cells, %.3f nW at %s, unread %s" [dict get $counts cells] \
    [dict get $counts ties] [expr {$own_watts * 1e9}] $cell_corner($corner) [named $unread]]]]
if {[llength $block_masters]} {
    lappend verdicts [list "spare leakage $level with slices" [expr {![llength $missing]}] \
        [format "%d spares, %.3f nW, slice figures missing, failed or older than their database: %s" \
        $total_cells [expr {$total_watts * 1e9}] [named $missing]]]
}

# Figures
set lines [list "Spare power of $level, leakage at $cell_corner($corner)" \
    "Generated by LEVEL=$level DATABASE=$database SPARE_POWER=$figures openroad [info script]" "" \
    [format "%-40s %6s %12s" Cells Count "Leakage nW"]]
foreach row $rows {
    lassign $row label count watts
    lappend lines [format "%-40s %6d %12.3f" $label $count [expr {$watts * 1e9}]]
}
lappend lines "" [format "%-40s %6d %.6e W" "Spares in all" $total_cells $total_watts] ""
lappend lines [format "The function's power is the sign-off's power_mw less %.6f mW." [expr {$total_watts * 1e3}]] ""
puts [join $lines \n]
foreach verdict $verdicts {
    lassign $verdict name ok detail
    lappend lines "[expr {$ok ? "PASS" : "FAIL"}] $name: $detail"
}
set channel [open $figures w]
puts $channel [join $lines \n]
close $channel

foreach verdict $verdicts {
    check {*}$verdict
}
finish
