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

# Nets that extract open
# The flow's extraction, like sign-off's, can leave part of a routed net out
# of its network where three wires meet at one via (a spare tie net of the
# top, run t25), although the layout is whole. Such a net loses its wire and
# is routed again, up to three times. The extraction runs in a session of
# its own, since it changes the open database's wires.
proc reroute_split_nets {block out stage route_args} {
    for {set round 1} {$round <= 3} {incr round} {
        write_db $out/${stage}_split.odb
        set ::env(EXTRACT_INPUT) $out/${stage}_split.odb
        set ::env(EXTRACT_SPEF)  $out/${stage}_split.spef
        exec openroad -exit -no_splash -threads $::env(THREADS) flow/extract.tcl > $out/${stage}_split_extract.log 2>@1
        set split {}
        foreach line [split [exec python3 flow/split_nets.py $out/${stage}_split.spef 2>@1] \n] {
            if {[string match "Split nets:*" $line]} {
                puts $line
            } elseif {$line ne ""} {
                lappend split [lindex $line 0]
                puts "Split net: $line"
            }
        }
        file delete $out/${stage}_split.odb $out/${stage}_split.spef
        if {![llength $split]} {
            return
        }
        global_route -start_incremental
        foreach name $split {
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                error "$stage: split net $name is not in the database"
            }
            odb::dbWire_destroy [$net getWire]
        }
        global_route -end_incremental
        detailed_route {*}$route_args
    }
    error "$stage: nets still extract open after three routes"
}
