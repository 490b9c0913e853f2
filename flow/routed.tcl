# ==========================================================================
# routed.tcl
# Signal nets left without wires
# ==========================================================================

# A routed stage's check: every signal net with two or more pins or ports
# has a wire. A net that an edit creates and no router is told of stays
# open, with only a warning.
proc check_routed {block stage} {
    set open {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
            continue
        }
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
            continue
        }
        if {[$net getWire] eq "NULL"} {
            lappend open [$net getName]
        }
    }
    puts "Nets without wires at $stage: [llength $open]"
    if {[llength $open]} {
        error "$stage: [llength $open] nets have no wire, first [join [lrange $open 0 4] {, }]"
    }
}
