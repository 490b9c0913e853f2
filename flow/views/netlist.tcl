# ==========================================================================
# netlist.tcl
# Final and power-aware netlists of one level
# ==========================================================================

set level $::env(LEVEL)
set views $::env(VIEWS)
source flow/kit.tcl
source flow/$level/settings.tcl
read_db $::env(BUILD_DIR)/6_final.odb
set block [ord::get_db_block]

# Physical cells
# Fill cells hold no device and have no model, so they are left out. Decap
# cells stay for LVS.
set physical {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set signals 0
    foreach pin [$master getMTerms] {
        incr signals [expr {[$pin getSigType] ni {POWER GROUND}}]
    }
    if {!$signals && [string match *fill* [$master getName]]} {
        lappend physical [$master getName]
    }
}
set physical [lsort -unique $physical]

# Netlists
# A level above a hardened block carries the block's module ahead of its
# own, so that either file links alone.
foreach {suffix options} {{} {} _pg {-include_pwr_gnd}} {
    set file $views/$level$suffix.v
    write_verilog {*}$options -remove_cells $physical $file.own
    set channel [open $file w]
    foreach master $block_masters {
        set part [open [file dirname $views]/$master/$master$suffix.v]
        puts -nonewline $channel [read $part]
        close $part
    }
    set part [open $file.own]
    puts -nonewline $channel [read $part]
    close $part
    close $channel
    file delete $file.own
}
