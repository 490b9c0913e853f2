# ==========================================================================
# pdn.tcl
# Slice power grid
# ==========================================================================

set design_input $::env(BUILD_DIR)/2_floorplan.odb
source flow/load.tcl

# Supply nets
# The banks' array and periphery supplies both go to VDD.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Cell rails and straps
define_pdn_grid -name core -voltage_domains CORE -pins $strap_layer
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $strap_layer -width $strap_width -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core -layers [list Metal1 $strap_layer]

# Bank stripes
define_pdn_grid -name banks -macro -cells $bank_master -voltage_domains CORE
add_pdn_stripe -grid banks -layer Metal5 -width $bank_stripe_width -pitch $bank_stripe_pitch -offset $bank_stripe_offset
add_pdn_connect -grid banks -layers {Metal4 Metal5}
add_pdn_connect -grid banks -layers [list Metal5 $strap_layer]

pdngen

# Grid check
foreach net {VDD VSS} {
    check_power_grid -net $net
}

write_db $out/3_pdn.odb
