# ==========================================================================
# slice_channels.tcl
# Width of the plain channels between slices
# ==========================================================================

source flow/signoff/verdict.tcl
set level    $::env(LEVEL)
set database $::env(DATABASE)
source flow/$level/settings.tcl

# Specification limit
set width_limit 50.0

if {![file exists $database]} {
    check "slice channels" 0 "$database is missing"
    finish
}
read_db $database
set block [ord::get_db_block]

proc um {dbu} {
    return [ord::dbu_to_microns $dbu]
}

# Slices and macros
set slices {}
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $block_masters} {
        lappend slices $inst
    } elseif {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}

# Channels
# Two slices that face each other across a gap form a channel. The channel
# is plain when no macro stands in it, so the spine with the hub and the
# profile SRAMs is not one.
set channels 0
foreach first $slices {
    foreach second $slices {
        if {[$first getName] >= [$second getName]} {
            continue
        }
        set one   [$first getBBox]
        set other [$second getBBox]
        set run_x [expr {min([$one xMax], [$other xMax]) - max([$one xMin], [$other xMin])}]
        set run_y [expr {min([$one yMax], [$other yMax]) - max([$one yMin], [$other yMin])}]
        if {$run_y > 0} {
            set low  [expr {min([$one xMax], [$other xMax])}]
            set high [expr {max([$one xMin], [$other xMin])}]
            set box  [list $low [expr {max([$one yMin], [$other yMin])}] $high [expr {min([$one yMax], [$other yMax])}]]
        } elseif {$run_x > 0} {
            set low  [expr {min([$one yMax], [$other yMax])}]
            set high [expr {max([$one yMin], [$other yMin])}]
            set box  [list [expr {max([$one xMin], [$other xMin])}] $low [expr {min([$one xMax], [$other xMax])}] $high]
        } else {
            continue
        }
        lassign $box x_low y_low x_high y_high
        set inside {}
        foreach macro $macros {
            set macro_box [$macro getBBox]
            if {[$macro_box xMax] > $x_low && [$macro_box xMin] < $x_high && [$macro_box yMax] > $y_low && [$macro_box yMin] < $y_high} {
                lappend inside [$macro getName]
            }
        }
        set name "[$first getName] [$second getName]"
        set width [um [expr {$high - $low}]]
        if {[llength $inside]} {
            puts [format "NOTE channel %s: %.2f um, holds %s, not a plain channel" $name $width [join $inside {, }]]
            continue
        }
        incr channels
        check "channel $name" [expr {$width >= 0.0 && $width <= $width_limit}] \
            [format "%.2f um wide, %.2f um long, limit %.0f um" $width [um [expr {max($run_x, $run_y)}]] $width_limit]
    }
}
check "slice channels" [expr {[llength $slices] > 1 && $channels > 0}] \
    "[llength $slices] slices, $channels plain channels"
finish
