# ==========================================================================
# ci_checks.tcl
# Landing checks on the globally placed slice
# ==========================================================================

set passed 0
set failed 0
proc check {name ok detail} {
    if {$ok} {
        incr ::passed
        puts "PASS $name: $detail"
    } else {
        incr ::failed
        puts "FAIL $name: $detail"
    }
}

# Design and constraints
# Messages are kept while the constraints are read, to find the names in
# them that match nothing.
utl::teeStringBegin
set design_input $::env(BUILD_DIR)/4_global_place.odb
source flow/load.tcl
set messages [utl::teeStringEnd]
set unmatched [regexp -all -inline -line {^\[WARNING STA-\d+\].*(?:not found|no valid objects).*$} $messages]
check sdc_names [expr {![llength $unmatched]}] "[llength $unmatched] SDC names that match nothing [lrange $unmatched 0 2]"

# Constrained endpoints
# Scan pins that the chains have not reached yet drive nothing and are left
# out, as sign-off leaves them out before stitching.
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set report [utl::teeStringEnd]
set findings {}
set heading ""
foreach line [split $report "\n"] {
    if {[regexp {^Warning: (.*)$} $line -> heading]} {
        continue
    }
    if {[regexp {^\s+(\S+)/(\w+)$} $line -> name pin] && $heading ne ""} {
        set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
        if {$inst ne "NULL" && [[$inst findITerm $pin] getNet] eq "NULL"} {
            continue
        }
        # A pin reached only from an unclocked input under set_max_delay is
        # listed by check_setup, yet it has a bound and a finite slack.
        set slack [get_property [get_pins $name/$pin] slack_max]
        if {[string is double -strict $slack] && abs($slack) < 1e6} {
            continue
        }
        lappend findings $name/$pin
    } elseif {[regexp {^\s+(\S+)$} $line -> name] && $heading ne ""} {
        lappend findings $name
    }
}
check constrained [expr {![llength $findings]}] "[llength $findings] unconstrained or unclocked [lrange $findings 0 4]"

# Macro legality
# Each macro lies fixed inside the core, on the manufacturing grid and the
# placement sites, and overlaps no other.
set block [ord::get_db_block]
set core  [$block getCoreArea]
set grid  [[ord::get_db_tech] getManufacturingGrid]
set site  [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set illegal {}
foreach inst $macros {
    set box [$inst getBBox]
    set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
    set snapped [expr {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0 && ([$box xMin] - [$core xMin]) % $site_width == 0}]
    set fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
    set overlap 0
    foreach other $macros {
        set them [$other getBBox]
        if {$other ne $inst && [$box xMax] > [$them xMin] && [$box xMin] < [$them xMax] && [$box yMax] > [$them yMin] && [$box yMin] < [$them yMax]} {
            set overlap 1
        }
    }
    if {!($inside && $snapped && $fixed) || $overlap} {
        lappend illegal [$inst getName]
    }
}
check macros [expr {[llength $macros] && ![llength $illegal]}] "[llength $macros] macros, [llength $illegal] illegal [lrange $illegal 0 4]"

# Supply connections
# Every supply pin of every instance sits on a supply net, and each supply
# net forms one grid.
set loose {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
                lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
}
check supply_pins [expr {![llength $loose]}] "[llength $loose] supply pins off the grid [lrange $loose 0 4]"
foreach net {VDD VSS} {
    set ok [expr {![catch {check_power_grid -net $net -floorplanning} message]}]
    check grid_$net $ok [expr {$ok ? "connected" : $message}]
}

puts "$passed passed, $failed failed"
if {$failed} {
    exit 1
}
