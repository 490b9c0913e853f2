# ==========================================================================
# clock_tree.tcl
# Clock trunk, H-tree to the slices and the top's own tree
# ==========================================================================

set timing_corners {slow fast}
set design_input $::env(BUILD_DIR)/5_detail_place.odb
source flow/load.tcl
source flow/report.tcl
source flow/clock.tcl
set reports $out/reports
set_dont_use $dont_use_cells

proc um {dbu} {
    return [ord::dbu_to_microns $dbu]
}

proc pin_centre {iterm} {
    set box [$iterm getBBox]
    return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Buffer ahead of some loads of a net, or of all of them, and its output net
# The tool may append a number to the buffer's name, so the buffer is taken
# from its result. It is marked as part of the netlist, since the tree
# builder skips a net that a buffer of its own kind drives.
proc add_buffer {net cell name location {loads {}}} {
    set pins {}
    foreach load $loads {
        lappend pins [get_pins $load]
    }
    set load_args {}
    if {[llength $pins]} {
        set load_args [list -load_pins $pins]
    }
    set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell $cell -net $net {*}$load_args -location $location \
        -buffer_name $name -net_name ${name}_net]]
    $buffer setSourceType NETLIST
    set output [[$buffer findITerm X] getNet]
    $output setSigType CLOCK
    return [$output getName]
}

# Geometry
# The root stands at the hub, at the mid-height of the four slice clock pins.
set die      [$block getDieArea]
set centre_x [um [expr {([$die xMin] + [$die xMax]) / 2}]]
set slice_pins {}
foreach {name place orientation} $slice_places {
    dict set slice_pins $name [pin_centre [[$block findInst $name] findITerm clk]]
}
set hub_y 0.0
dict for {name pin} $slice_pins {
    set hub_y [expr {$hub_y + [lindex $pin 1] / 4.0}]
}
set spine_bottom [um [[[$block findInst u_slice2] getBBox] yMax]]
set profiles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $profile_master} {
        lappend profiles $inst
    }
}
set profile_bottom [um [[[lindex $profiles 0] getBBox] yMin]]
set profile_west   [um [tcl::mathfunc::min {*}[lmap inst $profiles {[$inst getBBox] xMin}]]]
set core [$block getCoreArea]
set west_slice [um [[[$block findInst u_slice0] getBBox] xMin]]

# Trunk
# The trunk runs up the column west of the slices, east along the strip
# below the west profile SRAM and up into the hub. Its buffers stand at
# equal steps of at most trunk_pitch, the first at the port and the last,
# the root, at the hub.
set clock_port [$block findBTerm clk]
set port_box   [[lindex [$clock_port getBPins] 0] getBBox]
set column_x   [expr {([um [$core xMin]] + $west_slice - $macro_halo) / 2}]
set strip_y    [expr {($spine_bottom + $profile_bottom) / 2}]
set path [list [list [um [$port_box xMin]] [um [$core yMin]]] [list $column_x [um [$core yMin]]] \
    [list $column_x $strip_y] [list $centre_x $strip_y] [list $centre_x $hub_y]]
set length 0.0
set legs {}
foreach from [lrange $path 0 end-1] to [lrange $path 1 end] {
    set leg [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
    lappend legs [list $from $to $length $leg]
    set length [expr {$length + $leg}]
}
set count [expr {int(ceil($length / $trunk_pitch)) + 1}]
set net [[$clock_port getNet] getName]
for {set index 1} {$index <= $count} {incr index} {
    set along [expr {$length * ($index - 1) / ($count - 1)}]
    foreach leg $legs {
        lassign $leg from to start leg_length
        if {$along <= $start + $leg_length + 1e-6} {
            set share [expr {$leg_length > 0 ? ($along - $start) / $leg_length : 0.0}]
            set x [expr {[lindex $from 0] + $share * ([lindex $to 0] - [lindex $from 0])}]
            set y [expr {[lindex $from 1] + $share * ([lindex $to 1] - [lindex $from 1])}]
            break
        }
    }
    set net [add_buffer $net $trunk_buffer clktrunk_$index [list $x $y]]
}
set root_net $net
puts [format "Trunk: %.0f um, %d buffers" $length $count]

# H-tree
# The root drives a branch buffer each side, just west and east of the
# profile SRAMs, and each branch a leaf buffer in front of the north and the
# south slice pin. All four paths are mirror images.
set branch_x [expr {$profile_west - $macro_halo - 5.0}]
set branch_buffers {}
set leaf_offset [expr {$hub_y - $spine_bottom - $macro_halo - 5.0}]
foreach {side x north south} [list west $branch_x u_slice0 u_slice2 \
        east [expr {2 * $centre_x - $branch_x}] u_slice1 u_slice3] {
    set branch [add_buffer $root_net $branch_buffer clkbranch_$side [list $x $hub_y] [list $north/clk $south/clk]]
    dict set branch_buffers $side [[[$block findNet $branch] getFirstOutput] getInst]
    foreach slice [list $north $south] sign {1 -1} {
        set pin_x [lindex [dict get $slice_pins $slice] 0]
        add_buffer $branch $leaf_buffer clkleaf_$slice [list $pin_x [expr {$hub_y + $sign * $leaf_offset}]] [list $slice/clk]
    }
}

# Own tree
# The top's flops hang on a tap at the hub. The profile SRAMs leave the net
# while the tree is built, since the builder would give them a macro tree of
# their own, clocked apart from the flops.
set own_loads {}
set profile_pins {}
foreach iterm [[$block findNet $root_net] getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [string match clkbranch_* [$inst getName]]} {
        continue
    }
    if {[[$inst getMaster] isBlock]} {
        lappend profile_pins $iterm
    } else {
        lappend own_loads [$iterm getName]
    }
}
set own_net [add_buffer $root_net $trunk_buffer clkown [list $centre_x $hub_y] $own_loads]
set own_tap [[[$block findNet $own_net] getFirstOutput] getInst]
foreach iterm $profile_pins {
    $iterm disconnect
}
# Gated clocks
# The builder makes a subtree below each clock gate of the top only where
# it is given the gate's output net, and then balances the subtree with the
# tree above the gate.
set gated_nets {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
        lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
    }
}
puts "Clock gates: [llength $gated_nets]"

# Ring clock port
# The builder roots the ring clock's tree where its sinks lie, at the hub,
# about 750 um from the port on the south edge, and the constraints drive the
# port with an sg13g2_buf_4: in a trial of release 1.1 that wire reached
# 0.229 ns at the root's input at the slow corner (sign-off parasitics),
# against the limit of 0.23 ns. A buffer of the trunk's kind stands at the
# port, as the trunk's first does for clk, and drives the wire to the root.
# The builder moves the driver of each net that it is given to the root of
# its tree (a single buffer at the port was found at the hub), so a second
# buffer follows the first, and the builder starts from its output. Both
# delay every ring_clk sink alike.
set ring_port [[lindex [[$block findBTerm ring_clk] getBPins] 0] getBBox]
set ring_location [list [um [expr {([$ring_port xMin] + [$ring_port xMax]) / 2}]] [um [$core yMin]]]
set ring_net [add_buffer ring_clk $trunk_buffer clkport_ring $ring_location]
set ring_net [add_buffer $ring_net $trunk_buffer clkroot_ring $ring_location]
clock_tree_synthesis -clk_nets [join [concat [list $own_net $ring_net] $gated_nets] " "] \
    -sink_clustering_enable \
    -sink_clustering_size $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_diameter \
    -distance_between_buffers $clock_buffer_distance \
    -buf_list $clock_buffers \
    -root_buf $clock_root_buffer \
    -tree_buf $clock_tree_buffer \
    -sink_clustering_buffer $clock_sink_buffer \
    -repair_clock_nets
split_clock_fanout $clock_cluster_size $clock_split_buffer

# Profile SRAM clocks
# Each SRAM joins the leaf net of the own tree whose driver is nearest to its
# clock pin and which has room under the fanout limit. A net that also
# drives a clock gate is no leaf, since it sits a gated subtree's depth
# ahead of the flops: an SRAM hung on one arrived 0.87 ns before the other
# (run t25).
set leaves {}
set queue [list [$block findNet $own_net]]
while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set driver [$net getFirstOutput]
    set loads 0
    set flops 0
    set gates 0
    foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
            continue
        }
        incr loads
        set master [[$load getInst] getMaster]
        if {[string match sg13g2_buf* [$master getName]]} {
            set next [[[$load getInst] findITerm X] getNet]
            if {$next ne "NULL"} {
                lappend queue $next
            }
        } elseif {[string match *lgcp* [$master getName]]} {
            incr gates
        } elseif {[$master isSequential]} {
            incr flops
        }
    }
    if {$flops && !$gates && $loads < $clock_cluster_size} {
        lappend leaves [list $net $driver]
    }
}
foreach iterm $profile_pins {
    lassign [pin_centre $iterm] pin_x pin_y
    set best ""
    set best_distance 1e9
    foreach leaf $leaves {
        lassign $leaf net driver
        lassign [pin_centre $driver] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    $iterm connect $best
    puts [format "Clock of %s on %s, driver %.0f um away" [[$iterm getInst] getName] [$best getName] $best_distance]
}
estimate_parasitics -placement
detailed_placement

# Insertion match
# The slices' registers are clocked later than their pins by the slice's
# own insertion delay. The slow timing view gives its earliest and latest
# clock tree path from clk, and their mean stands for it. Delay buffers go in
# ahead of the own tree's tap, or ahead of both branches of the H-tree, until
# the top's flops and the slice registers meet within the tolerance at the
# slow corner.
set view [read [open [file dirname $out]/channel_slice/abstract/channel_slice_slow.lib]]
set start [string first {pin("clk")} $view]
set clock_pin [string range $view $start [string first {pin(} $view [expr {$start + 1}]]]
set slice_insertion {}
foreach {match kind value} [regexp -all -inline {(min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $clock_pin] {
    lappend slice_insertion $value
}
set slice_insertion [expr {[tcl::mathop::+ {*}$slice_insertion] / [llength $slice_insertion]}]
set ::clock_tree_built 1
read_sdc constraints/$level.sdc

# Long clock nets, judged with the clocks propagated
estimate_parasitics -placement
split_slow_clock_nets $clock_slew_limit $clock_span $clock_span_buffer $macro_masters
repeat_round_macros $clock_round_way $clock_span_buffer $macro_masters $clock_round_gap
foreach clock $clock_balance_clocks {
    balance_clock_tree $clock $clock $clock_balance_window $clock_balance_step $clock_balance_buffer slow
}

proc clock_gap {} {
    set times {}
    dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
        if {[dict exists $corners slow]} {
            lappend times [expr {[dict get $corners slow] * 1e9}]
        }
    }
    set ::own_mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set ::slice_mean $::slice_insertion
    dict for {name pin} $::slice_pins {
        set ::slice_mean [expr {$::slice_mean + [pin_arrival $name/clk slow] / 4.0}]
    }
    return [expr {$::own_mean - $::slice_mean}]
}

estimate_parasitics -placement
set gap [clock_gap]
puts [format "Insertion match: slice tree %.3f ns, slice registers %.3f ns, own tree %.3f ns" \
    $slice_insertion $slice_mean $own_mean]
set own_delays    0
set branch_delays 0
while {abs($gap) > $match_tolerance} {
    if {$gap < 0} {
        incr own_delays
        add_buffer [[[$own_tap findITerm A] getNet] getName] $delay_buffer clkdelay_own_$own_delays \
            [list $centre_x $hub_y] [list [$own_tap getName]/A]
    } else {
        incr branch_delays
        dict for {side branch} $branch_buffers {
            set location [pin_centre [$branch findITerm A]]
            add_buffer [[[$branch findITerm A] getNet] getName] $delay_buffer clkdelay_${side}_$branch_delays \
                $location [list [$branch getName]/A]
        }
    }
    estimate_parasitics -placement
    set last $gap
    set gap [clock_gap]
    if {$gap * $last < 0} {
        break
    }
}
puts [format "Insertion match: %d delays at the tap, %d on each branch, own tree %.3f ns, slice registers %.3f ns" \
    $own_delays $branch_delays $own_mean $slice_mean]
detailed_placement

# Spare flops
# Their clock pins are tied, so the tree passes them by, and from here on
# repair leaves them as placed.
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && [[$inst getMaster] isSequential]} {
        $inst setDoNotTouch 1
    }
}

# Timing repair
estimate_parasitics -placement
file delete $reports/6_1_clock_tree_tree.txt
report_clock_tree $reports/6_1_clock_tree_tree.txt "Clock tree before timing repair"
set cells_before [llength [$block getInsts]]
set area_before  [cell_area]
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent -verbose
puts [format "Timing repair: %d cells added, area %.0f to %.0f um2" \
    [expr {[llength [$block getInsts]] - $cells_before}] $area_before [cell_area]]

# Legal placement
# No mirroring here: on one database and at one thread it mirrored 3,254
# cells in one build and 3,253 in another beside it, for 0.8% of wire.
detailed_placement
check_placement -verbose
global_connect

# Clock tree timing
estimate_parasitics -placement
report_clock_tree $reports/6_1_clock_tree_tree.txt "Clock tree after timing repair"
set channel [open $reports/6_1_clock_tree_tree.txt a]
set macro_pins {}
foreach name [dict keys $slice_pins] {
    lappend macro_pins $name/clk
}
foreach iterm $profile_pins {
    lappend macro_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}
foreach corner $timing_corners {
    foreach pin $macro_pins {
        puts $channel [format "%s at %s: %.3f ns" $pin $corner [pin_arrival $pin $corner]]
    }
}
close $channel
report_timing_summary 6_1_clock_tree

write_db $out/6_1_clock_tree.odb
