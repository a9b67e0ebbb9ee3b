# -----------------------------------------------------------------------------
# tree_trial.tcl
# Clock tree trial of one level: the tree alone on the placed database
# -----------------------------------------------------------------------------
#
# Builds the level's clock tree from 3_place.odb with the tree builder's
# arguments in TRIAL_CTS_ARGS, after the level's own PRE_CTS_TCL, and reports
# the core_clk arrivals at the slow corner on placement estimates (no
# legalization, no timing repair, no port clock step). At the top, the
# partition branch of partition_clocks.tcl is built and balanced as in the
# flow. TRIAL_SWAPS lists pairs of masters (from, to) swapped ahead of the
# tree. The figures are for comparing trials with each other: they are not
# those of the flow's tree stage. Lines of the report start with TRIAL.
#
# Run through the flow's run target, on a work folder that holds a copy of
# the level's 3_place.odb and 3_place.sdc, for example:
#   make -C $FLOW_HOME DESIGN_CONFIG=$PWD/flow/dce_port/backend.mk \
#     WORK_HOME=<folder> NUM_CORES=1 DONT_USE_CELLS='...' run \
#     RUN_SCRIPT=$PWD/scripts/tree_trial.tcl RUN_LOG_NAME_STEM=trial \
#     TRIAL_CTS_ARGS='-sink_clustering_enable -repair_clock_nets ...'
# (the top also needs PORT_VIEWS, as its flow does).

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(PRE_CTS_TCL)

set block [ord::get_db_block]
if {[info exists ::env(TRIAL_SWAPS)]} {
  foreach {from to} $::env(TRIAL_SWAPS) {
    set count 0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq $from} {
        replace_cell [$inst getName] $to
        incr count
      }
    }
    puts "TRIAL swap $from -> $to: $count cells"
  }
}
repair_clock_inverters
set_dont_use $::env(DONT_USE_CELLS)
puts "TRIAL arguments: $::env(TRIAL_CTS_ARGS)"
clock_tree_synthesis {*}$::env(TRIAL_CTS_ARGS)

set top [expr {$::env(DESIGN_NAME) eq "dce_top"}]
set ::clock_tree_built 1
if {$top} {
  unset_case_analysis [get_ports scan_mode]
  unset_case_analysis [get_ports scan_en]
  source $::env(TOP_TREE_SDC)
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  source $::env(TOP_FLOW_DIR)/partition_clocks.tcl
  source $::env(TOP_TREE_SDC)
} else {
  source $::env(PORT_TREE_SDC)
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set_case_analysis 0 [get_ports scan_mode]

proc summary {label pins} {
  set values {}
  foreach pin $pins {
    lappend values [get_property $pin arrival_max_rise]
  }
  if {$values eq {}} {
    error "tree_trial.tcl: no sinks for $label"
  }
  set values [lsort -real $values]
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  puts [format "TRIAL %-22s sinks %5d  late arrival min %6.1f  mean %6.1f  max %6.1f ps" \
    $label [llength $values] [lindex $values 0] [expr {$sum / [llength $values]}] [lindex $values end]]
}

# Registers of the level itself, by unit at the top
set units {}
foreach pin [all_registers -clock core_clk -clock_pins] {
  set name [get_full_name $pin]
  if {[string match u_port* $name]} {
    continue
  }
  set unit all
  if {$top && [regexp {^(u_[a-z_]+)} $name -> unit]} {
    regsub {\d+$} $unit {} unit
  }
  dict lappend units $unit $pin
  dict lappend units "core_clk registers" $pin
}
dict for {unit pins} $units {
  if {$unit ne "all"} {
    summary $unit $pins
  }
}
if {$top} {
  set pins {}
  foreach index {0 1 2 3 4 5 6 7} {
    lappend pins [get_pins u_port$index/core_clk]
  }
  summary "partition clock pins" $pins
} else {
  foreach clock {lane_a_clk lane_b_clk} {
    summary $clock [all_registers -clock $clock -clock_pins]
  }
}

set buffers 0
foreach inst [$block getInsts] {
  if {[regexp {^(clkbuf|delaybuf)} [$inst getName]]} {
    incr buffers
  }
}
puts "TRIAL clock buffers $buffers"
