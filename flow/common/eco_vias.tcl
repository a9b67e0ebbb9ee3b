# -----------------------------------------------------------------------------
# eco_vias.tcl
# Routing ECO: router V1 cuts moved away from the cells' own V1 cuts
# -----------------------------------------------------------------------------

# Runs on the ECO variant's 6_1_fill.odb after the threshold-voltage swaps
# of make port-eco and make top-eco.
# via_spacing.py lists every router V1 cut closer than 23 nm corner to
# corner to a V1 inside a cell (rule V1.S.2, which the router does not
# know, since the technology LEF gives it 18 nm). Each such cut gets a V1
# obstruction of its own size, its nets are routed again from an
# incremental global route, and the obstructions are removed. The database
# is then listed again, and the step fails if a cut is left.
#
# The router can stop at DRT-1231 (no access point) on a pin whose net the
# step did not touch (run port-route-8, section 3). That pin's net is then
# unrouted too, and the router is called again; called a second time in a
# session, it routes the whole block again from the guides, with the
# obstructions in place (33 min on 8 threads in that trial, 0 markers and no
# cut left).

source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(RESULTS_DIR)/6_1_fill.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set v1 [[ord::get_db_tech] findLayer V1]
set script [file join [file dirname [info script]] via_spacing.py]
set lefs [concat [glob $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef] \
                 [glob $::env(PLATFORM_DIR)/lef/asap7sc7p5t_DFF*.lef]]
set drc_report $::env(REPORTS_DIR)/eco_vias_drc.rpt
# Router retries after DRT-1231 before the step gives up
set max_retries 3

proc list_cuts {label} {
  global script lefs
  set def_file $::env(RESULTS_DIR)/eco_vias_$label.def
  set out_file $::env(REPORTS_DIR)/eco_vias_$label.txt
  write_def $def_file
  puts [exec python3 $script $def_file $out_file {*}$lefs]
  file delete $def_file
  set channel [open $out_file]
  set rows [split [string trim [read $channel]] "\n"]
  close $channel
  return [lsearch -all -inline -not $rows {}]
}

# The net of the pin named in a router error line, "[ERROR DRT-1231] Pin
# INST/PIN does not have access point"
proc error_net {message} {
  global block
  if {[regexp {Pin (\S+)/([^/\s(]+) does not} $message -> inst_name pin_name]} {
    foreach name [list $inst_name [string map {\\ {}} $inst_name]] {
      set inst [$block findInst $name]
      if {$inst ne "NULL"} {
        set iterm [$inst findITerm $pin_name]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
          return [$iterm getNet]
        }
      }
    }
  }
  error "eco_vias.tcl: no net found in the router's message: $message"
}

proc unroute {net} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

set cuts [list_cuts before]
if {[llength $cuts] == 0} {
  puts "eco_vias: no router V1 cut under 23 nm from a cell's V1"
  exit
}

set obstructions {}
set nets {}
foreach row $cuts {
  lassign $row net_name x y distance
  puts "eco_vias: $net_name at ($x, $y), $distance nm"
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "eco_vias.tcl: no net $net_name"
  }
  set cx [expr {round($x * $dbu)}]
  set cy [expr {round($y * $dbu)}]
  set half [expr {round(0.009 * $dbu)}]
  lappend obstructions [odb::dbObstruction_create $block $v1 \
    [expr {$cx - $half}] [expr {$cy - $half}] [expr {$cx + $half}] [expr {$cy + $half}]]
  lappend nets $net
}

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental
foreach net [lsort -unique $nets] {
  unroute $net
}
global_route -end_incremental

# The flow's own router settings (detail_route.tcl of the platform flow)
set route_args [list -output_drc $drc_report -verbose 1 \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)]
foreach {var option} {VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer
                      VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer
                      OR_SEED -or_seed OR_K -or_k} {
  if {[info exists ::env($var)] && $::env($var) ne ""} {
    lappend route_args $option $::env($var)
  }
}

# The router's error carries only its code, so its lines are also written
# to a file, from which the failing pin is read.
set route_log $::env(REPORTS_DIR)/eco_vias_route.txt
set tries 0
while {1} {
  utl::teeFileBegin $route_log
  set failed [catch {detailed_route {*}$route_args} message]
  utl::teeFileEnd
  if {!$failed} {
    break
  }
  incr tries
  puts "eco_vias: router stopped (try $tries): $message"
  if {![string match {*DRT-1231*} $message] || $tries > $max_retries} {
    error "eco_vias.tcl: detailed route failed: $message"
  }
  set channel [open $route_log]
  set lines [lsearch -all -inline [split [read $channel] "\n"] {*DRT-1231*}]
  close $channel
  if {[llength $lines] == 0} {
    error "eco_vias.tcl: no DRT-1231 line in $route_log"
  }
  set net [error_net [lindex $lines end]]
  puts "eco_vias: unrouting [$net getName] and routing again"
  unroute $net
}

foreach obstruction $obstructions {
  odb::dbObstruction_destroy $obstruction
}

set left [list_cuts after]
if {[llength $left] > 0} {
  error "eco_vias.tcl: [llength $left] router V1 cuts still under 23 nm from a cell's V1"
}
if {[file size $drc_report] > 0} {
  error "eco_vias.tcl: detailed route left markers, see eco_vias_drc.rpt"
}
if {![design_is_routed]} {
  error "eco_vias.tcl: nets left unrouted"
}
if {[check_antennas -report_file $::env(REPORTS_DIR)/eco_vias_antennas.log]} {
  error "eco_vias.tcl: antenna violations, see eco_vias_antennas.log"
}
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
