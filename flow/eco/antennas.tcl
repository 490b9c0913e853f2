# ==========================================================================
# antennas.tcl
# Antenna rounds of the ECO stages
# ==========================================================================

# The router's own check and repair, each round routed again. The diodes
# that the top's stages put beside slice and SRAM inputs are not judged
# again: that judgement ignores the diodes already placed, so it would add
# a second one beside each, on nets that the ECO does not touch. No net
# that the ECO routes may reach such an input.
proc eco_antennas {touched route_args report} {
    dict for {name net} $touched {
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[$iterm isInputSignal] && ([$master isBlock] || [string match RM_* [$master getName]])} {
                error "ECO: net $name reaches [$iterm getName], whose antenna the router cannot judge"
            }
        }
    }
    for {set round 0} {$round < $::antenna_rounds} {incr round} {
        if {![check_antennas -report_file $report]} {
            return
        }
        repair_antennas $::antenna_cell -iterations 1 -ratio_margin $::antenna_margin
        global_connect
        detailed_route {*}$route_args
    }
    if {[check_antennas -report_file $report]} {
        error "ECO: antenna violations remain after $::antenna_rounds rounds"
    }
}
