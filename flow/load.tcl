# ==========================================================================
# load.tcl
# Views, design and constraints of one level
# ==========================================================================

set level $::env(LEVEL)
set out   $::env(BUILD_DIR)
source flow/kit.tcl
source flow/$level/settings.tcl
set_thread_count $::env(THREADS)

# Hardened blocks come from the build of their own level
set block_dirs {}
foreach block $block_masters {
    lappend block_dirs [file dirname $out]/$block/abstract
}

# Timing views
# A stage reads the slow corner unless it names its own.
if {[info exists ::env(CORNER)]} {
    set timing_corner $::env(CORNER)
} else {
    set timing_corner slow
}
read_liberty [cell_liberty $timing_corner]
foreach macro $macro_masters {
    read_liberty [macro_view $macro lib $timing_corner]
}
foreach block $block_masters folder $block_dirs {
    read_liberty $folder/${block}_$timing_corner.lib
}

# Design
# The stage names its input, the netlist or the previous database, which
# carries the physical views from then on.
if {[file extension $design_input] eq ".v"} {
    read_lef $tech_lef
    read_lef $cell_lef
    foreach macro $macro_masters {
        read_lef [macro_view $macro lef]
    }
    foreach block $block_masters folder $block_dirs {
        read_lef $folder/$block.lef
    }
    read_verilog $design_input
    link_design $top_module
} else {
    read_db $design_input
}
set block [ord::get_db_block]

# Constraints and wire parasitics
set ::SIGNOFF_MODE $sdc_mode
read_sdc constraints/$level.sdc
source $platform_dir/setRC.tcl
