# ==========================================================================
# macro_antennas.tcl
# Antenna judgement of nets into macro and block inputs
# ==========================================================================

# Pin figures
# Gate area behind each input pin and the metal inside the macro on its net,
# from the LEF of each SRAM and of each hardened block. The router reads the
# gate area but counts none of that metal.
proc macro_pin_figures {} {
    set figures [dict create]
    set lefs {}
    foreach macro $::macro_masters {
        lappend lefs $macro [macro_view $macro lef]
    }
    foreach block $::block_masters folder $::block_dirs {
        lappend lefs $block $folder/$block.lef
    }
    foreach {name lef} $lefs {
        set stream [open $lef]
        set pin ""
        while {[gets $stream line] >= 0} {
            if {[regexp {^\s*PIN (\S+)} $line all pin]} {
                dict set figures $name $pin {gate 0 metal 0}
            } elseif {$pin ne "" && [regexp {ANTENNAGATEAREA (\S+)} $line all area]} {
                set gate [expr {max([dict get $figures $name $pin gate], $area)}]
                dict set figures $name $pin gate $gate
            } elseif {$pin ne "" && [regexp {ANTENNAPARTIALMETALAREA (\S+)} $line all area]} {
                dict set figures $name $pin metal [expr {[dict get $figures $name $pin metal] + $area}]
            } elseif {[regexp {^\s*END (\S+)} $line all closed] && $closed eq $pin} {
                set pin ""
            }
        }
        close $stream
        set gates 0
        dict for {pin pin_figures} [dict get $figures $name] {
            incr gates [expr {[dict get $pin_figures gate] > 0}]
        }
        if {!$gates} {
            error "LEF of $name carries no antenna figures"
        }
    }
    return $figures
}

# Inputs over the limit
# Each macro input is judged again: its largest cumulative ratio from the
# router at a layer that joins no driver yet, raised by the macro's own
# metal. One past the limit less the margin gets a diode beside its pin,
# which joins the gates from the pin's layer up. Returns the diodes placed.
proc macro_input_diodes {block figures prefix} {
    set ratio_limit [expr {$::antenna_limit * (1 - $::antenna_margin / 100.0)}]
    set targets {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![dict exists $figures $master]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            set pin [[$iterm getMTerm] getName]
            if {![dict exists $figures $master $pin] || [dict get $figures $master $pin gate] == 0} {
                continue
            }
            utl::redirectStringBegin
            check_antennas -net [$net getName] -verbose
            set report [utl::redirectStringEnd]
            set section ""
            set start [string first "Pin:   [$inst getName]/$pin (" $report]
            if {$start >= 0} {
                set section [lindex [split [string map [list "\n  Pin:" \x01] [string range $report $start end]] \x01] 0]
            }
            set ratio 0
            foreach {all cumulative required} [regexp -all -inline \
                {Cumulative area ratio:\s+([0-9.]+)\s+Required ratio:\s+([0-9.]+) \(Cumulative area\)} $section] {
                if {$required == $::antenna_limit && $cumulative > $ratio} {
                    set ratio $cumulative
                }
            }
            set ratio [expr {$ratio + [dict get $figures $master $pin metal] / [dict get $figures $master $pin gate]}]
            if {$ratio > $ratio_limit} {
                lappend targets $iterm
            }
        }
    }

    # Gates driven by a block
    # The abstract gives each block output its driver's diffusion, so the
    # router requires no ratio of the gates on its net, but the driver joins
    # the net only at the block pin's layer, and the kit's deck read
    # strictly counts the metal below it: in run t19 a gate that a slice
    # output drives over 126 um of Metal3 and 300 um of Metal4 read 201.4
    # there, over the limit of 200. Each such gate whose cumulative area
    # ratio by the router, at any layer, passes the limit less the margin
    # gets a diode too. The router's figure counts the whole net's metal on
    # each gate, so it reads higher than the deck's (326.7 for that gate).
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $::block_masters} {
            continue
        }
        foreach output [$inst getITerms] {
            set net [$output getNet]
            if {$net eq "NULL" || ![$output isOutputSignal] || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            utl::redirectStringBegin
            check_antennas -net [$net getName] -verbose
            set report [utl::redirectStringEnd]
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] getName] in $::block_masters} {
                    continue
                }
                set start [string first "Pin:   [[$iterm getInst] getName]/[[$iterm getMTerm] getName] (" $report]
                if {$start < 0} {
                    continue
                }
                set section [lindex [split [string map [list "\n  Pin:" \x01] [string range $report $start end]] \x01] 0]
                set ratio 0
                foreach {all cumulative} [regexp -all -inline \
                    {Cumulative area ratio:\s+([0-9.]+)\s+Required ratio:\s+[0-9.]+ \(Cumulative area\)} $section] {
                    set ratio [expr {max($ratio, $cumulative)}]
                }
                if {$ratio > $ratio_limit} {
                    lappend targets $iterm
                }
            }
        }
    }

    set diode_master [[ord::get_db] findMaster $::antenna_cell]
    set count [llength [$block getInsts]]
    foreach iterm $targets {
        lassign [$iterm getAvgXY] found x y
        set diode [odb::dbInst_create $block $diode_master ${prefix}_[incr count]]
        $diode setLocation $x $y
        $diode setPlacementStatus PLACED
        [$diode findITerm A] connect [$iterm getNet]
        puts "Diode [$diode getName] beside [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    puts "Macro input diodes ($prefix): [llength $targets]"
    return [llength $targets]
}

# Repair rounds after detailed route
# Repair of the router's own violations and of macro inputs, each round
# routed again, until neither finds one or the rounds run out. Diodes for
# macro inputs are placed with the router following, and every net of a cell
# that the legaliser moved is routed again.
proc repair_routed_antennas {block figures route_args report prefix} {
    for {set round 0} {$round < $::antenna_rounds} {incr round} {
        set violations [check_antennas -report_file $report]
        if {$violations} {
            repair_antennas $::antenna_cell -iterations $::antenna_iterations -ratio_margin $::antenna_margin
            global_connect
            detailed_route {*}$route_args
        }

        set before [dict create]
        foreach inst [$block getInsts] {
            dict set before [$inst getName] [$inst getLocation]
        }
        global_route -start_incremental
        set diodes [macro_input_diodes $block $figures ${prefix}_$round]
        if {$diodes} {
            detailed_placement
            global_connect
            set touched [dict create]
            foreach inst [$block getInsts] {
                set name [$inst getName]
                if {[dict exists $before $name] && [string equal [dict get $before $name] [$inst getLocation]]} {
                    continue
                }
                foreach iterm [$inst getITerms] {
                    set net [$iterm getNet]
                    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                        dict set touched [$net getName] $net
                    }
                }
            }
            dict for {name net} $touched {
                set wire [$net getWire]
                if {$wire ne "NULL"} {
                    odb::dbWire_destroy $wire
                }
            }
        }
        global_route -end_incremental
        if {!$violations && !$diodes} {
            return
        }
        if {$diodes} {
            detailed_route {*}$route_args
        }
    }
    check_antennas -report_file $report
}
