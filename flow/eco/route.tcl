# ==========================================================================
# route.tcl
# Patch nets routed and spliced into the top
# ==========================================================================

set ::clock_tree_built 1
set design_input $::env(STAGE_INPUT)
source flow/load.tcl
source flow/eco/settings.tcl
source flow/eco/wires.tcl
set reports $out/reports

# Scratch session
exec openroad -exit -no_splash -threads $::env(ROUTE_THREADS) flow/eco/route_scratch.tcl \
    > $out/eco_2_route_scratch.log 2>@1

# Splice
# Each patch net takes the wire that the scratch session routed, and every
# other net keeps its start wire.
exec python3 flow/eco/splice.py --def $out/eco_2_scratch.def --nets $out/eco_patch_nets.txt --mode wires \
    --output $out/eco_2_wires.tcl
source $out/eco_2_wires.tcl
source $out/eco_2_shapes.tcl
foreach {name rule ops} $eco_wires {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        error "ECO route: patch net $name still has its start wire"
    }
    wire_replay $block $net $rule $ops
}
foreach {name shapes} $eco_shapes {
    if {[wire_shapes [[$block findNet $name] getWire]] ne $shapes} {
        error "ECO route: patch net $name differs from its scratch route after the splice"
    }
}
puts "ECO route: [expr {[llength $eco_wires] / 3}] patch nets spliced"

check_antennas -report_file $reports/eco_2_antennas.txt
write_db $out/eco_2_route.odb
