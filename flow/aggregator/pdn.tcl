# ==========================================================================
# pdn.tcl
# Top power grid
# ==========================================================================

set design_input $::env(BUILD_DIR)/2_floorplan.odb
source flow/load.tcl

# Supply nets
# The SRAMs' array and periphery supplies both go to VDD.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Cell rails and straps
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid core -layer TopMetal2 -width $top_strap_width -pitch $top_strap_pitch -offset $top_strap_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Slices
# The slices bring their own grid up to their TopMetal1 pins.
define_pdn_grid -name slices -macro -cells $slice_master -voltage_domains CORE
add_pdn_connect -grid slices -layers {TopMetal1 TopMetal2}

# Profile SRAM stripes
define_pdn_grid -name profiles -macro -cells $profile_master -voltage_domains CORE
add_pdn_stripe -grid profiles -layer Metal5 -width $profile_stripe_width -pitch $profile_stripe_pitch -offset $profile_stripe_offset
add_pdn_connect -grid profiles -layers {Metal4 Metal5}
add_pdn_connect -grid profiles -layers {Metal5 TopMetal1}

pdngen

# Grid check
foreach net {VDD VSS} {
    check_power_grid -net $net
}

# Routing blockages
# Metal4 over a profile SRAM holds its supply pins and obstructions with
# gaps of a few microns, Metal5 the SRAM stripes and TopMetal1 the straps.
# Global routing counts the gaps as free tracks, and wires that crossed the
# SRAMs ended in shorts at detailed route. Signals go round the SRAMs on the
# strips and through the hub. The blockages follow the grid, whose vias land
# on the SRAMs' pins. With TopMetal1 left open over the SRAMs (commit
# 049f311), detailed route stalled at 351 violations, 302 of them on
# TopMetal1, so it stays blocked; long clock nets are split instead (see
# flow/clock.tcl).
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $profile_master} {
        continue
    }
    set box [$inst getBBox]
    foreach layer {Metal4 Metal5 TopMetal1} {
        odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
}

write_db $out/3_pdn.odb
