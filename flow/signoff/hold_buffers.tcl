# ==========================================================================
# hold_buffers.tcl
# Hold buffers as a share of cell area
# ==========================================================================

source flow/signoff/verdict.tcl
set level    $::env(LEVEL)
set database $::env(DATABASE)

# Specification limit
set share_limit 10.0

if {![file exists $database]} {
    check "hold buffers $level" 0 "$database is missing"
    finish
}
read_db $database
set block [ord::get_db_block]

# Cell area
# Macros, slices, fill and decap are left out, as in the flow's own area
# figures. Hold repair names each buffer that it inserts hold<N>, the
# top's ECO stage its delay cells eco_hold<N>, and the timing round of the
# release 1.2 ECO its delay cells eco_delay<N>.
set area      0.0
set hold_area 0.0
set hold_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} {
        continue
    }
    set cell_area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    set area [expr {$area + $cell_area}]
    if {[regexp {^((eco_)?hold|eco_delay)\d+$} [$inst getName]]} {
        set hold_area [expr {$hold_area + $cell_area}]
        incr hold_count
    }
}

# Repair logs
# The logs beside the database give the number that repair inserted, which
# shows when the naming has changed.
set inserted 0
foreach log [glob -nocomplain [file dirname $database]/*.log] {
    set channel [open $log]
    foreach {line count} [regexp -all -inline {Inserted (\d+) hold buffers} [read $channel]] {
        incr inserted $count
    }
    close $channel
}
check "hold buffer names $level" [expr {$hold_count > 0 || $inserted == 0}] \
    "$hold_count found by name, $inserted inserted by the logs"

set share [expr {$area > 0.0 ? 100.0 * $hold_area / $area : 100.0}]
check "hold buffers $level" [expr {$area > 0.0 && $share < $share_limit}] \
    [format "%d buffers, %.0f of %.0f um2 (%.2f%%), limit %.0f%%" $hold_count $hold_area $area $share $share_limit]
finish
