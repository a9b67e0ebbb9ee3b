# -----------------------------------------------------------------------------
# post_global_route.tcl
# Setup and fast-corner hold repair of dce_top on global-route parasitics,
# sourced by grt_hold.tcl
# -----------------------------------------------------------------------------

# The flow's own hold repair at global route estimates every net it touches
# by routing it again, and managed only 230 of its iterations in a quarter
# of an hour (run top-route-3). Here the global-route parasitics of every
# net are written once as SPEF and read back, and only the nets that the
# repair changes are estimated from placement, so that each move is cheap.
# On the global route of top-route-3 this took fast hold from -36.7 ps on
# 1,248 endpoints to +4.1 ps, read again on global-route parasitics, with
# 943 hold buffers in 14 min and setup unchanged (trial top-grt-hold-1).
# The new and resized cells are legalized around the others,
# which stay where they are, and only the nets that changed are routed
# again.

set spef_stem [file join $::env(RESULTS_DIR) 5_1_grt_hold]

proc hold_figures {label} {
  # Each slack is read at once: the next query frees the path ends of the
  # one before, and reading them afterwards stopped the session on signal 11
  # (run top-route-4).
  set hold [lindex [find_timing_paths -path_delay min -scenes fast -sort_by_slack] 0]
  if {$hold eq ""} {
    error "post_global_route.tcl: no timed path at the fast corner"
  }
  set hold_slack [sta::time_sta_ui [$hold slack]]
  set setup [lindex [find_timing_paths -path_delay max -scenes slow -sort_by_slack] 0]
  if {$setup eq ""} {
    error "post_global_route.tcl: no timed path at the slow corner"
  }
  set setup_slack [sta::time_sta_ui [$setup slack]]
  puts [format "hold repair: %s: hold at fast %.2f ps, setup at slow %.2f ps" $label $hold_slack $setup_slack]
}

# Parasitics: global route for every net, placement for the changed ones
estimate_parasitics -global_routing -spef_file ${spef_stem}.spef
estimate_parasitics -placement
proc read_grt_spef {} {
  global spef_stem
  foreach corner {slow fast} {
    set spef_file ${spef_stem}_${corner}.spef
    if {![file exists $spef_file]} {
      error "post_global_route.tcl: estimate_parasitics wrote no $spef_file"
    }
    read_spef -corner $corner $spef_file
  }
}
read_grt_spef

# The SDC that the step wrote names, for each port budget, the register
# that was nearest the mean clock arrival after the tree, on placement
# parasitics. On global-route parasitics the mean moves: on top-route-4 this
# session read the fab*_ready setup 11.6 ps better than the flow's report,
# which reads the project's SDC afresh (-33.6 against -45.2 ps). So the
# project's SDC is read again here, then the parasitics for its port loads.
source $::env(TOP_TREE_SDC)
set_propagated_clock [all_clocks]
read_grt_spef
hold_figures "before, global-route parasitics"

source [file join [file dirname [info script]] .. common changed_cells.tcl]
set masters_before [cell_masters]

global_route -start_incremental

# The flow bars the platform's hold-buffer cells (HB*xp67) with every *xp*
# cell; hold repair may use them, as in the tree step.
# Setup first, against the budgets as sign-off places them, so that the
# hold repair after it guards the slack that the layout really has
repair_timing -setup -max_buffer_percent 5
hold_figures "after the setup repair, estimates for changed nets"

unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
# The hold repair keeps TOP_GRT_HOLD_SETUP_GUARD of setup slack, since it
# reads the nets it changes on placement estimates (flow.mk)
repair_timing -hold -hold_margin $::env(TOP_GRT_HOLD_REPAIR_MARGIN) \
  -setup_margin $::env(TOP_GRT_HOLD_SETUP_GUARD) -max_buffer_percent 5
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]

set changed [changed_cells $masters_before]
puts "hold repair: [llength $changed] new or resized cells"

# Only the new and resized cells move
legalize_changed $changed

global_route -end_incremental \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_hold_repair.rpt

# Figures and guides of the repaired global route
estimate_parasitics -global_routing
hold_figures "after, global-route parasitics"
write_guides $::env(RESULTS_DIR)/route.guide
