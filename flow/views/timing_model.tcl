# ==========================================================================
# timing_model.tcl
# Liberty model of one level, corner and mode
# ==========================================================================

set level  $::env(LEVEL)
set corner $::env(CORNER)
set mode   $::env(SIGNOFF_MODE)
set views  $::env(VIEWS)
source flow/kit.tcl
source flow/$level/settings.tcl
set_thread_count $::env(THREADS)

# Timing views
# A hardened block is read as its own model of the same corner and mode.
read_liberty [cell_liberty $corner]
foreach macro $macro_masters {
    read_liberty [macro_view $macro lib $corner]
}
foreach block $block_masters {
    read_liberty [file dirname $views]/$block/${block}_${corner}_$mode.lib
}

# Design and sign-off parasitics
read_db $::env(BUILD_DIR)/6_final.odb
read_spef $::env(SIGNOFF_DIR_$level)/parasitics/$cell_corner($corner).spef

# Constraints
# The model SDC is the level's own without port drivers, since the model
# would count the clock port's driver into every arc.
set ::SIGNOFF_MODE $mode
set ::timing_view 1
set ::clock_tree_built 1
read_sdc $::env(MODEL_SDC)

# Model
# It carries no on-chip variation and is fitted to flat timing later.
write_timing_model -library_name ${level}_${corner}_$mode -cell_name $level $::env(MODEL)

# Clock insertion
# The mean arrival at the registers, next to the model's clock-tree paths.
set channel [open $::env(CLOCK_REPORT) w]
foreach clock {clk ring_clk} {
    lassign [::clock_arrival::measure $clock] name pins means
    set latencies {}
    dict for {pin corners} $pins {
        lappend latencies [lindex [dict values $corners] 0]
    }
    puts $channel [format "%-6s %-6s %-9s %6d %8.3f %8.3f %8.3f" $corner $mode $clock [dict size $pins] \
        [expr {[tcl::mathfunc::min {*}$latencies] * 1e9}] \
        [expr {[lindex [dict values $means] 0] * 1e9}] \
        [expr {[tcl::mathfunc::max {*}$latencies] * 1e9}]]
}
close $channel
