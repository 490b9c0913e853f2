# ==========================================================================
# abstract.tcl
# Abstract LEF of one level for hand-off
# ==========================================================================

# Every layer that the level occupies is obstructed over the whole core,
# TopMetal2 straps included, and the supply pins are kept.
read_db $::env(BUILD_DIR)/6_final.odb
write_abstract_lef -bloat_occupied_layers $::env(VIEWS)/$::env(LEVEL).lef

# Antenna figures of the pins
set ::env(ANTENNA_DATABASE) $::env(BUILD_DIR)/6_final.odb
set ::env(ANTENNA_LEF)      $::env(VIEWS)/$::env(LEVEL).lef
exec openroad -python -exit -no_splash flow/lef_antenna.py >@stdout 2>@stderr
