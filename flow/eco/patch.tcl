# ==========================================================================
# patch.tcl
# Functional patch of the routed top
# ==========================================================================

set ::clock_tree_built 1
set timing_corners {slow fast}
set design_input $::env(STAGE_INPUT)
source flow/load.tcl
set_thread_count $::env(ROUTE_THREADS)
set reports $out/reports
set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -]

source flow/loadless.tcl
source flow/routed.tcl
source flow/eco/antennas.tcl
source flow/eco/settings.tcl

# Cones
# Both netlists go to Yosys's JSON with the views that give the cells' pin
# directions, and cones.py lists the cells to copy, their leaves in the
# start design, and the new registers.
set views [list [cell_liberty slow]]
foreach macro $macro_masters {
    lappend views [macro_view $macro lib slow]
}
foreach block_master $block_masters folder $block_dirs {
    lappend views $folder/${block_master}_slow.lib
}
set read_views [join [lmap view $views {string cat "read_liberty -lib " $view}] "; "]
foreach {netlist json} [list $eco_start_netlist $out/eco_start.json $eco_netlist $out/eco_netlist.json] {
    exec yosys -q -p "$read_views; read_verilog $netlist; hierarchy -top $top_module; write_json $json" >@stdout 2>@stderr
}
exec python3 flow/eco/cones.py --netlist $out/eco_netlist.json --start $out/eco_start.json --top $top_module \
    --changed {*}$eco_changed --output $out/eco_cones.tcl >@stdout 2>@stderr
source $out/eco_cones.tcl

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "ECO: $name is not in the routed top"
    }
    return $inst
}

# Start state
# Every cell of the routed top keeps its place: each is locked while the
# patch is legalised, and gets its own status back before the database is
# written.
set start_status [dict create]
set start_place  [dict create]
foreach inst [$block getInsts] {
    dict set start_status [$inst getName] [$inst getPlacementStatus]
    dict set start_place  [$inst getName] [$inst getLocation]
}
remove_fillers
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "FIRM"} {
        $inst setPlacementStatus LOCKED
    }
}

global_route -start_incremental

# Leaf nets
# A leaf of a cone is a register, macro or block output, a port or a
# constant of the start design. The load is hung on that net, or on the
# output of a buffer behind it, whichever is nearest with fewer than
# eco_max_fanout loads. A port's own net is never loaded, since its port
# buffer must stay its only load.
proc buffer_outputs {net} {
    set nets {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[regexp $::eco_follow [[$inst getMaster] getName]]} {
            set output [[$inst findITerm X] getNet]
            if {$output ne "NULL"} {
                lappend nets $output {*}[buffer_outputs $output]
            }
        }
    }
    return $nets
}

proc net_place {net} {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
        lassign [$driver getAvgXY] found x y
        if {$found} {
            return [list $x $y]
        }
        return [centre [$driver getInst]]
    }
    set pin [lindex [[lindex [$net getBTerms] 0] getBPins] 0]
    set box [$pin getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A net that reaches a slice or SRAM input is left alone, since its antenna
# is judged only by the top's own stages (flow/eco/antennas.tcl).
proc reaches_macro {net} {
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isInputSignal] && ([$master isBlock] || [string match RM_* [$master getName]])} {
            return 1
        }
    }
    return 0
}

proc nearest_net {candidates place} {
    set best ""
    set best_distance inf
    foreach net $candidates {
        if {[net_loads $net] >= $::eco_max_fanout || [reaches_macro $net]} {
            continue
        }
        set gap [distance [net_place $net] $place]
        if {$gap < $best_distance} {
            set best $net
            set best_distance $gap
        }
    }
    return $best
}

set tie_count 0
proc tie_net {value place} {
    set master [expr {$value ? "sg13g2_tiehi" : "sg13g2_tielo"}]
    set port   [expr {$value ? "L_HI" : "L_LO"}]
    set candidates {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            set net [[$inst findITerm $port] getNet]
            if {$net ne "NULL" && ![llength [$net getBTerms]]
                && [distance [centre $inst] $place] < [ord::microns_to_dbu $::eco_tie_reach]} {
                lappend candidates $net
            }
        }
    }
    set net [nearest_net $candidates $place]
    if {$net ne ""} {
        return $net
    }
    set name eco_tie$::tie_count
    incr ::tie_count
    set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
    $inst setLocation {*}$place
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $::block ${name}_net]
    [$inst findITerm $port] connect $net
    lappend ::added $name
    return $net
}

proc leaf_net {leaf place} {
    if {[regexp {^const([01])$} $leaf all value]} {
        return [tie_net $value $place]
    }
    if {[regexp {^new:(.*)/(\w+)$} $leaf all name pin]} {
        return [dict get $::new_outputs $name]
    }
    if {[regexp {^port:(.*)$} $leaf all name]} {
        set term [$::block findBTerm $name]
        if {$term eq "NULL"} {
            error "ECO: port $name is not in the routed top"
        }
        set candidates [buffer_outputs [$term getNet]]
    } elseif {[regexp {^pin:(.*)/(\w+)$} $leaf all name pin]} {
        set net [[[find_inst $name] findITerm $pin] getNet]
        if {$net eq "NULL"} {
            error "ECO: $name/$pin drives no net"
        }
        set candidates [concat [list $net] [buffer_outputs $net]]
    } else {
        error "ECO: leaf '$leaf' is not understood"
    }
    set net [nearest_net $candidates $place]
    if {$net eq ""} {
        error "ECO: every net of leaf $leaf has $::eco_max_fanout loads"
    }
    return $net
}

# New registers
# Each takes the scan flop of the start design and its place beside the
# nearest register of its vector, else beside its first clock sibling.
set added    {}
set new_outputs [dict create]
set new_flops   [dict create]
foreach entry $eco_flops {
    lassign $entry name master pins siblings
    regsub {\\\[\d+\\\]_reg$} $name {} vector
    set anchor ""
    set best inf
    regexp {\\\[(\d+)\\\]_reg$} $name all index
    foreach sibling $siblings {
        if {[regexp {^(.*)\\\[(\d+)\\\]_reg$} $sibling all base other] && $base eq $vector
            && abs($other - $index) < $best} {
            set anchor $sibling
            set best [expr {abs($other - $index)}]
        }
    }
    if {$anchor eq ""} {
        set anchor [lindex $siblings 0]
    }
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $eco_scan_flop] $name]
    $inst setLocation {*}[[find_inst $anchor] getLocation]
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_q]
    [$inst findITerm Q] connect $net
    dict set new_outputs $name $net
    dict set new_flops $name [list $inst $pins $siblings $anchor]
    lappend added $name
    puts "ECO: register $name beside $anchor"
}

# Cone cells
# Each is first put at the mean place of the pins that it joins among
# those already placed, in a few passes, and the legaliser then finds it a
# free site nearby.
set cone_nets [dict create]
set cone_cells [dict create]
set count 0
foreach entry $eco_cells {
    lassign $entry source master inputs output bit netlist_name
    set name eco_cell$count
    incr count
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    dict set cone_cells $source [list $inst $inputs $output $bit]
    set net [odb::dbNet_create $block eco_net[string range $bit 1 end]]
    [$inst findITerm $output] connect $net
    dict set cone_nets $bit $net
    lappend added $name
}

proc leaf_place {leaf} {
    if {[regexp {^pin:(.*)/(\w+)$} $leaf all name pin]} {
        return [centre [find_inst $name]]
    }
    if {[regexp {^new:(.*)/(\w+)$} $leaf all name pin]} {
        return [centre [lindex [dict get $::new_flops $name] 0]]
    }
    if {[regexp {^port:(.*)$} $leaf all name]} {
        return [net_place [[$::block findBTerm $name] getNet]]
    }
    return ""
}

set places [dict create]
for {set pass 0} {$pass < 8} {incr pass} {
    dict for {source entry} $cone_cells {
        lassign $entry inst inputs output bit
        set points {}
        foreach {pin leaf} $inputs {
            if {[dict exists $cone_nets $leaf]} {
                if {[dict exists $places $leaf]} {
                    lappend points [dict get $places $leaf]
                }
            } else {
                set point [leaf_place $leaf]
                if {$point ne ""} {
                    lappend points $point
                }
            }
        }
        foreach target $eco_targets {
            lassign $target register pin leaf
            if {$leaf eq $bit} {
                lappend points [centre [find_inst $register]]
            }
        }
        dict for {register flop} $new_flops {
            foreach {pin leaf} [lindex $flop 1] {
                if {$leaf eq $bit} {
                    lappend points [centre [lindex $flop 0]]
                }
            }
        }
        if {![llength $points]} {
            continue
        }
        set x 0.0
        set y 0.0
        foreach point $points {
            set x [expr {$x + [lindex $point 0] / double([llength $points])}]
            set y [expr {$y + [lindex $point 1] / double([llength $points])}]
        }
        dict set places $bit [list [expr {int($x)}] [expr {int($y)}]]
    }
}
dict for {source entry} $cone_cells {
    lassign $entry inst inputs output bit
    $inst setLocation {*}[dict get $places $bit]
    $inst setPlacementStatus PLACED
}

# Cone inputs
set touched [dict create]
proc touch {net} {
    dict set ::touched [$net getName] $net
}
proc join_pin {iterm leaf place} {
    if {[dict exists $::cone_nets $leaf]} {
        set net [dict get $::cone_nets $leaf]
    } else {
        set net [leaf_net $leaf $place]
    }
    $iterm connect $net
    touch $net
}

dict for {source entry} $cone_cells {
    lassign $entry inst inputs output bit
    foreach {pin leaf} $inputs {
        join_pin [$inst findITerm $pin] $leaf [dict get $places $bit]
    }
    touch [dict get $cone_nets $bit]
}

# Changed registers take their new cone
set replaced {}
foreach target $eco_targets {
    lassign $target register pin leaf
    set iterm [[find_inst $register] findITerm $pin]
    set old [$iterm getNet]
    $iterm disconnect
    lappend replaced [$old getName]
    touch $old
    join_pin $iterm $leaf [centre [find_inst $register]]
    puts "ECO: $register/$pin moved from [$old getName] to its new cone"
}

# New registers: data, reset, clock and scan enable
# The clock comes from the leaf net of a register on the same clock in the
# ECO netlist, the nearest with room under the fanout limit, so the new
# register hangs on the tree net that its RTL clock gives.
proc sibling_net {inst siblings pin} {
    set candidates {}
    foreach sibling $siblings {
        set iterm [[find_inst $sibling] findITerm $pin]
        if {$iterm eq "NULL"} {
            continue
        }
        set net [$iterm getNet]
        if {$net ne "NULL" && $net ni $candidates} {
            lappend candidates $net
        }
    }
    set net [nearest_net $candidates [centre $inst]]
    if {$net eq ""} {
        error "ECO: no $pin net of [$inst getName]'s siblings has room"
    }
    return $net
}

set scan_enables {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $eco_scan_flop && [dict exists $start_place [$inst getName]]} {
        set net [[$inst findITerm SCE] getNet]
        if {$net ne "NULL"} {
            lappend scan_enables $net
        }
    }
}
set scan_enables [lsort -unique $scan_enables]

dict for {name flop} $new_flops {
    lassign $flop inst pins siblings anchor
    foreach {pin leaf} $pins {
        join_pin [$inst findITerm $pin] $leaf [centre $inst]
    }
    set clock [sibling_net $inst $siblings CLK]
    [$inst findITerm CLK] connect $clock
    touch $clock
    # The scan enable is one net for both domains: any scan flop's will do.
    set enable [nearest_net $scan_enables [centre $inst]]
    if {$enable eq ""} {
        error "ECO: no scan enable net has room for $name"
    }
    [$inst findITerm SCE] connect $enable
    touch $enable
    touch [dict get $new_outputs $name]
    puts "ECO: $name clocked by [$clock getName], scan enable [$enable getName]"
}

# Scan
# Each new register goes into its anchor's chain right after the anchor:
# it takes the net that fed the next scan input, and its output feeds that
# input. The next scan input is found through any buffers on the anchor's
# output.
proc scan_successor {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SCD" || ([$inst getName] eq "u_slice0" && [string match scan_in* $pin])} {
            return $iterm
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [regexp $::eco_follow [[[$iterm getInst] getMaster] getName]]} {
            set found [scan_successor [[[$iterm getInst] findITerm X] getNet]]
            if {$found ne ""} {
                return $found
            }
        }
    }
    foreach term [$net getBTerms] {
        if {[string match scan_out* [$term getName]]} {
            error "ECO: the chain ends at port [$term getName] without a block"
        }
    }
    return ""
}

dict for {name flop} $new_flops {
    lassign $flop inst pins siblings anchor
    set next [scan_successor [[[find_inst $anchor] findITerm Q] getNet]]
    if {$next eq ""} {
        error "ECO: no scan input follows $anchor"
    }
    set link [$next getNet]
    $next disconnect
    $next connect [dict get $new_outputs $name]
    [$inst findITerm SCD] connect $link
    touch $link
    puts "ECO: $name in the chain after $anchor, ahead of [$next getName]"
}

# Sweep
# The start cone of each changed register is now left without a load, as
# are the cells that fed only it. They go, cell by cell, until none is left.
set removed [remove_loadless $block]
puts "ECO: [llength $added] cells added, [llength $removed] removed"
foreach name [dict keys $touched] {
    if {[$block findNet $name] eq "NULL"} {
        dict unset touched $name
    }
}

# Legalisation
# Only the new cells are free to move.
detailed_placement
check_placement -verbose
global_connect
set moved {}
dict for {name place} $start_place {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && ![string equal [$inst getLocation] $place]} {
        lappend moved $name
    }
}
if {[llength $moved]} {
    error "ECO: start cells moved: [join [lrange $moved 0 4] {, }]"
}

# Routing
# Every net whose pins changed loses its wires and is routed again.
puts "ECO: [dict size $touched] nets to route again"
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
set route_args [list -output_drc $reports/eco_1_patch_drc.rpt -droute_end_iter $route_iterations -verbose 1]
detailed_route {*}$route_args

eco_antennas $touched $route_args $reports/eco_1_patch_antennas.txt

# Start cells back to their own status
dict for {name status} $start_status {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        $inst setPlacementStatus $status
    }
}

# Patch report
set file [open $reports/eco_1_patch.txt w]
puts $file "Cells added ([llength $added])"
foreach name $added {
    puts $file "  $name [[[$block findInst $name] getMaster] getName]"
}
puts $file "Cells removed ([llength $removed])"
foreach name $removed {
    puts $file "  $name"
}
puts $file "Nets routed again ([dict size $touched])"
foreach name [lsort [dict keys $touched]] {
    puts $file "  $name"
}
close $file

# Chain report
# Each chain is walked from its scan_in port through the scan inputs, past
# any buffers, to the scan_in pin of u_slice0, in the format of the scan
# stitch report of the start design, whose domain column it keeps.
set file [open [file dirname $out]/$level/reports/scan_chains.txt]
gets $file
set domains {}
while {[gets $file line] >= 0} {
    lappend domains [lindex $line 1]
}
close $file

proc next_scan {net} {
    set found [scan_successor $net]
    if {$found eq ""} {
        error "ECO: a scan chain breaks at net [$net getName]"
    }
    return $found
}

set file [open $reports/scan_chains.txt w]
puts $file [format "%-6s %-9s %7s %10s  %-60s %s" chain domain length "wire (um)" first last]
set chain 0
foreach domain $domains {
    set term [$block findBTerm scan_in\[$chain\]]
    set here [net_place [$term getNet]]
    set pin  [next_scan [$term getNet]]
    set members {}
    set wire 0
    while {[[$pin getInst] getName] ne "u_slice0"} {
        set inst [$pin getInst]
        set wire [expr {$wire + [distance $here [centre $inst]]}]
        set here [centre $inst]
        lappend members [$inst getName]
        set pin [next_scan [[$inst findITerm Q] getNet]]
    }
    lassign [$pin getAvgXY] found x y
    set wire [expr {$wire + [distance $here [list $x $y]]}]
    puts $file [format "%-6d %-9s %7d %10.1f  %-60s %s" $chain $domain [llength $members] \
        [ord::dbu_to_microns $wire] [lindex $members 0] [lindex $members end]]
    incr chain
}
close $file

check_loadless $block eco_1_patch
check_routed $block eco_1_patch
write_db $out/eco_1_patch.odb
