# ==========================================================================
# cell_counts.tcl
# Cell counts by kind of one level's final layout
# ==========================================================================

source flow/signoff/verdict.tcl
source flow/kit.tcl
set level    $::env(LEVEL)
set database $::env(DATABASE)
set counts   $::env(CELL_COUNTS)
source flow/$level/settings.tcl

# Statement of work figure, cells as placed
set placed_estimate 80000

# Kinds
# Buffers and inverters are told apart by the instance names that each step
# of the flow gives them. Names without a flow prefix come from synthesis.
set kinds {
    standard     "Standard cells"
    logic        "  Logic, no buffers or inverters"
    tie          "  Tie cells"
    gate         "  Clock gates"
    flop         "  Flops"
    latch        "  Latches"
    buffer       "  Buffers and inverters"
    synthesis    "    From synthesis"
    repair       "    Repair and timing"
    clock        "    Clock tree"
    hold         "    Hold"
    port         "    Port buffers"
    physical     "Physical cells"
    filler       "  Fillers"
    decap        "  Decaps"
    tap          "  Taps and end caps"
    antenna      "  Antenna diodes"
    macro        "Macros"
    block        "Slice instances"
}
set buffer_names {
    clock   {^(clk|delaybuf_)}
    hold    {^(eco_)?hold\d+$}
    port    {^(input|output)\d+$}
    repair  {^(rebuffer|split|wire|max_length|max_cap|fanout|load_slew|place)\d+$}
}

# Liberty kind of each master
# Flops have a clock-to-Q arc, latches an enable-to-Q arc, and clock gates
# a setup check without either.
read_liberty [cell_liberty slow]
proc liberty_kind {name} {
    set cell [get_lib_cells -quiet */$name]
    if {$cell eq ""} {
        return ""
    }
    if {[$cell is_buffer] || [$cell is_inverter]} {
        return buffer
    }
    set roles {}
    foreach arcs [$cell timing_arc_sets] {
        lappend roles [$arcs role]
    }
    if {"Reg Clk to Q" in $roles} {
        return flop
    }
    if {"Latch En to Q" in $roles} {
        return latch
    }
    if {"setup" in $roles} {
        return gate
    }
    if {![llength $roles]} {
        return tie
    }
    return logic
}

# Spares
# Spare cells are named spare_<group>_<index>. A tie cell counts with the
# spares when every pin that it drives is a spare's, and with the function
# when any other pin is among them.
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

proc spare {inst} {
    if {[[$inst getMaster] getName] in $::tie_masters} {
        return [spare_tie $inst]
    }
    return [spare_cell $inst]
}

proc area {master} {
    return [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

# Counting
# Each database is counted into its own dictionary of kinds, the spares by
# master apart from it. Utilization is cell, macro and slice area over the
# core area, as at the floorplan (plan, section 6), with physical cells left
# out. Cells that fit no kind are listed and fail.
set unclassified {}
proc count_block {block} {
    set tally [dict create]
    foreach kind [dict keys $::kinds] {
        dict set tally $kind 0
    }
    set spares [dict create]
    set function_area 0.0
    set spare_area    0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set type   [$master getType]
        set name   [$inst getName]
        set kind   ""
        if {[string match CORE* $type] && [spare $inst]} {
            dict incr spares [$master getName]
            set spare_area [expr {$spare_area + [area $master]}]
            continue
        }
        if {[$master isBlock]} {
            set kind [expr {[$master getName] in $::block_masters ? "block" : "macro"}]
        } elseif {$type eq "CORE_SPACER"} {
            set kind [expr {[string match *decap* [$master getName]] ? "decap" : "filler"}]
        } elseif {$type eq "CORE_ANTENNACELL"} {
            set kind antenna
        } elseif {$type in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST ENDCAP_TOPLEFT ENDCAP_TOPRIGHT ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT}} {
            set kind tap
        } elseif {[string match CORE* $type]} {
            set kind [liberty_kind [$master getName]]
        }
        if {$kind eq ""} {
            lappend ::unclassified "$name ([$master getName], $type)"
            continue
        }
        if {$kind in {macro block}} {
            dict incr tally $kind
            set function_area [expr {$function_area + [area $master]}]
            continue
        }
        if {$kind in {filler decap tap antenna}} {
            dict incr tally physical
            dict incr tally $kind
            continue
        }
        set function_area [expr {$function_area + [area $master]}]
        dict incr tally standard
        dict incr tally $kind
        if {$kind eq "buffer"} {
            set step synthesis
            foreach {candidate pattern} $::buffer_names {
                if {[regexp $pattern $name]} {
                    set step $candidate
                    break
                }
            }
            dict incr tally $step
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
    return [list $tally $spares [list $core_area $function_area $spare_area]]
}

# A missing database leaves its reason in the counts file, never an earlier
# run's table.
if {![file exists $database]} {
    check "cell counts $level" 0 "$database is missing"
    set channel [open $counts w]
    puts $channel "FAIL cell counts $level: $database is missing"
    close $channel
    finish
}
read_db $database
set block [ord::get_db_block]
lassign [count_block $block] tally spares areas
set tallies      [dict create $level $tally]
set spare_counts [dict create $level $spares]
set utilization  [dict create $level $areas]

# Slice databases
# The top holds each slice as one block instance. Its cells are counted in
# the slice's own final database beside the top's.
set instances [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in $block_masters} {
        dict lappend instances $master [$inst getName]
    }
}
foreach master $block_masters {
    set file [file dirname [file dirname $database]]/$master/[file tail $database]
    if {![file exists $file]} {
        check "cell counts $master" 0 "$file is missing"
        continue
    }
    set other [odb::dbDatabase_create]
    odb::read_db $other $file
    lassign [count_block [[$other getChip] getBlock]] tally spares areas
    dict set tallies      $master $tally
    dict set spare_counts $master $spares
    dict set utilization  $master $areas
}

# Table
# The top's table adds each slice's counts once for every instance of it.
set columns [dict keys $tallies]
set labels  $columns
set complete 1
foreach master $block_masters {
    if {![dict exists $tallies $master] || ![dict exists $instances $master]} {
        set complete 0
    }
}
if {[llength $block_masters] && $complete} {
    set total [dict get $tallies $level]
    foreach master $block_masters {
        set copies [llength [dict get $instances $master]]
        set scaled [dict map {kind count} [dict get $tallies $master] {expr {$copies * $count}}]
        set total  [dict map {kind count} $total {expr {$count + [dict get $scaled $kind]}}]
        dict set tallies "$master instances" $scaled
        dict set spare_counts "$master instances" [dict map {cell count} [dict get $spare_counts $master] {expr {$copies * $count}}]
        lappend columns "$master instances"
        lappend labels  "$copies instances"
    }
    dict set tallies total $total
    set spare_total [dict create]
    foreach column [concat $level [lmap master $block_masters {string cat $master " instances"}]] {
        dict for {cell count} [dict get $spare_counts $column] {
            dict incr spare_total $cell $count
        }
    }
    dict set spare_counts total $spare_total
    lappend columns total
    lappend labels  Total
}

set channel [open $counts w]
puts $channel "Cell counts of $level, final layout, function without the spare cells"
puts $channel "Generated by LEVEL=$level DATABASE=$database CELL_COUNTS=$counts openroad [info script]\n"
puts $channel [format "%-36s[string repeat { %14s} [llength $labels]]" Kind {*}$labels]
foreach {kind label} $kinds {
    puts $channel [format "%-36s[string repeat { %14d} [llength $columns]]" $label {*}[lmap column $columns {dict get $tallies $column $kind}]]
}
if {[dict exists $tallies total]} {
    set standard [dict get $tallies total standard]
    puts $channel [format "\nStandard cells of the top and every slice instance: %d, against about %d as placed in the statement of work (%+.0f%%)" \
        $standard $placed_estimate [expr {100.0 * ($standard - $placed_estimate) / $placed_estimate}]]
}

# Spare table
# Tie cells come last, after the spare cells by master.
set spare_cells {}
set spare_ties  {}
foreach column $columns {
    foreach cell [dict keys [dict get $spare_counts $column]] {
        if {$cell in $tie_masters} {
            lappend spare_ties $cell
        } else {
            lappend spare_cells $cell
        }
    }
}
puts $channel "\nSpare cells of $level by master, with the tie cells that drive only spares\n"
puts $channel [format "%-36s[string repeat { %14s} [llength $labels]]" Master {*}$labels]
set rows [concat [lsort -unique $spare_cells] [lsort -unique $spare_ties]]
foreach cell $rows {
    set label [expr {$cell in $tie_masters ? "$cell (tie)" : $cell}]
    puts $channel [format "%-36s[string repeat { %14d} [llength $columns]]" $label \
        {*}[lmap column $columns {expr {[dict exists $spare_counts $column $cell] ? [dict get $spare_counts $column $cell] : 0}}]]
}
set sums {}
foreach column $columns {
    set cells 0
    set ties  0
    dict for {cell count} [dict get $spare_counts $column] {
        if {$cell in $tie_masters} {
            incr ties $count
        } else {
            incr cells $count
        }
    }
    lappend sums [list $cells $ties]
}
puts $channel [format "%-36s[string repeat { %14d} [llength $columns]]" "Spare cells" {*}[lmap sum $sums {lindex $sum 0}]]
puts $channel [format "%-36s[string repeat { %14d} [llength $columns]]" "Spare tie cells" {*}[lmap sum $sums {lindex $sum 1}]]

# Utilization table
puts $channel "\nUtilization, cell, macro and slice area over the core area, physical cells left out\n"
puts $channel [format "%-16s %12s %14s %9s %12s %9s" Layout "Core um2" "Function um2" Function "Spares um2" Spares]
dict for {name figures} $utilization {
    lassign $figures core_area function_area spare_area
    puts $channel [format "%-16s %12.0f %14.0f %8.2f%% %12.1f %8.3f%%" $name $core_area $function_area \
        [expr {100.0 * $function_area / $core_area}] $spare_area [expr {100.0 * $spare_area / $core_area}]]
}
close $channel

# Targets
check "cell kinds $level" [expr {![llength $unclassified]}] \
    "[llength $unclassified] cells of no kind[expr {[llength $unclassified] ? ", first [join [lrange $unclassified 0 3] {, }]" : ""}]"
foreach master $block_masters {
    check "slice instances $level" [expr {[dict exists $instances $master] && [llength [dict get $instances $master]] == [llength $slice_places] / 3}] \
        "[expr {[dict exists $instances $master] ? [llength [dict get $instances $master]] : 0}] instances of $master, [expr {[llength $slice_places] / 3}] placed by the floorplan"
}
puts [read [set channel [open $counts]]]
close $channel
finish
