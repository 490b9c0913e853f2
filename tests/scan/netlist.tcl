# ==========================================================================
# netlist.tcl
# Netlist of a placed level for the scan flush
# ==========================================================================

read_db $::env(BUILD_DIR)/$::env(STAGE).odb
write_verilog $::env(NETLIST)
