# ==========================================================================
# floorplan.tcl
# Top outline, slices, profile SRAMs, pins and scan flops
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

# Outline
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

# Slices
# Every slice turns its port edge, the south edge of its own frame, to the
# spine: the north slices as drawn, the south ones flipped about the x axis,
# and the east ones mirrored so that each pin keeps its distance to the hub.
set slice [[ord::get_db] findMaster $slice_master]
set slice_width  [ord::dbu_to_microns [$slice getWidth]]
set slice_height [ord::dbu_to_microns [$slice getHeight]]
set centre_x     [expr {$die_width / 2}]
set west_x       [expr {$centre_x - $slice_channel / 2 - $slice_width}]
set east_x       [expr {$centre_x + $slice_channel / 2}]
set south_y      $slice_margin_y
set north_y      [expr {$die_height - $slice_margin_y - $slice_height}]
foreach {name place orientation} $slice_places {
    set x [expr {[string match *west $place] ? $west_x : $east_x}]
    set y [expr {[string match north* $place] ? $north_y : $south_y}]
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    [$block findInst $name] setPlacementStatus FIRM
}

# Profile SRAMs
# Profile SRAM 0 lies west of the hub and 1 east of it. The strips above and
# below each carry the slice buses to and from the hub.
set spine_bottom [expr {$south_y + $slice_height}]
set spine_top    $north_y
set profiles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $profile_master} {
        lappend profiles [$inst getName]
    }
}
set profiles [lsort -dictionary $profiles]
set profile [[ord::get_db] findMaster $profile_master]
set profile_width  [ord::dbu_to_microns [$profile getWidth]]
set profile_height [ord::dbu_to_microns [$profile getHeight]]
set profile_y [expr {round(($spine_bottom + $spine_top - $profile_height) / 2 / 0.42) * 0.42}]
set strip [expr {min($profile_y - $spine_bottom, $spine_top - $profile_y - $profile_height)}]
if {$strip < $strip_minimum} {
    error [format "strips of %.1f um beside the profile SRAMs, under %.1f um" $strip $strip_minimum]
}
set west_profile_x [expr {round(($centre_x - $hub_width / 2 - $profile_width) / 0.48) * 0.48}]
set east_profile_x [expr {round(($centre_x + $hub_width / 2) / 0.48) * 0.48}]
foreach name $profiles x [list $west_profile_x $east_profile_x] {
    place_macro -macro_name $name -location [list $x $profile_y] -orientation R0 -exact
    [$block findInst $name] setPlacementStatus FIRM
}

# Keep-outs
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Pins
# Stream inputs enter from the west and port outputs leave to the east, both
# centred on the hub's height. Ring, reset and scan pins sit at the mouth of
# the centre channel on the south edge, and clk at the southwest corner.
proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        set found {}
        foreach port [get_ports $pattern] {
            lappend found [get_full_name $port]
        }
        lappend names {*}[lsort -dictionary $found]
    }
    return $names
}

proc place_row {names layer pitch edge middle} {
    set first [expr {$middle - ([llength $names] - 1) * $pitch / 2}]
    foreach name $names {
        set along [expr {$first + [lsearch -exact $names $name] * $pitch}]
        switch $edge {
            west  { set location [list 0 $along] }
            east  { set location [list $::die_width $along] }
            south { set location [list $along 0] }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary -placed_status
    }
}

set hub_y [expr {($spine_bottom + $spine_top) / 2}]
place_row [port_names $west_pins] $side_pin_layer $side_pin_pitch west $hub_y
place_row [port_names $east_pins] $side_pin_layer $side_pin_pitch east $hub_y
place_row [port_names $south_pins] $south_pin_layer $south_pin_pitch south $centre_x
place_pin -pin_name clk -layer $south_pin_layer -location [list $clock_pin_x 0] -force_to_die_boundary -placed_status
foreach term [$block getBTerms] {
    if {[$term getSigType] ni {POWER GROUND} && [$term getFirstPinPlacementStatus] eq "NONE"} {
        error "port [$term getName] has no place"
    }
}

write_db $out/2_floorplan.odb
