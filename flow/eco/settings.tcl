# ==========================================================================
# settings.tcl
# Release 1.4 metal-only ECO settings
# ==========================================================================

# Patch
set eco_max_fanout         8

# Routing of the patch nets
# The patch routes on Metal2 and Metal3 alone, with the top's own
# adjustments there. With Metal4 open, the router reached some far gates
# on Metal3 from a Metal4 hop at the driver, which broke the antenna ratio
# on four nets to the hub group, and jumpers did not mend them.
set eco_signal_layers      {Metal2 Metal3}
set eco_layer_adjustments  {Metal2 0.65 Metal3 0.50}
set eco_route_iterations   64
set eco_antenna_rounds     3
set eco_antenna_iterations 5
set eco_antenna_margin     10
