# ==========================================================================
# buffer_causes.tcl
# Buffers, inverters and delay cells by the repair that made them
# ==========================================================================
#
# Run from the checkout's root:
#   LEVEL=<level> BUILD_DIR=<folder> openroad -exit -no_splash -threads 4 tools/buffer_causes.tcl
#
# Every sg13g2_buf_*, sg13g2_inv_* and sg13g2_dlygate* instance of the final
# database is traced back through the stage databases to the first stage of
# the unbroken run of stages that ends at the final one and holds it. The
# stage and the instance name give the command that made it:
#
#   1_synth.v, 2_floorplan  synthesis netlist (remove_buffers at the
#                           floorplan keeps its inverters only)
#   4_global_place          global_placement -timing_driven: place<N>, and
#                           the names of repair_design below, which its
#                           repair of the placed netlist can keep
#   5_detail_place          buffer_ports: input<N>, output<N>
#                           macro data inputs: macro_in<N>
#                           repair_design: fanout, wire, load_slew, max_cap,
#                           max_length<N>
#   6_1_clock_tree          clock_tree_synthesis: clkbuf_*, clkload<N>,
#                           delaybuf_*; flow/clock.tcl: clksplit_*, clkspan_*;
#                           the top's trunk and H-tree: clktrunk_*,
#                           clkbranch_*, clkleaf_*, clkown; its insertion
#                           match delays: clkdelay_*; the balance delays
#                           of flow/clock.tcl: clkbalance_*;
#                           any other cell whose output net is a clock net
#                           repair_timing -setup: rebuffer, split, clone, gain
#                           repair_timing -hold: hold<N>
#   6_2_global_route        repair_design, repair_timing -setup and -hold,
#                           with the names above; the balance on the global
#                           routes: clkbalance_*
#   6_3_1_eco (top)         eco.tcl: eco_hold<N>, eco_clock<N>, eco_slew<N>
#
# A cell that no rule covers is listed by stage and name prefix, the report
# is written, and the script fails.
#
# The electrical repair of 5_detail_place runs with the slew and capacitance
# margins of flow/detail_place.tcl. Sign-off checks the Liberty and SDC
# limits and the Liberty fanout limit without a margin. Two further sessions
# repeat the stage's tie, port and repair steps on 4_2_spares.odb, one
# with the flow's margins and one with none, and count the buffers of each.
# They hold the database in memory and write nothing.
#
# Environment:
#   LEVEL, BUILD_DIR  level and its build folder
#   REPORT            report file, default $BUILD_DIR/reports/buffer_causes.txt
#   FINAL_STAGE       last stage database to read, default 6_final; the
#                     report names it, and the stages after it are not read
#   THREADS           threads of the repair sessions, default those of this one

set level     $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set root      [file dirname [file dirname [file normalize [info script]]]]
if {[info exists ::env(REPORT)]} {
    set report_file $::env(REPORT)
} else {
    set report_file $build_dir/reports/buffer_causes.txt
}
if {![info exists ::env(THREADS)]} {
    set ::env(THREADS) [ord::thread_count]
}

# Stages in flow order. The top has the ECO between detailed route and fill.
set stages {2_floorplan 3_pdn 4_global_place 4_1_scan_stitch 4_2_spares 5_detail_place 6_1_clock_tree 6_2_global_route 6_3_detail_route}
if {[file exists $root/flow/$level/eco.tcl]} {
    lappend stages 6_3_1_eco
}
lappend stages 6_4_fill 6_final
set final_stage 6_final
if {[info exists ::env(FINAL_STAGE)]} {
    set final_stage $::env(FINAL_STAGE)
    if {$final_stage ni $stages} {
        error "FINAL_STAGE $final_stage is not a stage of $level: $stages"
    }
}
set stages [lrange $stages 0 [lsearch -exact $stages $final_stage]]
foreach stage $stages {
    if {![file exists $build_dir/$stage.odb]} {
        error "missing stage database $build_dir/$stage.odb"
    }
}
if {![file exists $build_dir/1_synth.v]} {
    error "missing synthesis netlist $build_dir/1_synth.v"
}

proc is_counted {master} {
    return [regexp {^sg13g2_(buf_|inv_|dlygate)} $master]
}

# Name prefix: the name up to its number, without a hierarchy
proc name_prefix {name} {
    set name [string map {\\ {}} $name]
    if {[regexp {^_\d+_$} $name]} {
        return _N_
    }
    if {[regexp {^([A-Za-z]+(?:_[A-Za-z]+)*)} $name -> prefix]} {
        return $prefix
    }
    return $name
}

# Electrical repair margins
# The flow's margins are read from the stage script.
set channel [open $root/flow/detail_place.tcl]
set script [read $channel]
close $channel
if {![regexp {\nrepair_design -slew_margin (\d+) -cap_margin (\d+)\s*\n} $script -> slew_margin cap_margin]} {
    error "no repair_design line with slew and capacitance margins in flow/detail_place.tcl"
}

if {[info exists ::env(BUFFER_CAUSES_MARGIN)]} {
    # Repair session: the steps of flow/detail_place.tcl up to repair_design
    cd $root
    set design_input $build_dir/4_2_spares.odb
    source flow/load.tcl
    source flow/ties.tcl
    foreach tie [list $tie_low $tie_high] {
        repair_tie_fanout -separation 5 [get_lib_pins */[lindex $tie 0]/[lindex $tie 1]]
        share_ties {*}$tie $tie_fanout $tie_bin
    }
    set scan_controls [get_ports {scan_enable scan_mode}]
    unset_case_analysis $scan_controls
    estimate_parasitics -placement
    set before [dict create]
    foreach inst [$block getInsts] {
        dict set before [$inst getName] 1
    }
    buffer_ports -inputs -outputs
    set ports 0
    foreach inst [$block getInsts] {
        if {![dict exists $before [$inst getName]]} {
            dict set before [$inst getName] 1
            incr ports
        }
    }
    set margin $::env(BUFFER_CAUSES_MARGIN)
    repair_design -slew_margin [lindex $margin 0] -cap_margin [lindex $margin 1]
    set made [dict create]
    set total 0
    foreach inst [$block getInsts] {
        if {![dict exists $before [$inst getName]]} {
            dict incr made [name_prefix [$inst getName]]
            incr total
        }
    }
    puts "Port buffers: $ports"
    dict for {prefix count} $made {
        puts "Repair buffers $prefix: $count"
    }
    puts "Repair buffers total: $total"
    exit 0
}

# Buffer, inverter and delay cell names of the synthesis netlist
set synth_cells [dict create]
set channel [open $build_dir/1_synth.v]
while {[gets $channel line] >= 0} {
    if {[regexp {^\s*(sg13g2_\S+)\s+\\?(\S+)\s*\($} $line -> master name] && [is_counted $master]} {
        dict set synth_cells $name $master
    }
}
close $channel
if {![dict size $synth_cells]} {
    error "no buffer or inverter instance read from $build_dir/1_synth.v"
}

# Names of every stage database, and the final database's cells
set present [dict create]
foreach stage $stages {
    set db [odb::dbDatabase_create]
    odb::read_db $db $build_dir/$stage.odb
    set chip [$db getChip]
    if {$chip eq "NULL"} {
        error "$build_dir/$stage.odb holds no design"
    }
    set block [$chip getBlock]
    set names [dict create]
    foreach inst [$block getInsts] {
        dict set names [$inst getName] 1
    }
    dict set present $stage $names
    if {$stage eq $final_stage} {
        set final_cells {}
        set dbu [$block getDbUnitsPerMicron]
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {![is_counted [$master getName]] || [string match spare_* [$inst getName]]} {
                continue
            }
            set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
            set clock_output 0
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
                    set clock_output 1
                }
            }
            lappend final_cells [list [$inst getName] [$master getName] $area $clock_output]
        }
    }
    odb::dbDatabase_destroy $db
}

# Rules: stage, name pattern, class, command. The first match counts. The
# clock rule follows the names at the clock tree stage.
set setup_names {^(rebuffer|split|clone|gain)}
set design_names {^(fanout|wire|load_slew|load_cap|max_cap|max_length)}
set rules [list \
    4_global_place   {^place\d+$}       "placement timing repair"           "global_placement -timing_driven" \
    4_global_place   $design_names      "electrical repair at global placement" "global_placement -timing_driven" \
    5_detail_place   {^input\d+$}       "port buffer, input"                "buffer_ports -inputs" \
    5_detail_place   {^output\d+$}      "port buffer, output"               "buffer_ports -outputs" \
    5_detail_place   $design_names      "electrical repair at placement"    "repair_design (detail_place)" \
    5_detail_place   {^macro_in\d+$}    "electrical repair at placement: macro inputs" "insert_buffer (detail_place)" \
    6_1_clock_tree   {^hold\d+$}        "hold repair at clock tree"         "repair_timing -hold (clock_tree)" \
    6_1_clock_tree   $setup_names       "setup repair at clock tree"        "repair_timing -setup (clock_tree)" \
    6_1_clock_tree   {^clkbuf_}         "clock tree, builder buffers"       "clock_tree_synthesis" \
    6_1_clock_tree   {^clkload\d+$}     "clock tree, builder dummy loads"   "clock_tree_synthesis" \
    6_1_clock_tree   {^delaybuf_}       "clock tree, builder delay buffers" "clock_tree_synthesis" \
    6_1_clock_tree   {^(clksplit|clkspan)_}       "clock tree, net splits"  "split_clock_fanout, split_slow_clock_nets" \
    6_1_clock_tree   {^(clktrunk|clkbranch|clkleaf|clkown)} "clock tree, trunk and H-tree" "aggregator/clock_tree.tcl add_buffer" \
    6_1_clock_tree   {^clkdelay_}       "clock tree, insertion match delays" "aggregator/clock_tree.tcl add_buffer" \
    6_1_clock_tree   {^clkbalance_}     "clock tree, balance delays"        "balance_clock_tree (flow/clock.tcl)" \
    6_2_global_route $design_names      "electrical repair after global route" "repair_design (global_route)" \
    6_2_global_route {^clkbalance_}     "clock tree, balance delays on the global routes" "balance_clock_tree (flow/clock.tcl)" \
    6_2_global_route $setup_names       "setup repair after global route"   "repair_timing -setup (global_route)" \
    6_2_global_route {^hold\d+$}        "hold repair after global route"    "repair_timing -hold (global_route)" \
    6_3_1_eco        {^eco_hold\d+$}    "ECO hold"                          "eco.tcl insert_buffer" \
    6_3_1_eco        {^eco_clock\d+$}   "clock tree, ECO parts"             "eco.tcl insert_buffer" \
    6_3_1_eco        {^eco_slew\d+$}    "ECO slew"                          "eco.tcl insert_buffer" \
]
set clock_class   "clock tree, other cell on a clock net"
set clock_command "clock_tree_synthesis -repair_clock_nets, repair_clock_inverters"

proc classify {name master stage clock_output} {
    global rules synth_cells clock_class clock_command
    if {$stage eq "2_floorplan"} {
        if {[dict exists $synth_cells $name]} {
            if {[string match sg13g2_inv_* [dict get $synth_cells $name]]} {
                return [list "synthesis inverter" "yosys (1_synth.v)"]
            }
            return [list "synthesis buffer" "yosys (1_synth.v), kept by remove_buffers"]
        }
        return {}
    }
    foreach {rule_stage pattern class command} $rules {
        if {$rule_stage eq $stage && [regexp $pattern $name]} {
            if {$class eq "electrical repair at placement" || $class eq "electrical repair after global route"} {
                set class "$class: [name_prefix $name]"
            }
            return [list $class $command]
        }
    }
    if {$stage eq "6_1_clock_tree" && $clock_output} {
        return [list $clock_class $clock_command]
    }
    return {}
}

# Classes
set classes  [dict create]
set prefixes [dict create]
set unknown  [dict create]
foreach cell $final_cells {
    lassign $cell name master area clock_output
    # First stage of the unbroken run that ends at the final database
    set origin $final_stage
    for {set index [expr {[llength $stages] - 1}]} {$index >= 0} {incr index -1} {
        set stage [lindex $stages $index]
        if {![dict exists [dict get $present $stage] $name]} {
            break
        }
        set origin $stage
    }
    set found [classify $name $master $origin $clock_output]
    set prefix [name_prefix $name]
    if {![llength $found]} {
        dict update unknown [list $origin $prefix] entry {
            lassign [expr {[info exists entry] ? $entry : {0 0.0 {}}}] count total example
            set entry [list [incr count] [expr {$total + $area}] [expr {$example eq "" ? $name : $example}]]
        }
        set found [list unknown "no rule"]
    }
    lassign $found class command
    dict update classes $class entry {
        lassign [expr {[info exists entry] ? $entry : {0 0.0}}] count total
        set entry [list [incr count] [expr {$total + $area}]]
    }
    dict update prefixes [list $prefix $origin $command] entry {
        lassign [expr {[info exists entry] ? $entry : {0 {}}}] count example
        set entry [list [incr count] [expr {$example eq "" ? $name : $example}]]
    }
}

# Class order: by the stage that made the cells, then by name
proc class_stage {class} {
    switch -glob -- $class {
        "synthesis*"                   {return 0}
        "placement*"                   {return 1}
        "port buffer*"                 {return 2}
        "electrical repair at*"        {return 3}
        "clock tree*"                  {return 4}
        "setup repair at clock tree"   {return 5}
        "hold repair at clock tree"    {return 6}
        "electrical repair after*"     {return 7}
        "setup repair after*"          {return 8}
        "hold repair after*"           {return 9}
        "ECO*"                         {return 10}
        default                        {return 11}
    }
}

# Both margin sessions, each in its own process
set report_dir [file dirname $report_file]
file mkdir $report_dir
set margin_runs {}
foreach margin [list [list $slew_margin $cap_margin] {0 0}] {
    set log [file rootname $report_file]_margin_[join $margin _].log
    set ::env(BUFFER_CAUSES_MARGIN) $margin
    set here [pwd]
    cd $root
    set failed [catch {exec openroad -exit -no_splash -threads $::env(THREADS) [file normalize [info script]] > $log 2>@1} message]
    cd $here
    unset ::env(BUFFER_CAUSES_MARGIN)
    if {$failed} {
        error "repair session with margins $margin failed, see $log: $message"
    }
    set channel [open $log]
    set text [read $channel]
    close $channel
    if {![regexp {\nRepair buffers total: (\d+)} $text -> total] || ![regexp {\nPort buffers: (\d+)} $text -> ports]} {
        error "no buffer count in $log"
    }
    set by_prefix {}
    foreach {line prefix count} [regexp -all -inline {\nRepair buffers ([A-Za-z_]+): (\d+)} $text] {
        if {$prefix ne "total"} {
            lappend by_prefix "$prefix $count"
        }
    }
    lappend margin_runs [list $margin $ports $total $by_prefix $log]
}

# Report
set lines {}
lappend lines "Buffers, inverters and delay cells of $level by the repair that made them"
lappend lines "Build: $build_dir"
lappend lines "Stages read: 1_synth.v [join $stages { }]"
if {$final_stage ne "6_final"} {
    lappend lines "Final database: $final_stage (FINAL_STAGE); the stages after it are not read"
}
lappend lines ""
lappend lines [format "%-50s %7s %12s" class count "area um2"]
set all_count 0
set all_area 0.0
set order {}
dict for {class entry} $classes {
    lappend order [list [class_stage $class] $class]
}
foreach item [lsort -integer -index 0 [lsort -index 1 $order]] {
    set class [lindex $item 1]
    lassign [dict get $classes $class] count area
    lappend lines [format "%-50s %7d %12.1f" $class $count $area]
    incr all_count $count
    set all_area [expr {$all_area + $area}]
}
lappend lines [format "%-50s %7d %12.1f" total $all_count $all_area]

set netlist_buffers 0
set removed_buffers 0
dict for {name master} $synth_cells {
    if {[string match sg13g2_inv_* $master]} {
        continue
    }
    incr netlist_buffers
    if {![dict exists [dict get $present 2_floorplan] $name]} {
        incr removed_buffers
    }
}
lappend lines "Buffers and delay cells of 1_synth.v: $netlist_buffers, removed at 2_floorplan (remove_buffers): $removed_buffers"
lappend lines ""
lappend lines "Name prefixes by the stage where the cells first appear"
lappend lines [format "%-18s %-18s %7s  %-44s %s" prefix stage count command example]
foreach key [lsort -command {apply {{a b} {
        set order [lsearch -exact $::stages [lindex $a 1]]
        set other [lsearch -exact $::stages [lindex $b 1]]
        if {$order != $other} {
            return [expr {$order - $other}]
        }
        return [string compare [lindex $a 0] [lindex $b 0]]
    }}} [dict keys $prefixes]] {
    lassign $key prefix stage command
    lassign [dict get $prefixes $key] count example
    lappend lines [format "%-18s %-18s %7d  %-44s %s" $prefix $stage $count $command $example]
}

lappend lines ""
lappend lines "Electrical repair at 5_detail_place against the sign-off limits"
lappend lines "Repeated on 4_2_spares.odb after the stage's tie and port steps; the"
lappend lines "flow's margins are those of flow/detail_place.tcl."
foreach run $margin_runs {
    lassign $run margin ports total by_prefix log
    lappend lines [format "  slew margin %s%%, capacitance margin %s%%: %d repair buffers (%s), %d port buffers" \
        [lindex $margin 0] [lindex $margin 1] $total [join $by_prefix {, }] $ports]
}
set flow_total [lindex $margin_runs 0 2]
set zero_total [lindex $margin_runs 1 2]
set built 0
dict for {class entry} $classes {
    if {[string match "electrical repair at placement*" $class]} {
        incr built [lindex $entry 0]
    }
}
lappend lines "  electrical repair buffers of 5_detail_place in $final_stage: $built"
lappend lines "  buffers made only by the margins: [expr {$flow_total - $zero_total}]"

if {[dict size $unknown]} {
    lappend lines ""
    lappend lines "Cells that no rule covers"
    lappend lines [format "%-18s %-18s %7s %12s  %s" prefix stage count "area um2" example]
    dict for {key entry} $unknown {
        lassign $key stage prefix
        lassign $entry count area example
        lappend lines [format "%-18s %-18s %7d %12.1f  %s" $prefix $stage $count $area $example]
    }
}

set channel [open $report_file w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
puts "Report: $report_file"
if {[dict size $unknown]} {
    error "[tcl::mathop::+ {*}[lmap entry [dict values $unknown] {lindex $entry 0}]] cells of $level match no rule"
}
