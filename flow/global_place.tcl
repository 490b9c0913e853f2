# ==========================================================================
# global_place.tcl
# Timing-driven global placement
# ==========================================================================

set design_input $::env(BUILD_DIR)/3_pdn.odb
source flow/load.tcl

global_placement -timing_driven -density $place_density

# Supplies of the buffers that timing-driven placement keeps
global_connect

write_db $out/4_global_place.odb
