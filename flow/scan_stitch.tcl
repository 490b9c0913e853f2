# ==========================================================================
# scan_stitch.tcl
# Scan chains stitched by placement
# ==========================================================================

set design_input $::env(BUILD_DIR)/4_global_place.odb
source flow/load.tcl
set reports $out/reports

proc centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Clock port behind a clock pin, through buffers and clock gates
proc clock_port {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach term [$net getBTerms] {
            return [$term getName]
        }
        set driver ""
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set driver $pin
            }
        }
        if {$driver eq ""} {
            break
        }
        set inst [$driver getInst]
        switch -glob [[$inst getMaster] getName] {
            sg13g2_*lgcp* { set net [[$inst findITerm CLK] getNet] }
            sg13g2_buf_*  { set net [[$inst findITerm A] getNet] }
            default       { break }
        }
    }
    return ""
}

# Chain order
# Greedy nearest neighbour from the chain's start, then 2-opt moves with
# both ends held, until a pass finds no shorter order or the passes run out.
proc distance {a b} {
    return [expr {abs([lindex $a 1] - [lindex $b 1]) + abs([lindex $a 2] - [lindex $b 2])}]
}

proc chain_order {flops start finish} {
    set path [list $start]
    set here $start
    while {[llength $flops]} {
        set best 0
        set best_distance inf
        set index 0
        foreach flop $flops {
            set gap [distance $here $flop]
            if {$gap < $best_distance} {
                set best $index
                set best_distance $gap
            }
            incr index
        }
        set here [lindex $flops $best]
        lappend path $here
        set flops [lreplace $flops $best $best]
    }
    lappend path $finish

    set xs {}
    set ys {}
    foreach point $path {
        lappend xs [lindex $point 1]
        lappend ys [lindex $point 2]
    }
    set last [expr {[llength $path] - 2}]
    for {set pass 0} {$pass < 8} {incr pass} {
        set improved 0
        for {set i 0} {$i < $last} {incr i} {
            set ax [lindex $xs $i]
            set ay [lindex $ys $i]
            set bx [lindex $xs $i+1]
            set by [lindex $ys $i+1]
            set ab [expr {abs($ax - $bx) + abs($ay - $by)}]
            for {set j [expr {$i + 2}]} {$j <= $last} {incr j} {
                set cx [lindex $xs $j]
                set cy [lindex $ys $j]
                set dx [lindex $xs $j+1]
                set dy [lindex $ys $j+1]
                if {$ab + abs($cx - $dx) + abs($cy - $dy) > abs($ax - $cx) + abs($ay - $cy) + abs($bx - $dx) + abs($by - $dy)} {
                    set path [lreplace $path $i+1 $j {*}[lreverse [lrange $path $i+1 $j]]]
                    set xs [lreplace $xs $i+1 $j {*}[lreverse [lrange $xs $i+1 $j]]]
                    set ys [lreplace $ys $i+1 $j {*}[lreverse [lrange $ys $i+1 $j]]]
                    set bx $cx
                    set by $cy
                    set ab [expr {abs($ax - $bx) + abs($ay - $by)}]
                    set improved 1
                }
            }
        }
        if {!$improved} {
            break
        }
    }
    return [lrange $path 1 end-1]
}

proc wire_length {chain start finish} {
    set length 0
    set here $start
    foreach flop [concat $chain [list $finish]] {
        set length [expr {$length + [distance $here $flop]}]
        set here $flop
    }
    return [ord::dbu_to_microns $length]
}

# Scan flops by clock domain
set domains {clk ring_clk}
set flops [dict create clk {} ring_clk {}]
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        continue
    }
    set port [clock_port [$inst findITerm CLK]]
    if {$port ni $domains} {
        error "scan flop [$inst getName] is clocked from '$port', not from clk or ring_clk"
    }
    dict lappend flops $port [list $inst {*}[centre [$inst getBBox]]]
}

# Chain ends
# A slice chain runs from its scan_in pin to its scan_out pin. The top's own
# segment runs from its scan_in pin to the scan_in pin of u_slice0, which
# carries the chain on through the slices.
set chains 4
for {set chain 0} {$chain < $chains} {incr chain} {
    set term [$block findBTerm scan_in\[$chain\]]
    set head($chain)  [$term getNet]
    set start($chain) [list $term {*}[centre [$term getBBox]]]
    if {$level eq "channel_slice"} {
        set term [$block findBTerm scan_out\[$chain\]]
        set finish($chain) [list $term {*}[centre [$term getBBox]]]
    } else {
        set pin [[$block findInst u_slice0] findITerm scan_in\[$chain\]]
        set finish($chain) [list $pin {*}[centre [$pin getBBox]]]
    }
}

# Regions
# The clk flops fall into three bands of equal count from west to east, one
# for each of chains 0 to 2. The ring_clk flops form chain 3.
set by_x [lsort -integer -index 1 [dict get $flops clk]]
set total [llength $by_x]
set first 0
for {set chain 0} {$chain < 3} {incr chain} {
    set size [expr {$total / 3 + ($chain < $total % 3)}]
    set members($chain) [lrange $by_x $first [expr {$first + $size - 1}]]
    set domain($chain) clk
    incr first $size
}
set members(3) [dict get $flops ring_clk]
set domain(3) ring_clk

# Synchronizer first stages
# The meta flop of every two-flop synchronizer and the first flop of a reset
# synchronizer, found by register name with the escapes taken out. A chain
# that ends on one hands its output to a port or a slice, which the crossing
# check takes as a second load on the first stage.
set first_stages {\.(meta(\[\d+\])?|stages\[0\])_reg$}
proc first_stage {flop} {
    return [regexp $::first_stages [string map {\\ {}} [[lindex $flop 0] getName]]]
}

# Chain order by location
for {set chain 0} {$chain < $chains} {incr chain} {
    if {![llength $members($chain)]} {
        error "scan chain $chain has no $domain($chain) flops"
    }
    set order($chain) [chain_order $members($chain) $start($chain) $finish($chain)]
    set end [expr {[llength $order($chain)] - 1}]
    while {$end > 0 && [first_stage [lindex $order($chain) $end]]} {
        incr end -1
    }
    if {[first_stage [lindex $order($chain) $end]]} {
        error "scan chain $chain holds only synchronizer first stages"
    }
    if {$end < [llength $order($chain)] - 1} {
        set flop [lindex $order($chain) $end]
        puts "Scan chain $chain ends on [[lindex $flop 0] getName] in place of a synchronizer first stage"
        set order($chain) [concat [lreplace $order($chain) $end $end] [list $flop]]
    }
}

# Scan enable
set enable [[$block findBTerm scan_enable] getNet]
foreach flop [concat {*}[dict values $flops]] {
    [[lindex $flop 0] findITerm SCE] connect $enable
}

# Stitching
# The slice's scan_out pins leave the tie net that synthesis gave them, and
# that net is renamed so that no wire keeps a port's name.
proc q_net {inst} {
    set pin [$inst findITerm Q]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "[$inst getName]_scan"]
        $pin connect $net
    }
    return $net
}

for {set chain 0} {$chain < $chains} {incr chain} {
    set net $head($chain)
    foreach flop $order($chain) {
        set inst [lindex $flop 0]
        [$inst findITerm SCD] connect $net
        set net [q_net $inst]
    }
    set sink [lindex $finish($chain) 0]
    set old  [$sink getNet]
    $sink disconnect
    $sink connect $net
    if {$old ne "NULL" && [$old getName] eq [$sink getName]} {
        $old rename [$old getName]_tie
    }
}

# Cells left driving nothing
# Placement may have buffered a chain end's synthesised net, which now has
# no load. Such cells go, and then any cell that only fed them, until none
# is left; the next stage refuses any that remain.
source flow/loadless.tcl
set removed [remove_loadless $block]
puts "Scan stitch: [llength $removed] cells without a load removed[expr {[llength $removed] ? ": [join $removed {, }]" : ""}]"

# Chain report
set file [open $reports/scan_chains.txt w]
puts $file [format "%-6s %-9s %7s %10s  %-60s %s" chain domain length "wire (um)" first last]
for {set chain 0} {$chain < $chains} {incr chain} {
    puts $file [format "%-6d %-9s %7d %10.1f  %-60s %s" $chain $domain($chain) [llength $order($chain)] \
        [wire_length $order($chain) $start($chain) $finish($chain)] \
        [[lindex $order($chain) 0 0] getName] [[lindex $order($chain) end 0] getName]]
}
close $file

write_db $out/4_1_scan_stitch.odb
