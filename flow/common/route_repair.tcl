# -----------------------------------------------------------------------------
# route_repair.tcl
# Routing ECO: nets under fresh checker markers routed again
# -----------------------------------------------------------------------------

# Runs on the ECO variant's 6_1_fill.odb after eco_vias.tcl. The router
# judges its result on its own model of the block, which the written
# database need not match, so its checker reads that database in a session
# of its own, and every signal net at a marker is routed again from an
# incremental global route. Make runs two repair rounds and then a check.
#
# ROUTE_REPAIR_STEP repair  checks, and routes the nets at the markers again
# ROUTE_REPAIR_STEP check   checks, and fails on any marker

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] eco_route.tcl]
read_db $::env(RESULTS_DIR)/6_1_fill.odb

set step $::env(ROUTE_REPAIR_STEP)
if {$step ni {repair check}} {
  error "route_repair.tcl: ROUTE_REPAIR_STEP must be repair or check, not $step"
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Markers over the whole die
set stem route_repair_$::env(ROUTE_REPAIR_ROUND)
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
  puts "$stem: $kind on $layer at $x1 $y1 um: $sources"
}
puts "$stem: [llength $markers] markers, $kept on signal nets away from tile edges or shorts"

if {$kept == 0} {
  exit
}
if {$step eq "check"} {
  error "route_repair.tcl: $kept markers left, see [file tail $report]"
}
set nets [lsort -unique $nets]

# Repair
puts "$stem: routing [llength $nets] nets again"
eco_global_route $nets
set drc_report [eco_detailed_route $stem]
eco_route_clean $stem $drc_report
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
