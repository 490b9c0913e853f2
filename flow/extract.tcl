# ==========================================================================
# extract.tcl
# Extracted parasitics of a routed database, in a session of its own
# ==========================================================================
#
# Extraction changes the open database's wires (it drops the router's
# patches, and a later detailed route finds wires it cannot read), so a
# stage that goes on to edit the database reads the SPEF that this session
# writes. Inputs: EXTRACT_INPUT, the database, and EXTRACT_SPEF, the SPEF.

set design_input $::env(EXTRACT_INPUT)
source flow/load.tcl
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
