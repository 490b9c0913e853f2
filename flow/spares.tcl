# ==========================================================================
# spares.tcl
# Spare cell groups placed by the data flow
# ==========================================================================

set design_input $::env(BUILD_DIR)/4_1_scan_stitch.odb
source flow/load.tcl
set reports $out/reports
set block [ord::get_db_block]
set db    [ord::get_db]

proc um {value} {
    return [ord::dbu_to_microns $value]
}

# Registers by unit
# Each group sits at the centre of its unit's registers, or of one part of
# them where the unit takes several groups. The parts come from k-means on
# the register centres, started from equal shares in x order, so that the
# result follows only the placement.
proc unit_registers {block patterns} {
    set points {}
    foreach cell [all_registers -cells] {
        set inst [sta::sta_to_db_inst $cell]
        if {[$inst getMaster] eq "NULL" || [[$inst getMaster] isBlock]} {
            continue
        }
        set name [string map {\\ ""} [$inst getName]]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set box [$inst getBBox]
                lappend points [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] \
                    [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
                break
            }
        }
    }
    return $points
}

proc kmeans {points count} {
    set points [lsort -real -index 0 $points]
    set centres {}
    for {set index 0} {$index < $count} {incr index} {
        lappend centres [lindex $points [expr {int(($index + 0.5) * [llength $points] / $count)}]]
    }
    for {set round 0} {$round < 50} {incr round} {
        set sums [lrepeat $count {0.0 0.0 0}]
        foreach point $points {
            lassign $point x y
            set best 0
            set best_distance inf
            for {set index 0} {$index < $count} {incr index} {
                lassign [lindex $centres $index] cx cy
                set distance [expr {($x - $cx) ** 2 + ($y - $cy) ** 2}]
                if {$distance < $best_distance} {
                    set best $index
                    set best_distance $distance
                }
            }
            lassign [lindex $sums $best] sx sy n
            lset sums $best [list [expr {$sx + $x}] [expr {$sy + $y}] [expr {$n + 1}]]
        }
        set moved {}
        for {set index 0} {$index < $count} {incr index} {
            lassign [lindex $sums $index] sx sy n
            lappend moved [expr {$n ? [list [expr {$sx / $n}] [expr {$sy / $n}]] : [lindex $centres $index]}]
        }
        if {$moved eq $centres} {
            break
        }
        set centres $moved
    }
    return $centres
}

# Keep-out boxes
# Macro and slice halos, and the channel between two slices side by side.
set keep_out {}
set slices {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    set box [$inst getBBox]
    lappend keep_out [list [expr {[um [$box xMin]] - $spare_halo}] [expr {[um [$box yMin]] - $spare_halo}] \
        [expr {[um [$box xMax]] + $spare_halo}] [expr {[um [$box yMax]] + $spare_halo}]]
    if {[$master getName] in $block_masters} {
        lappend slices [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }
}
foreach west $slices {
    foreach east $slices {
        lassign $west wx0 wy0 wx1 wy1
        lassign $east ex0 ey0 ex1 ey1
        if {$ex0 > $wx1 && $ex0 - $wx1 < 2 * $spare_halo + 100.0 && $ey0 < $wy1 && $ey1 > $wy0} {
            lappend keep_out [list [expr {$wx1 - $spare_halo}] [expr {max($wy0, $ey0)}] \
                [expr {$ex0 + $spare_halo}] [expr {min($wy1, $ey1)}]]
        }
    }
}

proc kept_out {keep_out x0 y0 x1 y1} {
    foreach box $keep_out {
        lassign $box bx0 by0 bx1 by1
        if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
            return 1
        }
    }
    return 0
}

# Group shape
# A group is laid in spare_rows rows, left to right in mix order, and
# detailed placement later makes room for it among the placed cells.
set site      [[lindex [$block getRows] 0] getSite]
set site_x    [$site getWidth]
set row_y     [$site getHeight]
set core      [$block getCoreArea]
set cells {}
foreach {master count} $spare_mix {
    for {set index 0} {$index < $count} {incr index} {
        lappend cells $master
    }
}
set group_width 0
foreach master $cells {
    incr group_width [[$db findMaster $master] getWidth]
}
set row_width [expr {int(ceil(double($group_width) / $spare_rows / $site_x)) * $site_x + 8 * $site_x}]
set group_w   [um $row_width]
set group_h   [um [expr {$spare_rows * $row_y}]]

# Site of each group
# A site whose box meets a keep-out is moved to the nearest free place along
# a spiral of 5 um steps.
set sites {}
foreach {unit patterns count} $spare_groups {
    set points [unit_registers $block $patterns]
    if {[llength $points] < $count} {
        error "spare group $unit: [llength $points] registers match $patterns"
    }
    set index 0
    foreach centre [kmeans $points $count] {
        incr index
        lassign $centre cx cy
        set found 0
        for {set step 0} {$step < 200 && !$found} {incr step} {
            foreach {dx dy} [list 0 $step 0 -$step $step 0 -$step 0 $step $step -$step $step $step -$step -$step -$step] {
                set x [expr {$cx + 5.0 * $dx - $group_w / 2}]
                set y [expr {$cy + 5.0 * $dy - $group_h / 2}]
                if {$x < [um [$core xMin]] || $y < [um [$core yMin]] || $x + $group_w > [um [$core xMax]]
                    || $y + $group_h > [um [$core yMax]]} {
                    continue
                }
                if {![kept_out $keep_out $x $y [expr {$x + $group_w}] [expr {$y + $group_h}]]} {
                    set found 1
                    break
                }
            }
        }
        if {!$found} {
            error "spare group $unit$index: no free place near $cx $cy"
        }
        lappend sites [list $unit$index $x $y [llength $points] $cx $cy]
    }
}

# Tie net
# Every spare input goes to the tie-low net, which the next stage splits and
# shares among tie cells like any other tied pin.
set tie_net ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq [lindex $tie_low 0]} {
        set tie_net [[$inst findITerm [lindex $tie_low 1]] getNet]
        break
    }
}
if {$tie_net eq "" || $tie_net eq "NULL"} {
    set tie [odb::dbInst_create $block [$db findMaster [lindex $tie_low 0]] spare_tie_0]
    set tie_net [odb::dbNet_create $block spare_tie_net]
    [$tie findITerm [lindex $tie_low 1]] connect $tie_net
    $tie setLocation [$core xMin] [$core yMin]
    $tie setPlacementStatus PLACED
}

# Groups
set report [open $reports/4_2_spares.txt w]
puts $report [format "%-16s %8s %8s %9s %9s %6s %5s" Group "X um" "Y um" "Unit X" "Unit Y" Regs Cells]
set created 0
foreach site_entry $sites {
    lassign $site_entry group x y registers cx cy
    set origin_x [expr {[ord::microns_to_dbu $x] / $site_x * $site_x}]
    set origin_y [expr {([ord::microns_to_dbu $y] - [$core yMin]) / $row_y * $row_y + [$core yMin]}]
    set place_x $origin_x
    set row 0
    set index 0
    foreach master_name $cells {
        set master [$db findMaster $master_name]
        if {$place_x + [$master getWidth] > $origin_x + $row_width} {
            incr row
            set place_x $origin_x
        }
        set inst [odb::dbInst_create $block $master spare_${group}_$index]
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm connect $tie_net
            }
        }
        $inst setLocation $place_x [expr {$origin_y + $row * $row_y}]
        $inst setOrient [expr {$row % 2 ? "MX" : "R0"}]
        $inst setPlacementStatus PLACED
        incr place_x [$master getWidth]
        incr index
        incr created
    }
    puts $report [format "%-16s %8.1f %8.1f %9.1f %9.1f %6d %5d" $group $x $y $cx $cy $registers $index]
}
close $report
global_connect
puts "Spare cells: $created in [llength $sites] groups of [llength $cells]"

write_db $out/4_2_spares.odb
