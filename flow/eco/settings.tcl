# ==========================================================================
# settings.tcl
# Release 1.4 metal-only ECO settings
# ==========================================================================

# Patch
set eco_max_fanout         8

# Routing of the patch nets
# Metal5 and the layers above keep the start's wires, so the patch routes
# on Metal2 to Metal4 alone, with the top's own adjustments there.
set eco_signal_layers      {Metal2 Metal4}
set eco_layer_adjustments  {Metal2 0.65 Metal3 0.50 Metal4 0.15}
set eco_route_iterations   6
