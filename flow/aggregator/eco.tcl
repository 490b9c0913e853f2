# ==========================================================================
# eco.tcl
# Setup and hold ECO on the routed top
# ==========================================================================
#
# The flow's own extraction reads the top's slowest paths about 0.45 ns
# better than sign-off does at the slow corner (run t06: +0.441 ns against
# -0.013 ns on results[106]_reg, whose path crosses the hub on several
# long wires behind small drivers). So, on the routed database, every path
# within eco_setup_margin of its limit by the flow's own extraction has its
# slow-slewing drivers raised one drive strength. The resized cells are
# legalised, and the nets of every cell that changed or moved are routed
# again. The ECO changes nothing where no path is that close.
#
# Hold: the flow repairs hold at global route with a margin of 0.05 ns on
# estimated wires; routing then takes up to 0.06 ns of it at the fast
# corner, most on scan shift paths between the top's own flops, whose clock
# tree spreads 0.42 ns (run t07: +0.022 ns by the flow's extraction, +0.010
# ns flat). With the gated subtrees of release 1.1, whose tree is balanced at
# the slow corner and spreads 0.23 ns at the fast one, routing took up to
# 0.27 ns. Every endpoint within eco_hold_margin at the fast corner by the
# flow's extraction gets a delay cell in front of its pin, sized to what it
# lacks where its setup slack leaves room, in the same legalisation and
# route.

# The flow's extraction reads the slowest paths about 0.45 ns better than
# sign-off (run t06), so paths within 0.7 ns are mended: drivers on them
# whose output slews past 0.25 ns go one drive up.
set eco_setup_margin 0.7
set eco_slew         0.25

# Hold: endpoints within 0.04 ns at the fast corner, which leaves about
# 0.03 ns in flat timing, get the smallest delay cell whose delay at the fast
# corner (the kit's Liberty at its smallest load) covers what they lack of
# the margin, among those that their setup slack has room for at the slow
# corner; where none covers it, the largest with room. Each entry: cell,
# delay at the fast corner, least setup slack.
set eco_hold_margin  0.04
set eco_hold_cells   {
    sg13g2_buf_1         0.036 0.5
    sg13g2_dlygate4sd1_1 0.079 1.0
    sg13g2_dlygate4sd2_1 0.116 1.2
    sg13g2_dlygate4sd3_1 0.240 1.5
}

set ::clock_tree_built 1
set timing_corners {slow fast}
set design_input $::env(BUILD_DIR)/6_3_detail_route.odb
source flow/load.tcl
set_thread_count $::env(ROUTE_THREADS)
set reports $out/reports
set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -]

source flow/loadless.tcl
source flow/routed.tcl

proc eco_slack {{kind max}} {
    return [format %.3f [expr {[sta::worst_slack_cmd $kind] * 1e9}]]
}

# The flow's extraction has one set of rules; it is read for both corners.
proc eco_read_spef {spef} {
    foreach corner $::timing_corners {
        read_spef -corner $corner $spef
    }
}

# Extracted timing of the routed top
# Extraction would change the open database's wires, so it runs in a session
# of its own (flow/extract.tcl), and this one reads its SPEF.
set ::env(EXTRACT_INPUT) $design_input
set ::env(EXTRACT_SPEF)  $out/6_3_1_eco_before.spef
exec openroad -exit -no_splash -threads $::env(THREADS) flow/extract.tcl > $out/6_3_1_eco_extract.log 2>@1
eco_read_spef $out/6_3_1_eco_before.spef
puts "ECO: worst setup slack [eco_slack] ns by the flow's extraction, margin $eco_setup_margin ns"
puts "ECO: worst hold slack [eco_slack min] ns by the flow's extraction, margin $eco_hold_margin ns"

# Drivers to raise
# A cell on a close path whose output slews slower than eco_slew goes to
# the next drive strength of the same function, where the kit has one.
proc stronger {master} {
    if {![regexp {^(.*_)([0-9]+)$} $master all base drive]} {
        return ""
    }
    foreach next {2 4 8 16} {
        if {$next > $drive && [[ord::get_db] findMaster $base$next] ne "NULL"} {
            set name $base$next
            if {[llength [get_lib_cells -quiet */$name]] && $name ni $::dont_use_cells} {
                return $name
            }
        }
    }
    return ""
}

set chosen [dict create]
set paths [find_timing_paths -path_delay max -corner slow -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max $eco_setup_margin -sort_by_slack]
foreach path $paths {
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} {
            continue
        }
        set slew [get_property $pin slew_max]
        if {$slew eq "" || $slew <= $eco_slew} {
            continue
        }
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        set name [$inst getName]
        if {[dict exists $chosen $name]} {
            continue
        }
        set master [[$inst getMaster] getName]
        if {[string match *dff* $master] || [string match *sdf* $master]} {
            continue
        }
        set next [stronger $master]
        if {$next ne ""} {
            dict set chosen $name [list $master $next $slew]
        }
    }
}
puts "ECO: [llength $paths] paths within the margin, [dict size $chosen] drivers to raise"

# Clock drivers to raise
# The tree is built and balanced on estimated wires, and a tree cell that
# drives a long net can slew past the constraints' clock-path limit once
# routed: the first top of release 1.1 had 13 clock pins over 0.23 ns in
# sign-off, up to 0.311 ns at a buffer whose driver, an sg13g2_buf_8 with
# three loads far apart, slewed 0.249 ns at its own output by this
# extraction (0.280 ns at the far load). Sign-off read those pins 11% slower
# than this extraction, so every cell of the clock network whose output net
# has a pin slower than 0.19 ns here goes one drive up. A net whose driver
# has no stronger cell (the trunk's last sg13g2_buf_16, or a clock port) gets
# an sg13g2_buf_16 in front of each of its loads instead, beside the driver,
# so that each load's wire has a driver of its own and every load keeps the
# same depth (a trial on the top of release 1.1 left the trunk's last net,
# three loads far apart, at 0.259 ns by this extraction, with 0.249 ns at the
# driver's own output). So does a net over 0.25 ns: in the same trial, two
# nets at 0.271 and 0.283 ns still read 0.207 and 0.219 ns with their drivers
# raised.
set eco_clock_slew 0.19
set eco_clock_part 0.25
set clock_raised 0
set clock_split {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set driver [$net getFirstOutput]
    set worst 0.0
    foreach iterm [$net getITerms] {
        set slew [get_property [get_pins [$iterm getName]] slew_max]
        if {$slew ne "" && $slew > $worst} {
            set worst $slew
        }
    }
    if {$worst <= $eco_clock_slew} {
        continue
    }
    set next ""
    if {$driver ne "NULL"} {
        set inst [$driver getInst]
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        set next [stronger $master]
    }
    if {$next eq "" || $worst > $eco_clock_part} {
        puts [format "ECO: clock net %s slews %.3f ns: its loads get a buffer each" [$net getName] $worst]
        lappend clock_split $net
        continue
    }
    if {![dict exists $chosen $name]} {
        dict set chosen $name [list $master $next $worst]
        incr clock_raised
    }
}
puts "ECO: $clock_raised clock drivers to raise, [llength $clock_split] clock nets to cut, limit $eco_clock_slew ns"

# Drivers near the capacitance limit
# Sign-off reads the slow corner's capacitance 12% above this extraction: a
# placement buffer that drove 0.270 pF here read 302.5 fF against the kit's
# 300 fF there (run t27). Every driver over 0.26 pF here goes one drive up.
set eco_cap_limit 0.26
set_max_capacitance $eco_cap_limit [current_design]
sta::redirect_string_begin
report_check_types -max_capacitance -violators
set cap_report [sta::redirect_string_end]
set cap_raised 0
foreach line [split $cap_report \n] {
    if {![regexp {^(\S+)\s+[0-9.]+\s+([0-9.]+)\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name cap]} {
        continue
    }
    set pin [get_pins -quiet $pin_name]
    if {![llength $pin]} {
        puts [format "ECO: port %s drives %.3f pF, left" $pin_name $cap]
        continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set next [stronger $master]
    if {$next eq ""} {
        puts [format "ECO: %s (%s) drives %.3f pF and has no stronger cell" $name $master $cap]
        continue
    }
    if {![dict exists $chosen $name]} {
        dict set chosen $name [list $master $next [get_property $pin slew_max]]
        incr cap_raised
    }
}
puts "ECO: $cap_raised drivers over $eco_cap_limit pF to raise"

# Drivers near the slew limit
# Sign-off reads slews at the slow corner about 11% above this extraction:
# an sg13g2_a221oi_1 on a 500 um wire slewed 2.32 ns here and 2.585 ns there
# against the kit's 2.507 ns (run t28). Every driver slower than 2.0 ns here
# goes one drive up, or, where the kit has no stronger cell, gets an
# sg13g2_buf_4 beside it that takes all its loads.
set eco_max_slew 2.0
set_max_transition $eco_max_slew [current_design]
sta::redirect_string_begin
report_check_types -max_slew -violators
set slew_report [sta::redirect_string_end]
set slew_raised 0
set slew_split {}
foreach line [split $slew_report \n] {
    if {![regexp {^(\S+)\s+[0-9.]+\s+([0-9.]+)\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name slew]} {
        continue
    }
    set pin [get_pins -quiet $pin_name]
    if {![llength $pin] || [get_property $pin direction] ne "output"} {
        continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set next [stronger $master]
    if {$next ne ""} {
        if {![dict exists $chosen $name]} {
            dict set chosen $name [list $master $next $slew]
            incr slew_raised
        }
        continue
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net ne "NULL" && $net ni $slew_split} {
        puts [format "ECO: %s (%s) slews %.3f ns and has no stronger cell: a buffer takes its loads" $name $master $slew]
        lappend slew_split $net
    }
}
puts "ECO: $slew_raised drivers slower than $eco_max_slew ns to raise, [llength $slew_split] nets to buffer"

# Rounds
# Round 1 makes every edit above and gives a delay cell to each hold
# endpoint within the margin. The clock edits move the registers behind
# them, and the new wires change the hold of their neighbours, so each
# further round times the routed result again and gives a delay cell to the
# endpoints still within half the margin, up to three rounds in all (the
# top of commit 56973e8 ended its single round at -0.030 ns).
set hold_total 0
set edited 0
for {set round 1} {$round <= 3} {incr round} {
    if {$round == 1} {
        set hold_floor $eco_hold_margin
    } else {
        set chosen [dict create]
        set clock_split {}
        set slew_split {}
        set hold_floor [expr {$eco_hold_margin / 2.0}]
    }
    puts "ECO: round $round, hold endpoints within $hold_floor ns"
    # Hold endpoints
    # One delay cell in front of each endpoint pin within the margin, chosen by
    # the pin's setup slack; a pin without room for either is reported.
    set delays [dict create]
    set hold_paths [find_timing_paths -path_delay min -corner fast -group_path_count 1000 -endpoint_path_count 1 \
        -slack_max $hold_floor -sort_by_slack]
    # A pin's setup slack starts a new search, which frees the paths found, so
    # the endpoints are listed first.
    set endpoints {}
    foreach path $hold_paths {
        lappend endpoints [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
    }
    foreach endpoint $endpoints {
        lassign $endpoint name hold
        set pin [get_pins -quiet $name]
        if {![llength $pin]} {
            # An output port: the delay cell goes in front of the input of the
            # buffer that drives it (the routed top of commit 1b59a84 lacked up
            # to 0.182 ns of the margin at 132 out_* ports).
            set bterm [$block findBTerm $name]
            set driver [expr {$bterm eq "NULL" ? "NULL" : [[$bterm getNet] getFirstOutput]}]
            set input ""
            if {$driver ne "NULL" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
                set input [[$driver getInst] getName]/A
            }
            if {$input eq ""} {
                puts [format "ECO: hold %.3f ns at port %s left, no buffer drives it" $hold $name]
                continue
            }
            set name $input
            set pin [get_pins $name]
        }
        set setup [get_property $pin slack_max]
        set cell ""
        set need [expr {$eco_hold_margin - $hold}]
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
            puts [format "ECO: hold %.3f ns at %s left, setup slack %s ns" $hold $name $setup]
            continue
        }
        dict set delays $name [list $cell $hold $setup]
    }
    puts "ECO: [llength $hold_paths] hold endpoints within the margin, [dict size $delays] delay cells to insert"

    if {!([dict size $chosen] || [dict size $delays] || [llength $clock_split] || [llength $slew_split])} {
        break
    }
    set edited 1
    # Positions before, to find the cells that the legaliser moves
    set before [dict create]
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [$inst getLocation]
    }

    # The router follows the edits from here, so the nets that they create
    # are routed too.
    global_route -start_incremental
    dict for {name change} $chosen {
        lassign $change master next slew
        puts [format "ECO: %s %s to %s (output slew %.3f ns)" $name $master $next $slew]
        [$block findInst $name] swapMaster [[ord::get_db] findMaster $next]
    }

    # Clock nets parted at their driver: eco_clock<N>, one for each load
    set count 0
    foreach net $clock_split {
        set driver [$net getFirstOutput]
        if {$driver ne "NULL"} {
            lassign [$driver getAvgXY] found x y
        } else {
            set box [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        foreach iterm $loads {
            set inserted [sta::sta_to_db_inst [insert_buffer -buffer_cell sg13g2_buf_16 -net [$net getName] \
                -load_pins [list [get_pins [$iterm getName]]] \
                -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
                -buffer_name eco_clock$count -net_name eco_clock_net$count]]
            [[$inserted findITerm X] getNet] setSigType CLOCK
            incr count
        }
    }
    puts "ECO: Inserted $count clock buffers"

    # Signal nets whose driver has no stronger cell: eco_slew<N>
    set count 0
    foreach net $slew_split {
        lassign [[$net getFirstOutput] getAvgXY] found x y
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads [get_pins [$iterm getName]]
            }
        }
        insert_buffer -buffer_cell sg13g2_buf_4 -net [$net getName] -load_pins $loads \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name eco_slew$count -net_name eco_slew_net$count
        incr count
    }
    puts "ECO: Inserted $count slew buffers"

    # Delay cells are named eco_hold<N>, at their endpoint's cell
    set count 0
    set first $hold_total
    dict for {name change} $delays {
        lassign $change cell hold setup
        set pin [get_pins $name]
        set net [get_nets -of_objects $pin]
        # At the pin, not the cell's origin: the origin of a profile SRAM
        # lies far from its data pins, and a delay cell placed there drove
        # a long wire to A_DIN[46] at 0.76 ns of slew (first top of 1.1).
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
        if {!$found} {
            set location [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation]
            lassign $location x y
        }
        set x [ord::dbu_to_microns $x]
        set y [ord::dbu_to_microns $y]
        puts [format "ECO: %s in front of %s (hold %.3f ns, setup slack %.3f ns)" $cell $name $hold $setup]
        insert_buffer -buffer_cell $cell -net $net -load_pins [list $pin] -location [list $x $y] \
            -buffer_name eco_hold$hold_total -net_name eco_hold_net$hold_total
        incr count
        incr hold_total
    }
    puts "ECO: Inserted $count hold buffers"
    detailed_placement
    check_placement -verbose
    global_connect

    # Nets to route again: every net of a resized or moved cell
    set touched [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && ![dict exists $chosen $name]
            && [string equal [dict get $before $name] [$inst getLocation]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set touched [$net getName] $net
            }
        }
    }
    puts "ECO: [dict size $touched] nets to route again"
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
    set route_args [list -output_drc $reports/6_3_1_eco_drc.rpt -droute_end_iter $route_iterations -verbose 1]
    detailed_route {*}$route_args
    source flow/macro_antennas.tcl
    repair_routed_antennas $block [macro_pin_figures] $route_args $reports/6_3_1_eco_antennas.txt macro_diode_eco
    reroute_split_nets $block $out 6_3_1_eco $route_args

    check_loadless $block 6_3_1_eco
    check_routed $block 6_3_1_eco
    write_db $out/6_3_1_eco.odb

    # Timing after the ECO, by the same extraction
    set ::env(EXTRACT_INPUT) $out/6_3_1_eco.odb
    set ::env(EXTRACT_SPEF)  $out/6_3_1_eco_after.spef
    exec openroad -exit -no_splash -threads $::env(THREADS) flow/extract.tcl > $out/6_3_1_eco_extract.log 2>@1
    eco_read_spef $out/6_3_1_eco_after.spef
    puts "ECO: worst setup slack [eco_slack] ns after the ECO"
    puts "ECO: worst hold slack [eco_slack min] ns after the ECO"
}
if {!$edited} {
    check_loadless $block 6_3_1_eco
    check_routed $block 6_3_1_eco
    write_db $out/6_3_1_eco.odb
}
