# ==========================================================================
# cells.tcl
# Cell and SRAM models from Liberty
# ==========================================================================

yosys -import

source flow/kit.tcl

# Cells
# The clock gates have no Liberty function and are modelled by hand.
read_liberty -ignore_miss_func [cell_liberty slow]

# SRAMs as empty modules
# Their outputs read as zero, since no chain passes through them.
set srams {}
foreach level {channel_slice aggregator} {
    source flow/$level/settings.tcl
    foreach macro $macro_masters {
        if {$macro ni $srams} {
            lappend srams $macro
            read_liberty -lib [macro_view $macro lib slow]
        }
    }
}

foreach macro $srams {
    setattr -mod -unset blackbox =$macro
}

opt_clean -purge
write_verilog -noattr $::env(MODELS)
