# -----------------------------------------------------------------------------
# congestion_map.tcl
# Global-route congestion of a level as a grid file
# -----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(MAP_DB)
source $::env(PLATFORM_DIR)/setRC.tcl

# Same layers and derating as the flow's global route
source $::env(PLATFORM_DIR)/fastroute.tcl
if {[info exists ::env(PRE_GLOBAL_ROUTE_TCL)]} {
  source $::env(PRE_GLOBAL_ROUTE_TCL)
}
global_route -congestion_iterations 30

# Heat map of usage against capacity per gcell, all layers. The map is
# filled only with the GUI running, off screen in batch.
gui::set_heatmap Routing rebuild
gui::dump_heatmap Routing $::env(MAP_FILE)
if {![file exists $::env(MAP_FILE)] || [file size $::env(MAP_FILE)] == 0} {
  error "congestion_map.tcl: no heat map written to $::env(MAP_FILE)"
}
