# ==========================================================================
# global_place.tcl
# Timing-driven global placement
# ==========================================================================

set design_input $::env(BUILD_DIR)/3_pdn.odb
source flow/load.tcl
source flow/pin_registers.tcl

# Registers at the SRAM pins, fixed while the rest is placed
set pinned [place_pin_registers $macro_masters]
global_placement -timing_driven -density $place_density
foreach inst $pinned {
    $inst setPlacementStatus PLACED
}

# Supplies of the buffers that timing-driven placement keeps
global_connect

write_db $out/4_global_place.odb
