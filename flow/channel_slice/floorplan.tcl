# ==========================================================================
# floorplan.tcl
# Slice outline, delay banks, pins and scan flops
# ==========================================================================

set design_input $::env(BUILD_DIR)/1_synth.v
source flow/load.tcl

# Synthesis buffers
remove_buffers

# Scan flops
# Flops become scan flops before the power grid exists, since scan_replace
# crashes on IHP once the grid is built. Chains are stitched later.
set_dft_config -clock_mixing no_mix
scan_replace

# Core size
# Cells after scan replacement plus the four banks, over the starting
# utilization, give the core area. The width is set by the bank row, so the
# height is that area over the width, rounded up to whole rows.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_width  [expr {$die_width - 2 * $core_margin_x}]
set core_height [expr {ceil(($cell_area + $macro_area) / $utilization / $core_width / $row_height) * $row_height}]
set die_height  [expr {$core_height + 2 * $core_margin_y}]
puts [format "Core area: cells %.0f um2, banks %.0f um2, core %.2f x %.2f um" $cell_area $macro_area $core_width $core_height]

initialize_floorplan -site $site \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin_x $core_margin_y [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]

# Routing tracks
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2
set_routing_layers -signal [join $signal_layers -]

# Delay banks
# The banks stand in one row along the north edge in R0, so that their pins,
# all on the bottom edge, face the logic. Banks 0 and 1 lie west of the
# centre and 2 and 3 east of it.
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $bank_master} {
        lappend banks [$inst getName]
    }
}
set banks [lsort -dictionary $banks]
set bank_width  [ord::dbu_to_microns [[[$block findInst [lindex $banks 0]] getMaster] getWidth]]
set bank_height [ord::dbu_to_microns [[[$block findInst [lindex $banks 0]] getMaster] getHeight]]
set row_width   [expr {[llength $banks] * $bank_width + ([llength $banks] - 1) * $bank_gap}]
set bank_x      [expr {round(($die_width - $row_width) / 2 / 0.48) * 0.48}]
set bank_y      [expr {$die_height - $core_margin_y - $bank_height}]
foreach name $banks {
    place_macro -macro_name $name -location [list $bank_x $bank_y] -orientation R0 -exact
    [$block findInst $name] setPlacementStatus FIRM
    set bank_x [expr {$bank_x + $bank_width + $bank_gap}]
}

# Keep-outs
cut_rows -halo_width_x $bank_halo -halo_width_y $bank_halo

# Pins
# clk sits at the centre of the south edge and the other ports are packed
# outwards from it, never more than the pin reach away.
set centre [expr {$die_width / 2}]
place_pin -pin_name clk -layer $pin_layer -location [list $centre 0] -force_to_die_boundary -placed_status
foreach {side names} [list -1 $west_pins 1 $east_pins] {
    set offset $pin_pitch
    foreach pattern $names {
        set ports {}
        foreach port [get_ports $pattern] {
            lappend ports [get_full_name $port]
        }
        foreach port [lsort -dictionary $ports] {
            if {$offset > $pin_reach} {
                error "pin $port lies beyond $pin_reach um of the centre"
            }
            place_pin -pin_name $port -layer $pin_layer -location [list [expr {$centre + $side * $offset}] 0] \
                -force_to_die_boundary -placed_status
            set offset [expr {$offset + $pin_pitch}]
        }
    }
}
foreach term [$block getBTerms] {
    if {[$term getSigType] ni {POWER GROUND} && [$term getFirstPinPlacementStatus] eq "NONE"} {
        error "port [$term getName] has no place"
    }
}

write_db $out/2_floorplan.odb
