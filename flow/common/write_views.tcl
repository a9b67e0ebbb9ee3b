# -----------------------------------------------------------------------------
# write_views.tcl
# Abstract LEF and one-corner Liberty of a level
# -----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/util.tcl

# One corner per session: with several loaded, every view would get the
# slow clock-to-output, which hides hold misses at the top.
if {[llength $::env(CORNERS)] != 1} {
  error "write_views.tcl: give exactly one corner, not $::env(CORNERS)"
}
set view_corner $::env(CORNERS)

source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(VIEW_DB)
read_sdc $::env(VIEW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# Parasitics
set spef [file rootname $::env(VIEW_DB)].spef
if {[file exists $spef]} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}

# Clocks are propagated from the tree stage on, and the source latency stays
# out of the model because the top adds its own.
regexp {^(\d+)_} [file tail $::env(VIEW_DB)] -> stage
if {$stage >= 4} {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name $::env(DESIGN_NAME)_$view_corner \
  $::env(VIEW_DIR)/$::env(DESIGN_NAME)_$view_corner.lib

if {$view_corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$::env(DESIGN_NAME).lef
}
