# ==========================================================================
# antennas.tcl
# Diodes at gates near the antenna limit
# ==========================================================================
#
# The router's antenna check and the kit's deck read strictly do not agree
# to the last percent. In run t33 the deck found a scan input of the top
# (sample_data[3]_reg/SCD, net5486) at a cumulative ratio of 201.3 on
# Metal2, over the limit of 200, where the router read 198.84 and repaired
# nothing. On the routed top every signal gate whose cumulative ratio by the
# router passes the limit less antenna_near_margin percent, at any layer,
# gets a diode beside it, about twice the 1.2% seen between the two. The
# diodes are legalised, and the nets of every cell that they moved are
# routed again.
set antenna_near_margin 3.0

set ::clock_tree_built 1
set design_input $::env(STAGE_INPUT)
source flow/load.tcl
set_thread_count $::env(ROUTE_THREADS)
set reports $out/reports
set_routing_layers -signal [join $signal_layers -]

source flow/loadless.tcl
source flow/routed.tcl

# Gates near the limit
# Each round puts a diode beside every gate over the floor, routes the nets
# of every cell that was added or moved again, and repairs what the router
# then finds. A net routed again can bring a gate of its own near the limit,
# so the rounds go on until none is left.
set floor [expr {$antenna_limit * (1 - $antenna_near_margin / 100.0)}]

proc near_limit_gates {block floor} {
    set targets {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} {
            continue
        }
        utl::redirectStringBegin
        check_antennas -net [$net getName] -verbose
        set report [utl::redirectStringEnd]
        foreach section [lrange [split [string map [list "\n  Pin:" \x01] $report] \x01] 1 end] {
            if {![regexp {^\s*(\S+)} $section all pin]} {
                error "unread antenna report of [$net getName]: $section"
            }
            set ratio 0
            foreach {all cumulative} [regexp -all -inline \
                {Cumulative area ratio:\s+([0-9.]+)\s+Required ratio:\s+200\.00 \(Cumulative area\)} $section] {
                set ratio [expr {max($ratio, $cumulative)}]
            }
            if {$ratio <= $floor} {
                continue
            }
            set found ""
            foreach iterm [$net getITerms] {
                if {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" eq $pin} {
                    set found $iterm
                }
            }
            if {$found eq ""} {
                error "antenna report names $pin, which is not a pin of [$net getName]"
            }
            lappend targets $found
            puts "Near the limit: $pin on [$net getName], ratio $ratio"
        }
    }
    return $targets
}

set route_args [list -output_drc $reports/6_3_2_antennas_drc.rpt -droute_end_iter $route_iterations -verbose 1]
set diode_master [[ord::get_db] findMaster $antenna_cell]
set count [llength [$block getInsts]]
for {set round 0} {$round < $antenna_rounds} {incr round} {
    set targets [near_limit_gates $block $floor]
    puts "Round $round, gates over $floor: [llength $targets]"
    if {![llength $targets]} {
        break
    }

    # Diodes
    set before [dict create]
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [$inst getLocation]
    }
    global_route -start_incremental
    foreach iterm $targets {
        lassign [$iterm getAvgXY] found x y
        set diode [odb::dbInst_create $block $diode_master antenna_near_[incr count]]
        $diode setLocation $x $y
        $diode setPlacementStatus PLACED
        [$diode findITerm A] connect [$iterm getNet]
        puts "Diode [$diode getName] beside [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    detailed_placement
    global_connect

    # Nets of every cell that was added or moved
    set touched [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [string equal [dict get $before $name] [$inst getLocation]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set touched [$net getName] $net
            }
        }
    }
    puts "Nets to route again: [dict size $touched]"
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
    detailed_route {*}$route_args

    # The router's own repair
    # The nets into and out of the slices keep the diodes of the earlier
    # stages, so only the router's own violations are repaired here.
    if {[check_antennas -report_file $reports/6_3_2_antennas.txt]} {
        repair_antennas $antenna_cell -iterations $antenna_iterations -ratio_margin $antenna_margin
        global_connect
        detailed_route {*}$route_args
    }
}
if {[llength [near_limit_gates $block $floor]]} {
    error "gates over $floor are left after $antenna_rounds rounds"
}
if {[check_antennas -report_file $reports/6_3_2_antennas.txt]} {
    error "antenna violations left, see $reports/6_3_2_antennas.txt"
}
reroute_split_nets $block $out 6_3_2_antennas $route_args

check_loadless $block 6_3_2_antennas
check_routed $block 6_3_2_antennas
write_db $out/6_3_2_antennas.odb
