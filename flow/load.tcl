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
# A stage reads the slow corner unless it names its own. Repair stages set
# timing_corners to slow and fast, and the first corner is then the default.
if {![info exists timing_corners]} {
    if {[info exists ::env(CORNER)]} {
        set timing_corners $::env(CORNER)
    } else {
        set timing_corners slow
    }
}
set timing_corner [lindex $timing_corners 0]
set corner_args {}
if {[llength $timing_corners] > 1} {
    define_corners {*}$timing_corners
}
foreach corner $timing_corners {
    if {[llength $timing_corners] > 1} {
        set corner_args [list -corner $corner]
    }
    read_liberty {*}$corner_args [cell_liberty $corner]
    foreach macro $macro_masters {
        read_liberty {*}$corner_args [macro_view $macro lib $corner]
    }
    foreach block $block_masters folder $block_dirs {
        read_liberty {*}$corner_args $folder/${block}_$corner.lib
    }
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
