# ==========================================================================
# patch.tcl
# Spare cells wired into the routed top
# ==========================================================================

set design_input $::env(STAGE_INPUT)

# Start
# The ECO starts only from the release 1.3 top that make rebuilds.
exec python3 flow/eco/start_hash.py --database $design_input --hashes runs/hashes-5334189.txt \
    --item aggregator/6_final.odb >@stdout

source flow/load.tcl
source flow/eco/settings.tcl
source flow/eco/patch_table.tcl
set reports $out/reports

proc escaped {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
    set inst [$::block findInst [escaped $name]]
    if {$inst eq "NULL"} {
        error "ECO: no instance $name"
    }
    return $inst
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc dist {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc find_iterm {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "ECO: [$inst getName] has no pin $pin"
    }
    return $iterm
}

# A net that the start lacks is created, and every net that the patch
# touches is recorded with its pins as the start had them.
proc patch_net {name} {
    set net [$::block findNet [escaped $name]]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block [escaped $name]]
        dict set ::created [$net getName] 1
    }
    touch $net
    return $net
}

proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

proc touch {net} {
    if {![dict exists $::start_pins [$net getName]]} {
        dict set ::start_pins [$net getName] [net_pins $net]
    }
}

proc rewire {iterm net} {
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        touch $old
        $iterm disconnect
    }
    $iterm connect $net
}

proc use_spare {inst} {
    if {![string match spare_* [$inst getName]]} {
        error "ECO: [$inst getName] is not a spare cell"
    }
    if {[dict exists $::used [$inst getName]]} {
        error "ECO: [$inst getName] is used twice"
    }
    dict set ::used [$inst getName] [[$inst getMaster] getName]
    $inst setDoNotTouch 0
}

set created   [dict create]
set start_pins [dict create]
set used      [dict create]

# Gates
foreach {name pins} $eco_gates {
    set inst [find_inst $name]
    use_spare $inst
    foreach {pin net_name} $pins {
        rewire [find_iterm $inst $pin] [patch_net $net_name]
    }
}

# Flops
# Each joins its clock leaf and follows a flop of its own clock domain in
# that flop's scan chain, whose next flop then follows the new one.
foreach {name data output clock tie scan_enable after} $eco_flops {
    set inst [find_inst $name]
    use_spare $inst
    rewire [find_iterm $inst D] [patch_net $data]
    rewire [find_iterm $inst Q] [patch_net $output]
    rewire [find_iterm $inst CLK] [patch_net $clock]
    rewire [find_iterm $inst RESET_B] [patch_net $tie]
    rewire [find_iterm $inst SCE] [patch_net $scan_enable]

    set chain_net [[find_iterm [find_inst $after] Q] getNet]
    set next {}
    foreach iterm [$chain_net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SCD" && [$iterm getInst] ne $inst} {
            lappend next $iterm
        }
    }
    if {[llength $next] != 1 || [llength [$chain_net getBTerms]]} {
        error "ECO: $after has no single next flop in its scan chain"
    }
    touch $chain_net
    rewire [find_iterm $inst SCD] $chain_net
    rewire [lindex $next 0] [patch_net $output]
}

# Start pins moved to patch nets
foreach {name pin net_name} $eco_moves {
    rewire [find_iterm [find_inst $name] $pin] [patch_net $net_name]
}

# Nets left without loads
# A tie net whose spare pins all moved keeps its tie cell, whose output is
# left open like a spare's.
set dead {}
dict for {name pins} $start_pins {
    set net [$block findNet $name]
    set drivers 0
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            incr drivers
        } else {
            incr loads
        }
    }
    incr loads [llength [$net getBTerms]]
    if {$drivers != 1} {
        error "ECO: net $name has $drivers drivers after the patch"
    }
    if {$loads == 0} {
        lappend dead $name
    }
}
foreach name $dead {
    set net [$block findNet $name]
    foreach iterm [$net getITerms] {
        $iterm disconnect
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    odb::dbNet_destroy $net
}

# Fanout
# Every net that the patch touches, clock leaves included, stays within the
# kit's fanout limit of 8, or within its start fanout where that was more.
set failed 0
dict for {name pins} $start_pins {
    if {$name in $dead} {
        continue
    }
    set loads [expr {[llength [net_pins [$block findNet $name]]] - 1}]
    set limit [expr {max($eco_max_fanout, [llength $pins] - 1)}]
    if {$loads > $limit} {
        puts "ECO: net $name has $loads loads, over $limit"
        set failed 1
    }
}
if {$failed} {
    error "ECO: fanout over the limit"
}

# Patch nets
# A net whose pins changed, and every new net, is routed again. The others
# keep their wires.
set patch_nets {}
dict for {name pins} $start_pins {
    if {$name in $dead} {
        continue
    }
    set net [$block findNet $name]
    if {[dict exists $created $name] || [net_pins $net] ne $pins} {
        lappend patch_nets $name
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}
foreach name $eco_released {
    set net [$block findNet [escaped $name]]
    if {$net eq "NULL" || [$net getName] in $patch_nets} {
        error "ECO: released net $name is no start net outside the patch"
    }
    lappend patch_nets [$net getName]
    odb::dbWire_destroy [$net getWire]
}
set patch_nets [lsort $patch_nets]

# Chain report
# Each chain of the start's report is traced again from its first flop,
# through the buffers on its scan path, to its last, so that the scan
# flush shifts the patched chains. Wire is the distance from flop to flop.
proc scan_next {inst} {
    set nets [list [[$inst findITerm Q] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            set load [$iterm getInst]
            set master [[$load getMaster] getName]
            if {[[$iterm getMTerm] getName] eq "SCD" && [string match sg13g2_sdf* $master]} {
                return $load
            }
            if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|dlygate)} $master]} {
                lappend nets [[$load findITerm X] getNet]
            }
        }
    }
    return ""
}

set start_report [open [file dirname $out]/$level/reports/scan_chains.txt]
gets $start_report header
set chain_lines {}
while {[gets $start_report line] >= 0} {
    if {![regexp {^(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)$} $line -> chain domain length wire first last]} {
        error "ECO: unread line of the start's chain report: $line"
    }
    set inst [find_inst [string map {\\ ""} $first]]
    set count 1
    set distance 0
    while {[$inst getName] ne $last} {
        set next [scan_next $inst]
        if {$next eq "" || $count > 10000} {
            error "ECO: chain $chain breaks after [$inst getName]"
        }
        set distance [expr {$distance + [dist [centre $inst] [centre $next]]}]
        set inst $next
        incr count
    }
    if {[scan_next $inst] ne ""} {
        error "ECO: chain $chain goes on after its last flop [$inst getName]"
    }
    lappend chain_lines [format "%-6d %-9s %7d %10.1f  %-60s %s" $chain $domain $count [ord::dbu_to_microns $distance] \
        $first $last]
    puts "ECO chain $chain: $length flops at the start, $count after the patch"
}
close $start_report
set chain_file [open $reports/scan_chains.txt w]
puts $chain_file $header
puts $chain_file [join $chain_lines \n]
close $chain_file

set report [open $reports/eco_1_patch.txt w]
puts $report "Spare cells used: [dict size $used]"
dict for {name master} $used {
    puts $report [format "  %-24s %s" $name $master]
}
puts $report "Nets created: [dict size $created]"
puts $report "Nets left without loads and removed: [llength $dead]"
foreach name $dead {
    puts $report "  $name"
}
puts $report "Patch nets: [llength $patch_nets], of which [llength $eco_released] start nets released for pin access"
foreach name $patch_nets {
    puts $report "  $name"
}
close $report
set list_file [open $out/eco_patch_nets.txt w]
puts $list_file [join $patch_nets \n]
close $list_file
puts "ECO patch: [dict size $used] spare cells, [dict size $created] new nets, [llength $patch_nets] patch nets,\
    [llength $dead] nets without loads"

write_db $out/eco_1_patch.odb
write_def $out/eco_1_patch.def
