# ==========================================================================
# hold_buffers.tcl
# Hold buffers as a share of cell area
# ==========================================================================

source flow/signoff/verdict.tcl
source flow/kit.tcl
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

# Spares
# Spare cells are named spare_<group>_<index>. A tie cell is a spare when
# every pin that it drives is a spare's.
set spare_pattern {^spare_[a-z]+[0-9]*_[0-9]+$}
set tie_masters   [list [lindex $tie_low 0] [lindex $tie_high 0]]
proc spare {inst} {
    if {[[$inst getMaster] getName] ni $::tie_masters} {
        return [regexp $::spare_pattern [$inst getName]]
    }
    set loads 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set net [$iterm getNet]
        if {[llength [$net getBTerms]]} {
            return 0
        }
        foreach load [$net getITerms] {
            if {[$load getInst] eq $inst} {
                continue
            }
            if {![regexp $::spare_pattern [[$load getInst] getName]]} {
                return 0
            }
            incr loads
        }
    }
    return [expr {$loads > 0}]
}

# Cell area
# Macros, slices, fill and decap are left out, as in the flow's own area
# figures, and the spares too, so that the share is of the function's
# area. Hold repair names each buffer that it inserts hold<N>, the top's ECO
# stage its delay cells eco_hold<N>, and the timing round of the release 1.2
# ECO its delay cells eco_delay<N>.
set area        0.0
set hold_area   0.0
set hold_count  0
set spare_area  0.0
set spare_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} {
        continue
    }
    set cell_area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[spare $inst]} {
        set spare_area [expr {$spare_area + $cell_area}]
        incr spare_count
        continue
    }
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
    [format "%d buffers, %.0f of %.0f um2 of the function (%.2f%%), limit %.0f%%, %d spares of %.0f um2 left out" \
    $hold_count $hold_area $area $share $share_limit $spare_count $spare_area]
finish
