# ==========================================================================
# loadless.tcl
# Cells that drive nothing: found, removed at scan stitching, and refused
# by the stages after it
# ==========================================================================
#
# A cell drives nothing when none of its outputs reaches an input pin or a
# port. Scan stitching moves the pins at the ends of the chains off their
# synthesised nets, so any buffer that placement had put on such a net is
# left without a load, and then so may be the cell that fed it. A net
# without a load has no wire and nothing to annotate, which the flat timing
# and clock report refuse.
#
# Spare cells (spare_*) drive nothing until a change uses them, and are
# left out.
#
# The clock tree builder's dummy loads (clkload*) are meant to drive
# nothing: they only add input capacitance to a clock net, to balance its
# branches. They are told apart by their outputs, which are not connected
# at all, and by their inputs, which are all on clock nets. They are
# counted, never removed.

# Loads of a net: input pins and ports
proc net_loads {net} {
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    return $loads
}

# A clock tree dummy load: outputs unconnected, every input on a clock net
proc clock_dummy_load {inst} {
    set inputs 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {[$iterm isOutputSignal]} {
            if {$net ne "NULL"} {
                return 0
            }
        } elseif {[$iterm isInputSignal]} {
            if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
                return 0
            }
            incr inputs
        }
    }
    return [expr {$inputs > 0}]
}

# Cells with outputs of which none has a load. Returns two lists: the cells
# that drive nothing, and the clock tree's dummy loads.
proc loadless_cells {block} {
    set loadless {}
    set dummies {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || ![string match CORE* [$master getType]]
            || [string match spare_* [$inst getName]]} {
            continue
        }
        set outputs 0
        set loaded 0
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            incr outputs
            set net [$iterm getNet]
            if {$net ne "NULL" && [net_loads $net]} {
                incr loaded
            }
        }
        if {!$outputs || $loaded} {
            continue
        }
        if {[clock_dummy_load $inst]} {
            lappend dummies $inst
        } else {
            lappend loadless $inst
        }
    }
    return [list $loadless $dummies]
}

# Remove every cell that drives nothing, with its output nets, and repeat
# for the cells that fed it, until none is left. Returns the names removed.
proc remove_loadless {block} {
    set removed {}
    while {1} {
        set cells [lindex [loadless_cells $block] 0]
        if {![llength $cells]} {
            break
        }
        foreach inst $cells {
            set nets {}
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                    lappend nets $net
                }
            }
            lappend removed [$inst getName]
            odb::dbInst_destroy $inst
            # Nets left with no pin and no port go too
            foreach net [lsort -unique $nets] {
                if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
                    odb::dbNet_destroy $net
                }
            }
        }
    }
    return $removed
}

# A stage's check: it stops on any cell that drives nothing
proc check_loadless {block stage} {
    lassign [loadless_cells $block] cells dummies
    puts "Load-less cells at $stage: [llength $cells], clock tree dummy loads [llength $dummies]"
    if {[llength $cells]} {
        foreach inst [lrange $cells 0 19] {
            puts "  drives nothing: [$inst getName] ([[$inst getMaster] getName])"
        }
        error "$stage: [llength $cells] cells drive nothing, first [[lindex $cells 0] getName]"
    }
}
