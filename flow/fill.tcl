# ==========================================================================
# fill.tcl
# Filler cells in every free site
# ==========================================================================

set ::clock_tree_built 1
# The routed database: the detailed route, or at the top its setup ECO
set design_input $::env(STAGE_INPUT)
source flow/load.tcl

# Fill
# Plain fill only: decap cells here break the kit's Metal1 spacing.
filler_placement $fill_cells
check_placement -verbose
global_connect
foreach net {VDD VSS} {
    check_power_grid -net $net
}

write_db $out/6_4_fill.odb
