# ==========================================================================
# route_scratch.tcl
# Patch nets routed among held wires
# ==========================================================================

# The session reads the patched top from its DEF, since the router stalls
# on a database whose held nets keep regular wires. Every net but the patch
# nets becomes special wiring of its own shapes, so the router neither moves
# nor reroutes it, and the patch nets' new wires are written out for the
# ECO's database.
set level $::env(LEVEL)
set out   $::env(BUILD_DIR)
source flow/kit.tcl
source flow/$level/settings.tcl
source flow/eco/settings.tcl
source flow/eco/wires.tcl
set_thread_count $::env(ROUTE_THREADS)
set reports $out/reports

read_lef $tech_lef
read_lef $cell_lef
foreach macro $macro_masters {
    read_lef [macro_view $macro lef]
}
foreach block_master $block_masters {
    read_lef [file dirname $out]/$block_master/abstract/$block_master.lef
}
read_def $out/eco_1_patch.def
set block [ord::get_db_block]

# Held nets
set patch_file [open $out/eco_patch_nets.txt]
set patch_nets [split [string trim [read $patch_file]] \n]
close $patch_file
set patch [dict create]
foreach name $patch_nets {
    dict set patch $name 1
}
set held 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $patch [$net getName]]} {
        continue
    }
    wire_hold $block $net
    incr held
}
exec python3 flow/eco/splice.py --def $out/eco_1_patch.def --nets $out/eco_patch_nets.txt --mode rects \
    --output $out/eco_2_held_rects.tcl
source $out/eco_2_held_rects.tcl
foreach {name layer x1 y1 x2 y2} $eco_held_rects {
    hold_rect $block [$block findNet $name] $layer $x1 $y1 $x2 $y2
}
puts "ECO route: $held nets held with [expr {[llength $eco_held_rects] / 6}] patches,\
    [llength $patch_nets] patch nets to route"

# Route
set_routing_layers -signal [join $eco_signal_layers -]
foreach {layer adjustment} $eco_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -verbose -congestion_report_file $reports/eco_2_congestion.rpt
set route_args [list -output_drc $reports/eco_2_route_drc.rpt -droute_end_iter $eco_route_iterations -verbose 1]
detailed_route {*}$route_args

# Antennas
# A long patch net that reaches its gate on a higher layer than its driver
# breaks the ratio. Jumpers mend it with wiring alone, since no diode may
# be added, and each round routes the mended nets again.
for {set round 0} {$round < $eco_antenna_rounds} {incr round} {
    if {![check_antennas -report_file $reports/eco_2_antennas_scratch.txt]} {
        break
    }
    repair_antennas -jumper_only -iterations $eco_antenna_iterations -ratio_margin $eco_antenna_margin
    detailed_route {*}$route_args
}

# Violations left
set drc_file [open $reports/eco_2_route_drc.rpt]
set violations [regexp -all {violation type:} [read $drc_file]]
close $drc_file
if {$violations} {
    error "ECO route: $violations violations left, see $reports/eco_2_route_drc.rpt"
}
if {[check_antennas -report_file $reports/eco_2_antennas_scratch.txt]} {
    error "ECO route: antenna violations left, see $reports/eco_2_antennas_scratch.txt"
}

# Wires of the patch nets
# The DEF carries them to the ECO's database, and their shapes are kept
# for the check after the splice.
set dump [open $out/eco_2_shapes.tcl w]
puts $dump "set eco_shapes {"
foreach name $patch_nets {
    set net [$block findNet $name]
    if {[$net getWire] eq "NULL"} {
        error "ECO route: patch net $name has no wire"
    }
    puts $dump "    [list $name [wire_shapes [$net getWire]]]"
}
puts $dump "}"
close $dump
write_def $out/eco_2_scratch.def
