# ==========================================================================
# verdict.tcl
# PASS and FAIL lines of the sign-off scripts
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

# A script that could not read its inputs has failed.
proc finish {} {
    puts "$::passed passed, $::failed failed"
    exit [expr {$::failed > 0 || $::passed == 0}]
}
