# -----------------------------------------------------------------------------
# pre_global_route.tcl
# Layer capacity of dce_top for global route
# -----------------------------------------------------------------------------

# Pin access crowds M2 and M3 around the SRAM pins and the spine, so they
# are derated more than the platform's flat figure.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4 0.20
set_global_routing_layer_adjustment M5 0.15
set_global_routing_layer_adjustment M6 0.15
set_global_routing_layer_adjustment M7 0.15
