# ==========================================================================
# timing.tcl
# Timing round of the patched top
# ==========================================================================

set ::clock_tree_built 1
set timing_corners {slow fast}
set design_input $::env(STAGE_INPUT)
source flow/load.tcl
set_thread_count $::env(ROUTE_THREADS)
set reports $out/reports
set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -]

source flow/loadless.tcl
source flow/routed.tcl
source flow/eco/antennas.tcl
source flow/eco/settings.tcl

proc slack {kind} {
    return [format %.3f [expr {[sta::worst_slack_cmd $kind] * 1e9}]]
}

# Extracted timing, in a session of its own as at the top's ECO stage
proc extracted {database spef} {
    set ::env(EXTRACT_INPUT) $database
    set ::env(EXTRACT_SPEF)  $spef
    exec openroad -exit -no_splash -threads $::env(THREADS) flow/extract.tcl > $::out/eco_2_extract.log 2>@1
    foreach corner $::timing_corners {
        read_spef -corner $corner $spef
    }
    puts "ECO timing: worst setup [slack max] ns, worst hold [slack min] ns by the flow's extraction"
}

extracted $design_input $out/eco_2_timing_before.spef

# Setup
# Only cells that the patch added may change. One on a path within the
# setup margin whose output slews past eco_slew goes one drive up.
proc stronger {master} {
    if {![regexp {^(.*_)([0-9]+)$} $master all base drive]} {
        return ""
    }
    foreach next {2 4 8 16} {
        set name $base$next
        if {$next > $drive && [[ord::get_db] findMaster $name] ne "NULL"
            && [llength [get_lib_cells -quiet */$name]] && $name ni $::dont_use_cells} {
            return $name
        }
    }
    return ""
}

proc patch_cell {name} {
    return [regexp $::eco_cell_names $name]
}

set chosen [dict create]
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max $eco_setup_margin -sort_by_slack] {
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} {
            continue
        }
        set slew [get_property $pin slew_max]
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        set name [$inst getName]
        if {$slew eq "" || $slew <= $eco_slew || ![patch_cell $name] || [dict exists $chosen $name]} {
            continue
        }
        set next [stronger [[$inst getMaster] getName]]
        if {$next ne ""} {
            dict set chosen $name [list [[$inst getMaster] getName] $next $slew]
        }
    }
}

# Long patch nets
# A patch net between distant groups of the patch, such as the clip check
# beside the scaler and STATUS beside the ring controller, can be far too
# long for the small gate that synthesis gave it. One whose slowest load
# slews past eco_net_slew gets an eco_drive_buffer right after its driver.
set long_nets [dict create]
foreach inst [$block getInsts] {
    if {![patch_cell [$inst getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL" || [dict exists $long_nets [$net getName]]} {
            continue
        }
        set worst 0.0
        foreach load [$net getITerms] {
            set slew [get_property [get_pins [$load getName]] slew_max]
            if {$slew ne "" && $slew > $worst} {
                set worst $slew
            }
        }
        if {$worst > $eco_net_slew} {
            dict set long_nets [$net getName] [list $iterm $worst]
        }
    }
}

# Start cells on close paths
# The flow's extraction reads the top's worst path, from
# u_sequencer.current_reg to sram_address[7]_reg, 0.42 ns better than
# sign-off does (release 1.1), so the patch-cell margin above never reaches
# it. A start cell on a path within eco_start_margin whose output slews past
# eco_start_slew is raised, by up to two drive steps, where the larger cell
# fits in place: it keeps its origin and grows into free sites to its right.
proc fits_in_place {inst master} {
    set box [$inst getBBox]
    set x0 [$box xMin]
    set x1 [expr {$x0 + [$master getWidth]}]
    set y0 [$box yMin]
    set y1 [$box yMax]
    if {$x1 > [[$::block getCoreArea] xMax]} {
        return 0
    }
    foreach other [$::block getInsts] {
        if {$other eq $inst || [string match sg13g2_fill_* [[$other getMaster] getName]]} {
            continue
        }
        set b [$other getBBox]
        if {[$b xMin] < $x1 && [$b xMax] > $x0 && [$b yMin] < $y1 && [$b yMax] > $y0} {
            return 0
        }
    }
    return 1
}

set start_raise [dict create]
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max $eco_start_margin -sort_by_slack] {
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} {
            continue
        }
        set slew [get_property $pin slew_max]
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {$slew eq "" || $slew <= $eco_start_slew || [patch_cell $name] || [dict exists $start_raise $name]
            || [string match *df* $master]} {
            continue
        }
        dict set start_raise $name [list $inst $master $slew]
    }
}

# Rounds
# Round 1 makes every edit. Routing the edits moves the hold of nearby
# endpoints by a few picoseconds, so each later round times the routed
# result again and mends hold alone, up to three rounds in all, as the
# top's own ECO stage does.
set edited 0
set count 0
set raised_start [dict create]
for {set round 1} {$round <= 3} {incr round} {
    if {$round > 1} {
        set chosen [dict create]
        set start_raise [dict create]
        set long_nets [dict create]
    }
    # Hold
    # An endpoint within the hold floor at the fast corner gets a delay cell in
    # front of its pin, the smallest that covers what it lacks of the margin
    # among those that its setup slack has room for.
    set delays [dict create]
    set endpoints {}
    foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 1000 -endpoint_path_count 1 \
        -slack_max $eco_hold_floor -sort_by_slack] {
        lappend endpoints [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
    }
    foreach endpoint $endpoints {
        lassign $endpoint name hold
        set pin [get_pins -quiet $name]
        if {![llength $pin]} {
            puts [format "ECO timing: hold %.3f ns at port %s left" $hold $name]
            continue
        }
        set setup [get_property $pin slack_max]
        set need [expr {$eco_hold_margin - $hold}]
        set cell ""
        foreach {candidate delay floor} $eco_hold_cells {
            if {![string is double -strict $setup] || $setup <= $floor} {
                continue
            }
            set cell $candidate
            if {$delay >= $need} {
                break
            }
        }
        if {$cell eq ""} {
            puts [format "ECO timing: hold %.3f ns at %s left, setup slack %s ns" $hold $name $setup]
            continue
        }
        dict set delays $name [list $cell $hold $setup]
    }
    puts "ECO timing: round $round, [dict size $long_nets] long patch nets, [dict size $chosen] patch cells to raise,\
        [dict size $start_raise] start cells to raise where they fit, [dict size $delays] delay cells to insert"

    set edits [expr {[dict size $long_nets] + [dict size $chosen] + [dict size $start_raise] + [dict size $delays]}]
    if {!$edits} {
        break
    }
    incr edited
    set raised_now [dict create]

    # Every cell but the raised ones keeps its place
    set start_status [dict create]
    set start_place  [dict create]
    foreach inst [$block getInsts] {
        dict set start_status [$inst getName] [$inst getPlacementStatus]
        dict set start_place  [$inst getName] [$inst getLocation]
    }
    remove_fillers
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "FIRM" && ![dict exists $chosen [$inst getName]]} {
            $inst setPlacementStatus LOCKED
        }
    }

    global_route -start_incremental
    dict for {name entry} $start_raise {
        lassign $entry inst master slew
        set best ""
        set next $master
        for {set step 0} {$step < 2} {incr step} {
            set next [stronger $next]
            if {$next eq "" || ![fits_in_place $inst [[ord::get_db] findMaster $next]]} {
                break
            }
            set best $next
        }
        if {$best eq ""} {
            puts [format "ECO timing: %s %s left, no larger cell fits in place (output slew %.3f ns)" $name $master $slew]
            continue
        }
        puts [format "ECO timing: %s %s to %s in place (output slew %.3f ns)" $name $master $best $slew]
        $inst swapMaster [[ord::get_db] findMaster $best]
        dict set raised_start $name $best
        dict set raised_now $name $best
    }
    dict for {name change} $chosen {
        lassign $change master next slew
        puts [format "ECO timing: %s %s to %s (output slew %.3f ns)" $name $master $next $slew]
        [$block findInst $name] swapMaster [[ord::get_db] findMaster $next]
    }
    set drives 0
    dict for {name entry} $long_nets {
        lassign $entry driver slew
        lassign [$driver getAvgXY] found x y
        puts [format "ECO timing: %s after %s (slowest load %.3f ns)" $eco_drive_buffer [$driver getName] $slew]
        insert_buffer -buffer_cell $eco_drive_buffer -net $name \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name eco_drive$drives -net_name eco_drive_net$drives
        incr drives
    }
    set inserted 0
    dict for {name change} $delays {
        lassign $change cell hold setup
        set pin [get_pins $name]
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
        puts [format "ECO timing: %s in front of %s (hold %.3f ns, setup slack %.3f ns)" $cell $name $hold $setup]
        insert_buffer -buffer_cell $cell -net [get_nets -of_objects $pin] -load_pins [list $pin] \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name eco_delay$count -net_name eco_delay_net$count
        incr count
        incr inserted
    }
    puts "ECO timing: Inserted $inserted hold buffers"
    detailed_placement
    check_placement -verbose
    global_connect

    # Nets of every new, raised or moved cell are routed again
    set touched [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $start_place $name] && ![dict exists $chosen $name] && ![dict exists $raised_now $name]
            && [string equal [dict get $start_place $name] [$inst getLocation]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set touched [$net getName] $net
            }
        }
    }
    puts "ECO timing: [dict size $touched] nets to route again"
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
    set route_args [list -output_drc $reports/eco_2_timing_drc.rpt -droute_end_iter $route_iterations -verbose 1]
    detailed_route {*}$route_args
    eco_antennas $touched $route_args $reports/eco_2_timing_antennas.txt

    dict for {name status} $start_status {
        set inst [$block findInst $name]
        if {$inst ne "NULL"} {
            $inst setPlacementStatus $status
        }
    }

    check_loadless $block eco_2_timing
    check_routed $block eco_2_timing
    write_db $out/eco_2_timing.odb
    extracted $out/eco_2_timing.odb $out/eco_2_timing_after.spef
}

if {!$edited} {
    check_loadless $block eco_2_timing
    check_routed $block eco_2_timing
    write_db $out/eco_2_timing.odb
}
