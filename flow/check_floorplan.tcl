# ==========================================================================
# check_floorplan.tcl
# Floorplan and scan targets of a placed level
# ==========================================================================

set level $::env(LEVEL)
set out   $::env(BUILD_DIR)
source flow/kit.tcl
source flow/$level/settings.tcl

set passed 0
set failed 0
proc check {name ok detail} {
    if {$ok} {
        incr ::passed
        puts "PASS $name: $detail"
    } else {
        incr ::failed
        puts "FAIL $name: $detail"
    }
}

proc um {dbu} {
    return [ord::dbu_to_microns $dbu]
}

proc on_grid {value pitch} {
    set steps [expr {$value / $pitch}]
    return [expr {abs($steps - round($steps)) < 1e-6}]
}

proc listed {what items} {
    if {![llength $items]} {
        return "no $what"
    }
    return "[llength $items] $what: [lrange $items 0 4]"
}

proc box_text {box} {
    return [format "(%.2f %.2f) (%.2f %.2f)" [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# Databases
# The floorplan database gives the starting utilization, the placed one
# everything else.
set start [odb::dbDatabase_create]
odb::read_db $start $out/2_floorplan.odb
read_db $out/5_detail_place.odb
set block [ord::get_db_block]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set die_width_um  [um [$die dx]]
set die_height_um [um [$die dy]]

# Routing layers
set limits [read [open signoff/$level.limits.toml]]
regexp {top_layer\s*=\s*"(\w+)"} $limits -> top_layer
set tech [ord::get_db_tech]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
check routing_layers [expr {[lindex $signal_layers end] eq $top_layer}] \
    "signals routed on [join $signal_layers -], top layer $top_layer"
set high_pins {}
foreach term [$block getBTerms] {
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_level && [$term getSigType] ni {POWER GROUND}} {
                lappend high_pins [$term getName]
            }
        }
    }
}
check pin_layers [expr {![llength $high_pins]}] [listed "signal pins above $top_layer" $high_pins]

# Outline on the routing pitches
check outline_pitches [expr {[on_grid $die_width_um 0.48] && [on_grid $die_height_um 0.42]}] \
    [format "%.2f x %.2f um on 0.48 x 0.42 um" $die_width_um $die_height_um]

# Scan flops
# Every flop is a scan flop from the first placement. Spare flops are scan
# flops with every input tied low and stay off the chains, so they are left
# out of the scan checks.
set scan_flops  {}
set plain_flops {}
set spare_flops 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^spare_[a-z]+[0-9]*_[0-9]+$} [$inst getName]] && [string match sg13g2_*df* $master]} {
        incr spare_flops
    } elseif {[string match sg13g2_sdf* $master]} {
        lappend scan_flops $inst
    } elseif {[string match sg13g2_df* $master]} {
        lappend plain_flops [$inst getName]
    }
}
puts "NOTE spare flops: $spare_flops left out of the scan checks"
check scan_flops [expr {[llength $scan_flops] > 0 && ![llength $plain_flops]}] \
    "[llength $scan_flops] scan flops, [llength $plain_flops] plain flops, $spare_flops spare flops left out"

# Pins and output ports that a net reaches through buffers
proc loads {net} {
    set found {}
    foreach term [$net getBTerms] {
        if {[$term getIoType] eq "OUTPUT"} {
            lappend found [list port $term]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            set next [[$inst findITerm X] getNet]
            if {$next ne "NULL"} {
                lappend found {*}[loads $next]
            }
        } else {
            lappend found [list pin $iterm]
        }
    }
    return $found
}

# Scan enable
set enabled 0
foreach load [loads [[$block findBTerm scan_enable] getNet]] {
    lassign $load kind pin
    if {$kind eq "pin" && [[$pin getMTerm] getName] eq "SCE" && [string match sg13g2_sdf* [[[$pin getInst] getMaster] getName]]} {
        incr enabled
    }
}
check scan_enable [expr {$enabled == [llength $scan_flops]}] "$enabled of [llength $scan_flops] scan flops enabled from scan_enable"

# Scan chains
# Each chain is followed from its scan_in pin, from one flop's Q to the next
# flop's SCD, to its scan_out pin or, at the top, to the scan_in pin of
# u_slice0 and on from slice to slice. Every scan flop lies on one chain,
# the clk chains 0 to 2 differ by one flop at most, and no chain ends on a
# synchronizer's first stage.
set first_stages {\.(meta(\[\d+\])?|stages\[0\])_reg$}
set on_chain [dict create]
set broken   {}
set lengths  {}
set ends     {}
for {set chain 0} {$chain < 4} {incr chain} {
    if {$level eq "channel_slice"} {
        set finish [$block findBTerm scan_out\[$chain\]]
    } else {
        set finish [[$block findInst u_slice0] findITerm scan_in\[$chain\]]
    }
    set net    [[$block findBTerm scan_in\[$chain\]] getNet]
    set length 0
    set last   ""
    while {1} {
        set next {}
        set done 0
        foreach load [loads $net] {
            lassign $load kind pin
            if {$pin eq $finish} {
                set done 1
            } elseif {$kind eq "pin" && [[$pin getMTerm] getName] eq "SCD"} {
                lappend next [$pin getInst]
            }
        }
        if {$done && ![llength $next]} {
            break
        }
        if {[llength $next] != 1 || $done || [dict exists $on_chain [lindex $next 0]]} {
            lappend broken "$chain after [expr {$last eq "" ? "scan_in" : [$last getName]}]"
            break
        }
        set last [lindex $next 0]
        dict set on_chain $last $chain
        incr length
        set net [[$last findITerm Q] getNet]
        if {$net eq "NULL"} {
            lappend broken "$chain at [$last getName]"
            break
        }
    }
    lappend lengths $length
    if {$last ne "" && [regexp $first_stages [string map {\\ {}} [$last getName]]]} {
        lappend ends "$chain [$last getName]"
    }
    if {$level eq "aggregator"} {
        foreach from {u_slice0 u_slice1 u_slice2 u_slice3} to {u_slice1 u_slice2 u_slice3 ""} {
            set net [[[$block findInst $from] findITerm scan_out\[$chain\]] getNet]
            if {$to eq ""} {
                set finish [$block findBTerm scan_out\[$chain\]]
            } else {
                set finish [[$block findInst $to] findITerm scan_in\[$chain\]]
            }
            if {$net eq "NULL" || [lsearch -exact -index 1 [loads $net] $finish] < 0} {
                lappend broken "$chain after $from"
            }
        }
    }
}
set off_chain [expr {[llength $scan_flops] - [dict size $on_chain]}]
set clk_lengths [lsort -integer [lrange $lengths 0 2]]
set balanced [expr {[lindex $clk_lengths end] - [lindex $clk_lengths 0] <= 1}]
check scan_chains [expr {![llength $broken] && !$off_chain}] \
    "lengths [join $lengths { }], $off_chain flops off the chains, [listed "chain breaks" $broken]"
check scan_balance $balanced "clk chains [join [lrange $lengths 0 2] { }]"
check scan_ends [expr {![llength $ends]}] [listed "chains ending on a synchronizer's first stage" $ends]

# Keep-outs
# No cell may stand inside the halo around a macro or hardened block.
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set halo [expr {$level eq "channel_slice" ? $bank_halo : $macro_halo}]
set margin [ord::microns_to_dbu $halo]
set intruders {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    foreach macro $macros {
        set keep [$macro getBBox]
        if {[$box xMax] > [$keep xMin] - $margin && [$box xMin] < [$keep xMax] + $margin &&
            [$box yMax] > [$keep yMin] - $margin && [$box yMin] < [$keep yMax] + $margin} {
            lappend intruders [$inst getName]
        }
    }
}
check keep_outs [expr {$halo >= 10.0 && ![llength $intruders]}] \
    "halo $halo um, [listed "cells inside" $intruders]"

# Signal pins by name
proc pins {pattern} {
    set found {}
    foreach term [$::block getBTerms] {
        if {[string match $pattern [$term getName]]} {
            lappend found $term
        }
    }
    return $found
}

proc pin_centre {term} {
    set box [[lindex [$term getBPins] 0] getBBox]
    return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]] $box]
}

# Level targets
if {$level eq "channel_slice"} {

    # Starting utilization
    set start_block [[$start getChip] getBlock]
    set area 0.0
    foreach inst [$start_block getInsts] {
        set master [$inst getMaster]
        set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    set start_core [$start_block getCoreArea]
    set start_util [expr {$area / ([um [$start_core dx]] * [um [$start_core dy]])}]
    check utilization [expr {$utilization == 0.53 && abs($start_util - 0.53) <= 0.01}] \
        [format "setting %.2f, cells and banks over the core %.3f at the floorplan" $utilization $start_util]

    # Outline
    check outline [expr {abs($die_width_um - 1780) <= 18 && abs($die_height_um - 660) <= 66}] \
        [format "%.2f x %.2f um" $die_width_um $die_height_um]

    # Banks
    # Four banks in R0 along the north edge, 0 and 1 west of the centre and
    # 2 and 3 east of it.
    set banks {}
    foreach inst $macros {
        if {[[$inst getMaster] getName] eq $bank_master} {
            lappend banks [list [$inst getName] $inst]
        }
    }
    set banks [lsort -dictionary -index 0 $banks]
    set centre [expr {[$die xMax] / 2}]
    set wrong {}
    foreach entry $banks side {west west east east} {
        lassign $entry name inst
        set box [$inst getBBox]
        set facing [expr {[$inst getOrient] eq "R0"}]
        set north [expr {abs([$box yMax] - [$core yMax]) <= [ord::microns_to_dbu 1.0]}]
        set placed [expr {$side eq "west" ? [$box xMax] <= $centre : [$box xMin] >= $centre}]
        set fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED}}]
        if {!($facing && $north && $placed && $fixed)} {
            lappend wrong "$name [$inst getOrient] [box_text $box]"
        }
    }
    check banks [expr {[llength $banks] == 4 && ![llength $wrong]}] \
        "[llength $banks] banks, [listed "banks out of place" $wrong]"

    # Pins
    # Every port on the south edge within 300 um of the centre, clk at the
    # centre, each on a Metal4 track.
    set stray {}
    foreach term [$block getBTerms] {
        if {[$term getSigType] in {POWER GROUND}} {
            continue
        }
        lassign [pin_centre $term] x y box
        set reach [expr {abs($x - [um $centre])}]
        if {[$box yMin] != [$die yMin] || $reach > 300.0 || ![on_grid $x 0.48]} {
            lappend stray [$term getName]
        }
    }
    check pin_side [expr {![llength $stray]}] [listed "ports off the south group" $stray]
    lassign [pin_centre [lindex [pins clk] 0]] clock_x
    check clock_pin [expr {abs($clock_x - [um $centre]) < 0.24}] [format "clk at x %.2f, centre %.2f" $clock_x [um $centre]]

} else {

    # Outline
    check outline [expr {abs($die_width_um / $die_height_um - 2.0) <= 0.01 && abs($die_width_um - 3690) <= 37}] \
        [format "%.2f x %.2f um" $die_width_um $die_height_um]

    # Slices
    # Each slice in its quadrant and orientation, port edge to the spine.
    set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
    set centre_y [expr {([$die yMin] + [$die yMax]) / 2}]
    set plan {u_slice0 northwest R0 u_slice1 northeast MY u_slice2 southwest MX u_slice3 southeast R180}
    set wrong {}
    foreach {name place orientation} $plan {
        set inst [$block findInst $name]
        set box [$inst getBBox]
        set north [expr {[$box yMin] >= $centre_y}]
        set west  [expr {[$box xMax] <= $centre_x}]
        set here  [expr {$north == [string match north* $place] && $west == [string match *west $place]}]
        if {!$here || [$inst getOrient] ne $orientation} {
            lappend wrong "$name [$inst getOrient] [box_text $box]"
        }
    }
    check slices [expr {![llength $wrong]}] [listed "slices out of place" $wrong]

    set west_box [[$block findInst u_slice0] getBBox]
    set east_box [[$block findInst u_slice1] getBBox]
    set channel [um [expr {[$east_box xMin] - [$west_box xMax]}]]
    check slice_channel [expr {$channel >= 40.0 && $channel <= 50.0}] [format "%.2f um between west and east slices" $channel]

    # Slice pins on the top's tracks
    set off_track 0
    foreach {name place orientation} $plan {
        foreach iterm [[$block findInst $name] getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
                continue
            }
            set box [$iterm getBBox]
            if {![on_grid [um [expr {([$box xMin] + [$box xMax]) / 2}]] 0.48]} {
                incr off_track
            }
        }
    }
    check slice_pin_tracks [expr {!$off_track}] "$off_track slice pins off the Metal4 tracks"

    # Profile SRAMs and strips
    # Both at the spine's mid-height, west and east of the hub, pins facing
    # south, with strips of 130 um or more above and below.
    set spine_bottom [[[$block findInst u_slice2] getBBox] yMax]
    set spine_top    [[[$block findInst u_slice0] getBBox] yMin]
    set spine_middle [expr {($spine_bottom + $spine_top) / 2}]
    set profiles {}
    foreach inst $macros {
        if {[[$inst getMaster] getName] eq $profile_master} {
            lappend profiles [list [$inst getName] $inst]
        }
    }
    set profiles [lsort -dictionary -index 0 $profiles]
    set wrong {}
    foreach entry $profiles side {west east} {
        lassign $entry name inst
        set box [$inst getBBox]
        set middle [expr {abs(([$box yMin] + [$box yMax]) / 2 - $spine_middle) <= [ord::microns_to_dbu 1.0]}]
        set placed [expr {$side eq "west" ? [$box xMax] <= $centre_x : [$box xMin] >= $centre_x}]
        if {!($middle && $placed && [$inst getOrient] eq "R0")} {
            lappend wrong "$name [$inst getOrient] [box_text $box]"
        }
        foreach {strip low high} [list below $spine_bottom [$box yMin] above [$box yMax] $spine_top] {
            set tracks {}
            foreach layer {Metal3 Metal5} {
                set count 0
                foreach y [[$block findTrackGrid [$tech findLayer $layer]] getGridY] {
                    if {$y > $low && $y < $high} {
                        incr count
                    }
                }
                lappend tracks $layer $count
            }
            set height [um [expr {$high - $low}]]
            check strip_${name}_$strip [expr {$height >= 130.0 && [lindex $tracks 1] >= 130.0 / 0.42}] \
                [format "%.1f um, tracks %s" $height $tracks]
        }
    }
    check profiles [expr {[llength $profiles] == 2 && ![llength $wrong]}] \
        "[llength $profiles] profile SRAMs, [listed "SRAMs out of place" $wrong]"

    # Pins
    set west_x [$die xMin]
    set east_x [$die xMax]
    set stray {}
    foreach {pattern edge} {in_* west out_* east} {
        foreach term [pins $pattern] {
            lassign [pin_centre $term] x y box
            set side [expr {$edge eq "west" ? [$box xMin] == $west_x : [$box xMax] == $east_x}]
            set inside [expr {[ord::microns_to_dbu $y] > $spine_bottom && [ord::microns_to_dbu $y] < $spine_top}]
            if {!$side || !$inside} {
                lappend stray [$term getName]
            }
        }
    }
    foreach pattern {ring_* rst_n scan_*} {
        foreach term [pins $pattern] {
            lassign [pin_centre $term] x y box
            if {[$box yMin] != [$die yMin] || [$box xMin] < [$west_box xMax] || [$box xMax] > [$east_box xMin]} {
                lappend stray [$term getName]
            }
        }
    }
    check pin_sides [expr {![llength $stray]}] [listed "ports off their edge" $stray]
    lassign [pin_centre [lindex [pins clk] 0]] clock_x clock_y clock_box
    check clock_pin [expr {[$clock_box yMin] == [$die yMin] && $clock_x <= 100.0}] \
        [format "clk at (%.2f %.2f)" $clock_x $clock_y]

    # TopMetal2 spacing
    # Lines wider than 5 um keep 5 um to any neighbour that runs beside them
    # for more than 50 um.
    set lines {}
    foreach net [$block getNets] {
        foreach wire [$net getSWires] {
            foreach box [$wire getWires] {
                if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal2"} {
                    lappend lines $box
                }
            }
        }
    }
    set close 0
    foreach line $lines {
        if {[um [expr {min([$line getDX], [$line getDY])}]] <= 5.0} {
            continue
        }
        foreach other $lines {
            if {$other eq $line} {
                continue
            }
            set gap_y [expr {max([$other yMin] - [$line yMax], [$line yMin] - [$other yMax])}]
            set run_x [expr {min([$line xMax], [$other xMax]) - max([$line xMin], [$other xMin])}]
            if {$gap_y >= 0 && $gap_y < [ord::microns_to_dbu 5.0] && $run_x > [ord::microns_to_dbu 50.0]} {
                incr close
            }
        }
    }
    check topmetal2_spacing [expr {!$close}] "[llength $lines] TopMetal2 lines, $close wide pairs closer than 5 um"
}

puts "$passed passed, $failed failed"
if {$failed} {
    exit 1
}
