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

# Counting
# Each database is counted into its own dictionary of kinds. Cells that fit
# no kind are listed and fail.
set unclassified {}
proc count_block {block} {
    set tally [dict create]
    foreach kind [dict keys $::kinds] {
        dict set tally $kind 0
    }
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set type   [$master getType]
        set name   [$inst getName]
        set kind   ""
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
            continue
        }
        if {$kind in {filler decap tap antenna}} {
            dict incr tally physical
            dict incr tally $kind
            continue
        }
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
    return $tally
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
set tallies [dict create $level [count_block $block]]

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
    dict set tallies $master [count_block [[$other getChip] getBlock]]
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
        lappend columns "$master instances"
        lappend labels  "$copies instances"
    }
    dict set tallies total $total
    lappend columns total
    lappend labels  Total
}

set channel [open $counts w]
puts $channel "Cell counts of $level, final layout"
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
