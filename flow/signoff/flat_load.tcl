# ==========================================================================
# flat_load.tcl
# Flat netlists, parasitics and constraints of one level
# ==========================================================================

# Session
set level  $::env(LEVEL)
set mode   $::env(SIGNOFF_MODE)
set corner $::env(CORNER)
source flow/kit.tcl
source flow/$level/settings.tcl

# Each level's sign-off output, from SIGNOFF_DIR_<level>
proc signoff_file {level path} {
    set name SIGNOFF_DIR_$level
    if {![info exists ::env($name)]} {
        error "$name is not set"
    }
    set file $::env($name)/$path
    if {![file exists $file]} {
        error "$file is missing"
    }
    return $file
}

# The divider is read from each file, since signoff writes '|' where the
# names of a flat layout hold slashes.
proc read_parasitics {file args} {
    set channel [open $file]
    set divider ""
    while {[gets $channel line] >= 0 && ![regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {}
    close $channel
    if {$divider eq ""} {
        error "$file has no *DIVIDER line"
    }
    sta::set_path_divider $divider
    read_spef {*}$args $file
    sta::set_path_divider /
}

# Timing views
read_liberty [cell_liberty $corner]
foreach macro [concat $macro_masters $block_macros] {
    read_liberty [macro_view $macro lib $corner]
}

# Netlists
foreach block $block_masters {
    read_verilog [signoff_file $block layout/final.v]
}
read_verilog [signoff_file $level layout/final.v]
link_design $top_module

# Block instances
set block_instances {}
foreach inst [get_cells *] {
    if {[get_property $inst ref_name] in $block_masters} {
        if {[$inst is_leaf]} {
            error "[get_full_name $inst] was linked to a Liberty cell, not to its netlist"
        }
        lappend block_instances $inst
    }
}
if {[llength $block_masters] && ![llength $block_instances]} {
    error "no instance of $block_masters in $top_module"
}

# Parasitics
set spef_name $cell_corner($corner).spef
read_parasitics [signoff_file $level parasitics/$spef_name]
foreach inst $block_instances {
    read_parasitics [signoff_file [get_property $inst ref_name] parasitics/$spef_name] -path [get_full_name $inst]
}

# Unannotated drivers
# A driver whose output is left open (a dummy load of the tree, or an input
# port that drives nothing) has no wire to annotate. Every other driver, and
# each one that is partly annotated, counts.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated {}
set section ""
foreach line [split $annotation \n] {
    if {[regexp {^Found \d+ (partially )?unannotated drivers\.$} $line -> section]} {
        continue
    }
    if {[regexp {^ (\S+)$} $line -> name]} {
        set pin [sta::find_pin $name]
        if {$pin eq "NULL"} {
            error "unread annotation line: $line"
        }
        if {$section ne "" || [$pin net] ne "NULL"} {
            lappend unannotated $name
        } elseif {[$pin is_top_level_port]} {
            # An input port that drives no pin has no wire to annotate
            # either.
            set port_net [get_nets -quiet $name]
            if {![llength $port_net] || [llength [get_pins -quiet -of_objects $port_net]]} {
                lappend unannotated $name
            }
        }
    } elseif {![regexp {^(  \S+|)$} $line]} {
        error "unread annotation line: $line"
    }
}

proc unannotated_text {drivers} {
    if {![llength $drivers]} {
        return "every driver annotated"
    }
    return "[llength $drivers] unannotated drivers, first [join [lrange $drivers 0 4] {, }]"
}

# Constraints
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
read_sdc constraints/$level.sdc
