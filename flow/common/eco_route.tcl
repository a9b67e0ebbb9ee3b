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
proc eco_detailed_route {stem {max_retries 3} {extra_args {}}} {
  set drc_report $::env(REPORTS_DIR)/${stem}_drc.rpt
  set route_log  $::env(REPORTS_DIR)/${stem}_route.txt
  set route_args [list -output_drc $drc_report -verbose 1 \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) {*}$extra_args]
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
  eco_route_complete $stem
}

# Fails unless every net is routed and no antenna rule is broken
proc eco_route_complete {stem} {
  if {![design_is_routed]} {
    error "$stem: nets left unrouted"
  }
  if {[check_antennas -report_file $::env(REPORTS_DIR)/${stem}_antennas.log]} {
    error "$stem: antenna violations, see ${stem}_antennas.log"
  }
}

# Held route: only the given nets are routed again, in a block where every
# other net stands still. On the routed top, the router called on a few
# unrouted nets swept the whole die from the guides of every net: in run
# top-route-12 its first iteration read 1,543 markers where the checker had
# found one short, each sweep took about 15 minutes, and it stopped twice at
# DRT-1231 on untouched scan enable pins. Here every other signal net is made
# special for the session, so that the router neither routes it nor needs
# access to its pins: a net whose pins' box reaches into the window around
# the given nets (their pins' box grown by margin_um) keeps its wires as special
# wires, which the router and the global router take as fixed shapes; the
# rest are left out. Their guides are dropped, since the router reads the
# guides of every net, and their own wires are detached from them, since
# the router destroys the wires of special nets. Afterwards the special
# wires are removed, each net is made regular again and its wires attached
# again; the step fails if any of them changed. What the router leaves is judged by the
# routing repair's check of the whole die in a session of its own.
proc eco_held_route {stem nets margin_um markers reach_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set margin [expr {round($margin_um * $dbu)}]
  set reach  [expr {round($reach_um * $dbu)}]

  # Nets with a wire within reach of a marker are routed again as well, so
  # that the router can give the tracks there out anew
  set targets [dict create]
  foreach net $nets {
    dict set targets [$net getName] $net
  }
  set areas [lmap marker $markers {
    lassign $marker x1 y1 x2 y2
    list [expr {round($x1 * $dbu) - $reach}] [expr {round($y1 * $dbu) - $reach}] \
         [expr {round($x2 * $dbu) + $reach}] [expr {round($y2 * $dbu) + $reach}]
  }]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $targets [$net getName]] || [$net getWire] eq "NULL"} {
      continue
    }
    set term [$net getTermBBox]
    set term [list [$term xMin] [$term yMin] [$term xMax] [$term yMax]]
    if {![boxes_meet $term $areas 0]} {
      continue
    }
    foreach shape [wire_shapes [$net getWire]] {
      if {[boxes_meet [lrange $shape 1 4] $areas 0]} {
        dict set targets [$net getName] $net
        break
      }
    }
  }
  puts "$stem: [dict size $targets] nets routed again, [llength $nets] of them at markers"

  # Window around the pins of the nets routed again
  set boxes {}
  dict for {name net} $targets {
    set box [$net getTermBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set wx1 [expr {[tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]] - $margin}]
  set wy1 [expr {[tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]] - $margin}]
  set wx2 [expr {[tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]] + $margin}]
  set wy2 [expr {[tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]] + $margin}]
  puts [format "%s: window %.3f %.3f %.3f %.3f um" $stem \
    [expr {double($wx1) / $dbu}] [expr {double($wy1) / $dbu}] \
    [expr {double($wx2) / $dbu}] [expr {double($wy2) / $dbu}]]
  set window [list [list $wx1 $wy1 $wx2 $wy2]]

  # Every other signal net made special, its wires in the window held
  set others {}
  set counts [dict create]
  set wires [dict create]
  set held 0
  set shapes 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $targets [$net getName]]} {
      continue
    }
    lappend others $net
    $net clearGuides
    $net setSpecial
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    dict set counts [$net getName] [$wire count]
    dict set wires [$net getName] $wire
    set box [$net getTermBBox]
    if {![boxes_meet [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $window 0]} {
      $wire detach
      continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    foreach shape [wire_shapes $wire] {
      if {[lindex $shape 0] eq "via"} {
        lassign $shape kind x y - - via
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        lassign $shape layer x1 y1 x2 y2
        odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 NONE
      }
      incr shapes
    }
    $wire detach
    incr held
  }
  puts "$stem: [llength $others] other nets made special, $held of them held in the window ($shapes shapes)"

  # The given nets alone are routed: global route for their guides, then
  # the router with the flow's settings
  dict for {name net} $targets {
    eco_unroute $net
  }
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  global_route -allow_congestion -verbose
  # The router's pin access leaves the pins of special nets without access
  # points, and writing them back then stopped the session on signal 11, so
  # the access points that the route stage wrote are used
  set drc_report [eco_detailed_route $stem 0 -no_pin_access]

  # The other nets made regular again, with their own wires unchanged
  set changed 0
  foreach net $others {
    $net destroySWires
    $net clearSpecial
    set name [$net getName]
    if {[dict exists $wires $name]} {
      [dict get $wires $name] attach $net
      set wire [$net getWire]
      set now [expr {$wire eq "NULL" ? "none" : [$wire count]}]
      if {$now ne [dict get $counts $name]} {
        puts "$stem: the wires of $name changed: [dict get $counts $name] to $now"
        incr changed
      }
    }
  }
  if {$changed} {
    error "$stem: the router changed the wires of $changed held nets"
  }
  return $drc_report
}

# Shapes of a wire: {LAYER x1 y1 x2 y2} for a segment, {via x y x y VIA}
# for a via at x y
proc wire_shapes {wire} {
  set shapes {}
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set iterator [odb::dbWirePathItr]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lappend shapes [list via $x $y $x $y $via]
      } else {
        lappend shapes [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return $shapes
}

# Whether a box {x1 y1 x2 y2} meets any of a list of boxes
proc boxes_meet {box boxes reach} {
  lassign $box x1 y1 x2 y2
  foreach other $boxes {
    lassign $other ox1 oy1 ox2 oy2
    if {$x1 <= $ox2 + $reach && $ox1 <= $x2 + $reach && $y1 <= $oy2 + $reach && $oy1 <= $y2 + $reach} {
      return 1
    }
  }
  return 0
}
