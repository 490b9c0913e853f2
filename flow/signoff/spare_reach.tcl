# ==========================================================================
# spare_reach.tcl
# Distance from every register to a spare flop
# ==========================================================================

source flow/signoff/verdict.tcl
source flow/kit.tcl
set level    $::env(LEVEL)
set database $::env(DATABASE)
source flow/$level/settings.tcl

# The reach is the level's own figure and has no default.
if {![info exists spare_reach] || ![string is double -strict $spare_reach] || $spare_reach <= 0.0} {
    check "spare reach $level" 0 "flow/$level/settings.tcl sets no spare_reach"
    finish
}
if {![file exists $database]} {
    check "spare reach $level" 0 "$database is missing"
    finish
}
read_db $database
set block [ord::get_db_block]

# Sequential masters
# Flops have a clock-to-Q arc, latches an enable-to-Q arc, and clock gates
# a setup check without either, as in cell_counts.tcl. Clock gates are not
# registers here.
read_liberty [cell_liberty slow]
set master_kinds [dict create]
proc sequential_kind {name} {
    if {[dict exists $::master_kinds $name]} {
        return [dict get $::master_kinds $name]
    }
    set kind ""
    set cell [get_lib_cells -quiet */$name]
    if {$cell ne ""} {
        set roles {}
        foreach arcs [$cell timing_arc_sets] {
            lappend roles [$arcs role]
        }
        if {"Reg Clk to Q" in $roles} {
            set kind flop
        } elseif {"Latch En to Q" in $roles} {
            set kind latch
        } elseif {"setup" in $roles} {
            set kind gate
        }
    }
    dict set ::master_kinds $name $kind
    return $kind
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# Registers and spares
# Slice instances and macros are blocks, so at the top only its own cells
# count. Tie cells are left out, since tie repair names them after a load. A
# cell named spare_ outside the pattern would pass for a register or for
# logic, so it fails.
set spare_pattern {^spare_([a-z]+[0-9]*)_([0-9]+)$}
set tie_masters   [list [lindex $tie_low 0] [lindex $tie_high 0]]

# A spare whose output drives a net has been used by a metal change, and
# counts as a register or logic from then on.
proc spare_used {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return 1
        }
    }
    return 0
}

set groups      [dict create]
set spare_flops {}
set registers   {}
set kinds       [dict create flop 0 latch 0]
set unplaced    {}
set misnamed    {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![string match CORE* [$master getType]] || [$master getName] in $tie_masters} {
        continue
    }
    set name [$inst getName]
    set kind [sequential_kind [$master getName]]
    set used [spare_used $inst]
    if {!$used && [regexp $spare_pattern $name -> group]} {
        if {![dict exists $groups $group]} {
            dict set groups $group {cells 0 flops 0}
        }
        dict set groups $group cells [expr {[dict get $groups $group cells] + 1}]
        if {$kind eq "flop"} {
            dict set groups $group flops [expr {[dict get $groups $group flops] + 1}]
            if {[$inst isPlaced]} {
                lappend spare_flops [list $name {*}[centre $inst]]
            } else {
                lappend unplaced $name
            }
        }
        continue
    }
    if {[string match spare_* $name] && !($used && [regexp $spare_pattern $name])} {
        lappend misnamed $name
    }
    if {$kind in {"" gate}} {
        continue
    }
    dict incr kinds $kind
    if {[$inst isPlaced]} {
        lappend registers [list $name {*}[centre $inst]]
    } else {
        lappend unplaced $name
    }
}

# Nearest spare flop of each register
set limit      [ord::microns_to_dbu $spare_reach]
set worst      -1.0
set worst_pair {}
set over       0
foreach register $registers {
    lassign $register name x y
    set nearest 1e30
    set partner ""
    foreach spare $spare_flops {
        lassign $spare spare_name spare_x spare_y
        set distance [expr {hypot($x - $spare_x, $y - $spare_y)}]
        if {$distance < $nearest} {
            set nearest $distance
            set partner $spare_name
        }
    }
    if {$nearest > $limit} {
        incr over
    }
    if {$nearest > $worst} {
        set worst $nearest
        set worst_pair [list $name $partner]
    }
}

# Groups
puts "\nSpare groups of $level, $database"
puts [format "%-16s %6s %6s" Group Cells Flops]
foreach group [lsort -dictionary [dict keys $groups]] {
    puts [format "%-16s %6d %6d" $group [dict get $groups $group cells] [dict get $groups $group flops]]
}
puts ""
set flop_counts [lmap group [lsort -dictionary [dict keys $groups]] {
    string cat $group " " [dict get $groups $group flops]
}]
puts "NOTE spare flops by group $level: [expr {[llength $flop_counts] ? [join $flop_counts {, }] : "none"}]"

# Targets
proc named {items} {
    if {![llength $items]} {
        return none
    }
    return "[llength $items], first [join [lrange $items 0 3] {, }]"
}

set empty {}
dict for {group figures} $groups {
    if {![dict get $figures flops]} {
        lappend empty $group
    }
}
check "spare groups $level" [expr {[dict size $groups] && ![llength $empty]}] \
    "[dict size $groups] groups, [llength $spare_flops] placed spare flops, groups without a flop: [named $empty]"
check "spare names $level" [expr {![llength $misnamed]}] "cells named spare_ outside the pattern: [named $misnamed]"
check "register placement $level" [expr {[llength $registers] && ![llength $unplaced]}] \
    "[tcl::mathop::+ {*}[dict values $kinds]] registers ([dict get $kinds flop] flops, [dict get $kinds latch] latches),\
    unplaced registers or spare flops: [named $unplaced]"
if {![llength $registers] || ![llength $spare_flops]} {
    check "spare reach $level" 0 "[llength $registers] registers, [llength $spare_flops] spare flops, no distance measured"
} else {
    check "spare reach $level" [expr {!$over}] \
        [format "worst %.1f um from %s to %s, %d of %d registers over %.1f um" [expr {$worst / [$block getDbUnitsPerMicron]}] \
        {*}$worst_pair $over [llength $registers] $spare_reach]
}
finish
