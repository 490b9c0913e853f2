# ==========================================================================
# final.tcl
# Final database, DEF and extracted timing
# ==========================================================================

set ::clock_tree_built 1
set timing_corners {slow fast}
set design_input $::env(BUILD_DIR)/6_4_fill.odb
source flow/load.tcl
source flow/report.tcl
source flow/clock.tcl
set reports $out/reports

# Checks
check_placement -verbose
check_antennas -report_file $reports/6_final_antennas.txt

# Database and DEF
# Both are written ahead of extraction, which drops the router's patches.
write_db $out/6_final.odb
write_def $out/6_final.def

# Extracted timing
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/6_final.spef
read_spef $out/6_final.spef
report_design_area
report_timing_summary 6_final
file delete $reports/6_final_clock_tree.txt
report_clock_tree $reports/6_final_clock_tree.txt "Clock tree with extracted parasitics"
