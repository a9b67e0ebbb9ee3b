# -----------------------------------------------------------------------------
# eco_route.tcl
# Shared steps of the routing ECOs
# -----------------------------------------------------------------------------

# Unroute
proc eco_unroute {net} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# The net of the pin named in a router error line, "[ERROR DRT-1231] Pin
# INST/PIN does not have access point"
proc eco_error_net {message} {
  set block [ord::get_db_block]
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
  error "eco_route.tcl: no net found in the router's message: $message"
}

# Incremental global route of the nets whose wires are destroyed
proc eco_global_route {nets} {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  global_route -start_incremental
  foreach net [lsort -unique $nets] {
    eco_unroute $net
  }
  global_route -end_incremental
}

# Detailed route with the flow's own settings (detail_route.tcl of the
# platform flow). The router can stop at DRT-1231 (no access point) on a
# pin whose net the ECO did not touch (run port-route-8, section 3). That
# pin's net is then unrouted too, and the router is called again; called a
# second time in a session, it routes the whole block again from the
# guides. The router's error carries only its code, so its lines are also
# written to a file, from which the failing pin is read.
proc eco_detailed_route {stem {max_retries 3}} {
  set drc_report $::env(REPORTS_DIR)/${stem}_drc.rpt
  set route_log  $::env(REPORTS_DIR)/${stem}_route.txt
  set route_args [list -output_drc $drc_report -verbose 1 \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)]
  foreach {var option} {VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer
                        VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer
                        OR_SEED -or_seed OR_K -or_k} {
    if {[info exists ::env($var)] && $::env($var) ne ""} {
      lappend route_args $option $::env($var)
    }
  }

  set tries 0
  while {1} {
    utl::teeFileBegin $route_log
    set failed [catch {detailed_route {*}$route_args} message]
    utl::teeFileEnd
    if {!$failed} {
      break
    }
    incr tries
    puts "$stem: router stopped (try $tries): $message"
    if {![string match {*DRT-1231*} $message] || $tries > $max_retries} {
      error "$stem: detailed route failed: $message"
    }
    set channel [open $route_log]
    set lines [lsearch -all -inline [split [read $channel] "\n"] {*DRT-1231*}]
    close $channel
    if {[llength $lines] == 0} {
      error "$stem: no DRT-1231 line in $route_log"
    }
    set net [eco_error_net [lindex $lines end]]
    puts "$stem: unrouting [$net getName] and routing again"
    eco_unroute $net
  }
  return $drc_report
}

# Fails unless the router left no marker, every net is routed and no
# antenna rule is broken
proc eco_route_clean {stem drc_report} {
  if {[file size $drc_report] > 0} {
    error "$stem: detailed route left markers, see [file tail $drc_report]"
  }
  if {![design_is_routed]} {
    error "$stem: nets left unrouted"
  }
  if {[check_antennas -report_file $::env(REPORTS_DIR)/${stem}_antennas.log]} {
    error "$stem: antenna violations, see ${stem}_antennas.log"
  }
}
