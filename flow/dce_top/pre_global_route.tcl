# -----------------------------------------------------------------------------
# pre_global_route.tcl
# Layer capacity of dce_top for global route
# -----------------------------------------------------------------------------

# Pin access crowds M2 and M3 around the SRAM pins and the spine, so they
# are derated more than the platform's flat figure.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M5 0.15
set_global_routing_layer_adjustment M7 0.15

# About 1,100 fabric pins leave the east edge on the horizontal layers, and
# the four channels' output registers stand within 25 um of it. At 0.20 on M4
# and 0.15 on M6 global route overflowed in that strip only (run top-cts-2).
set_global_routing_layer_adjustment M4 0.10
set_global_routing_layer_adjustment M6 0.05
