# ==========================================================================
# abstract.tcl
# Abstract LEF and timing model of the slice
# ==========================================================================

# The model is written without port drivers, which it would otherwise fold
# into every arc from the clock port. It is fitted to flat timing later.
set ::timing_view 1
set ::clock_tree_built 1
set design_input $::env(BUILD_DIR)/$::env(ABSTRACT_STAGE).odb
source flow/load.tcl
set folder $out/abstract
set raw $folder/raw

# Model and parasitics
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_timing_model -library_name ${top_module}_$timing_corner -cell_name $top_module $raw/$timing_corner.lib
if {$::env(ABSTRACT_STAGE) eq "6_final"} {
    write_spef $raw/$timing_corner.spef
}

# Abstract and netlist
# The abstract gets the antenna figures of its pins. Fill cells hold no device and have no timing view, so the netlist for flat
# timing leaves them out.
if {$timing_corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $folder/$top_module.lef
    set ::env(ANTENNA_DATABASE) $design_input
    set ::env(ANTENNA_LEF)      $folder/$top_module.lef
    exec openroad -python -exit -no_splash flow/lef_antenna.py >@stdout 2>@stderr
    set fills {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[string match *fill* [$master getName]] && [$master getName] ni $fills} {
            lappend fills [$master getName]
        }
    }
    write_verilog -remove_cells $fills $raw/$top_module.v
}
