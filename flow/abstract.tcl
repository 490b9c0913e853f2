# ==========================================================================
# abstract.tcl
# Abstract LEF and timing view of the slice
# ==========================================================================

# The timing view leaves out the port drivers, which it would otherwise fold
# into every arc from the clock port.
set ::timing_view 1
set ::clock_tree_built 1
set design_input $::env(BUILD_DIR)/$::env(ABSTRACT_STAGE).odb
source flow/load.tcl
set folder $out/abstract

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_timing_model -library_name ${top_module}_$timing_corner -cell_name $top_module \
    $folder/${top_module}_$timing_corner.lib

if {$timing_corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $folder/$top_module.lef
}
