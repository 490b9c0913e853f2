# ==========================================================================
# constraints.tcl
# Integration constraints of one level and mode
# ==========================================================================

set level $::env(LEVEL)
set mode  $::env(SIGNOFF_MODE)
set views $::env(VIEWS)
source flow/kit.tcl
source flow/$level/settings.tcl
set_thread_count $::env(THREADS)

# Slow corner views and parasitics
# The port delays refer to the register nearest the mean clock arrival,
# which is chosen on the propagated tree as in sign-off.
read_liberty [cell_liberty slow]
foreach macro $macro_masters {
    read_liberty [macro_view $macro lib slow]
}
foreach block $block_masters {
    read_liberty [file dirname $views]/$block/${block}_slow_$mode.lib
}
read_db $::env(BUILD_DIR)/6_final.odb
read_spef $::env(SIGNOFF_DIR_$level)/parasitics/$cell_corner(slow).spef

# Constraints
# Every Tcl expression and the clock-arrival helper are resolved, so the
# written SDC reads without either.
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
read_sdc constraints/$level.sdc
set file $views/${level}_$mode.sdc
write_sdc -no_timestamp -digits 4 $file

# Header
# The reference pins exist in the hand-off netlist. With the Liberty model
# alone, the mean clock insertion in the clock report stands for them.
set channel [open $file]
set text [read $channel]
close $channel
set channel [open $file w]
puts $channel "# $level constraints in mode $mode, written by flow/views/constraints.tcl"
puts -nonewline $channel $text
close $channel
