# -----------------------------------------------------------------------------
# pre_global_route.tcl
# Layer capacity of dce_port for global route
# -----------------------------------------------------------------------------

# Pin access crowds M2 and M3, so they are derated more than the platform's
# flat 0.25 and M4 and M5 less. The detailed router then starts from fewer
# wires on the lower layers.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4 0.20
set_global_routing_layer_adjustment M5 0.15
