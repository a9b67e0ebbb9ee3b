# -----------------------------------------------------------------------------
# route_repair.tcl
# Routing ECO: nets under fresh checker markers routed again
# -----------------------------------------------------------------------------

# Runs on the ECO variant's 6_1_fill.odb after eco_vias.tcl. The router
# judges its result on its own model of the block, which the written
# database need not match, so its checker reads that database in a session
# of its own and lists every signal net at a marker; a second session
# routes those nets again while all other nets are held (eco_route.tcl).
# The router keeps the block that its checker read for the rest of a
# session, and a route called after the checker in the same session swept
# the whole top from the guides of every net (run top-route-12): hence two
# sessions. Make runs two rounds of find and route, and then a check.
#
# ROUTE_REPAIR_STEP find   checks, and lists the nets at the markers
# ROUTE_REPAIR_STEP route  routes the listed nets again
# ROUTE_REPAIR_STEP check  checks, and fails on any marker

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] eco_route.tcl]
read_db $::env(RESULTS_DIR)/6_1_fill.odb

set step $::env(ROUTE_REPAIR_STEP)
if {$step ni {find route check}} {
  error "route_repair.tcl: ROUTE_REPAIR_STEP must be find, route or check, not $step"
}
set stem route_repair_$::env(ROUTE_REPAIR_ROUND)
set nets_file  $::env(REPORTS_DIR)/${stem}_nets.txt
set boxes_file $::env(REPORTS_DIR)/${stem}_markers.txt

# Route: the listed nets and their neighbours are routed again with every
# other net held (eco_held_route), in a window 10 um wider on each side
# than their pins.
# Markers that the router leaves are judged by the next round's check.
if {$step eq "route"} {
  set channel [open $nets_file]
  set names [split [string trim [read $channel]] "\n"]
  close $channel
  set names [lsearch -all -inline -not $names {}]
  if {[llength $names] == 0} {
    puts "$stem: no net to route"
    exit
  }
  set nets {}
  foreach name $names {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
      error "route_repair.tcl: no net $name"
    }
    lappend nets $net
  }
  set channel [open $boxes_file]
  set markers [lsearch -all -inline -not [split [string trim [read $channel]] "\n"] {}]
  close $channel
  puts "$stem: routing [llength $nets] nets at [llength $markers] markers again"
  # Nets with a wire within ROUTE_REPAIR_REACH um of a marker are routed
  # again with the nets at the marker, so that the router can give out the
  # tracks there anew: in run top-route-12 the short's two nets alone,
  # routed again with all else held, left 5 shorts with their neighbours.
  eco_held_route $stem $nets 10.0 $markers $::env(ROUTE_REPAIR_REACH)
  eco_route_complete $stem
  orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
  exit
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Markers over the whole die
set report $::env(REPORTS_DIR)/${stem}_check.rpt
drt::check_drc -output_file $report -marker_name $stem

# The checker works in tiles of 7 global routing cells, and reports false
# spacing markers where a shape is cut off at a tile's edge. A short is an
# overlap and is always kept; other markers within 0.1 um of a tile edge are
# left to sign-off.
proc tile_edges {lines} {
  set edges {}
  for {set index 0} {$index < [llength $lines]} {incr index 7} {
    lappend edges [lindex $lines $index]
  }
  return $edges
}
set grid [$block getGCellGrid]
set tile_edges_x [tile_edges [$grid getGridX]]
set tile_edges_y [tile_edges [$grid getGridY]]
set edge_reach [expr {round(0.1 * $dbu)}]

proc near_edge {low high edges reach} {
  foreach edge $edges {
    if {$low - $reach <= $edge && $edge <= $high + $reach} {
      return 1
    }
  }
  return 0
}

# Report lines: "violation type: TYPE", "srcs: net:NAME ...", "bbox = (X1,
# Y1) - (X2, Y2) on Layer LAYER"
set channel [open $report]
set lines [split [read $channel] "\n"]
close $channel
set markers {}
set kind ""
set sources {}
foreach line $lines {
  set line [string trim $line]
  if {$line eq ""} {
    continue
  } elseif {[regexp {^violation type: (.+)$} $line -> kind]} {
    set sources {}
  } elseif {[regexp {^srcs:(.*)$} $line -> sources]} {
  } elseif {[regexp {^bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\) on Layer (\S+)$} \
               $line -> x1 y1 x2 y2 layer]} {
    lappend markers [list $kind $layer $x1 $y1 $x2 $y2 $sources]
  } else {
    error "route_repair.tcl: unparsed line in [file tail $report]: $line"
  }
}

# Signal nets at each marker that is kept
set nets {}
set boxes {}
set kept 0
foreach marker $markers {
  lassign $marker kind layer x1 y1 x2 y2 sources
  set box [lmap value [list $x1 $x2 $y1 $y2] {expr {round($value * $dbu)}}]
  if {$kind ne "Short" && ([near_edge {*}[lrange $box 0 1] $tile_edges_x $edge_reach] ||
                           [near_edge {*}[lrange $box 2 3] $tile_edges_y $edge_reach])} {
    puts "$stem: left to sign-off, on a tile edge: $kind on $layer at $x1 $y1 um: $sources"
    continue
  }

  # Names in the report keep their escapes
  set signal_nets {}
  foreach source $sources {
    if {![regexp {^net:(.+)$} $source -> name]} {
      continue
    }
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ {}} $name]]
    }
    # The list reading drops the report's escapes, and some nets keep them
    # in their names (lane_a_wr_entry\[35\] at the partition)
    if {$net eq "NULL"} {
      set net [$block findNet [string map {[ \\[ ] \\]} $name]]
    }
    if {$net eq "NULL"} {
      error "route_repair.tcl: no net $name"
    }
    if {[$net getSigType] ni {POWER GROUND}} {
      lappend signal_nets $net
    }
  }

  # Supply wires alone cannot be routed again
  if {[llength $signal_nets] == 0} {
    puts "$stem: left to sign-off, no signal net: $kind on $layer at $x1 $y1 um: $sources"
    continue
  }
  incr kept
  lappend nets {*}$signal_nets
  lappend boxes [list $x1 $y1 $x2 $y2]
  puts "$stem: $kind on $layer at $x1 $y1 um: $sources"
}
puts "$stem: [llength $markers] markers, $kept on signal nets away from tile edges or shorts"

if {$step eq "check" && $kept > 0} {
  error "route_repair.tcl: $kept markers left, see [file tail $report]"
}
set channel [open $nets_file w]
foreach net [lsort -unique $nets] {
  puts $channel [$net getName]
}
close $channel
set channel [open $boxes_file w]
puts $channel [join $boxes "\n"]
close $channel

# The route step uses the access points in the database (eco_route.tcl),
# and cells that the ECO swapped have none: the router stopped at DRT-0218
# on their nets. They are worked out here, for every cell, and written.
if {$kept > 0} {
  set access_args {}
  foreach {var option} {VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer
                        VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer} {
    if {[info exists ::env($var)] && $::env($var) ne ""} {
      lappend access_args $option $::env($var)
    }
  }
  pin_access {*}$access_args
  orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
}
