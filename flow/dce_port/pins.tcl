# -----------------------------------------------------------------------------
# pins.tcl
# Pin placement of dce_port by interface
# -----------------------------------------------------------------------------

# Port names that match, buses in bit order
proc port_pins {args} {
  set names {}
  foreach pattern $args {
    set matched {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend matched [$bterm getName]
      }
    }
    if {$matched eq {}} {
      error "pins.tcl: no port matches $pattern"
    }
    lappend names {*}[lsort -dictionary $matched]
  }
  return $names
}

# Edge interval from fractions of the edge, inside the corner keep-out
proc edge_span {side low high} {
  set height [expr {[[[ord::get_db_block] getDieArea] dy] / 1000.0}]
  set keep   $::env(PORT_PIN_CORNER_KEEPOUT)
  set start [expr {max($keep, $low * $height)}]
  set end   [expr {min($height - $keep, $high * $height)}]
  return [format "%s:%.3f-%.3f" $side $start $end]
}

# -----------------------------------------------------------------------------
# West edge: lanes in PHY order from the south
# -----------------------------------------------------------------------------

# Each lane clock sits in the middle of its word so its tree starts central
set lane_a [port_pins lane_a_valid lane_a_ctrl]
lappend lane_a {*}[lrange [port_pins lane_a_data*] 0 31]
lappend lane_a {*}[port_pins lane_a_clk lane_a_rst_n]
lappend lane_a {*}[lrange [port_pins lane_a_data*] 32 63]
set_io_pin_constraint -pin_names $lane_a -region [edge_span left 0.0 0.48] -group -order

set lane_b [port_pins lane_b_valid lane_b_ctrl]
lappend lane_b {*}[lrange [port_pins lane_b_data*] 0 31]
lappend lane_b {*}[port_pins lane_b_clk lane_b_rst_n]
lappend lane_b {*}[lrange [port_pins lane_b_data*] 32 63]
set_io_pin_constraint -pin_names $lane_b -region [edge_span left 0.52 1.0] -group -order

# -----------------------------------------------------------------------------
# East edge: staging write, core controls, credits and status, test
# -----------------------------------------------------------------------------

set staging [port_pins stg_wr_en stg_wr_row* stg_wr_copy* stg_wr_chunk* stg_wr_data*]
set_io_pin_constraint -pin_names $staging -region [edge_span right 0.0 0.70] -group -order

set core [port_pins core_clk core_rst_n cfg_enable slot_free*]
set_io_pin_constraint -pin_names $core -region [edge_span right 0.72 0.78] -group -order

set credit [port_pins crd_flit crd_slot* crd_link_up sts_*]
set_io_pin_constraint -pin_names $credit -region [edge_span right 0.80 0.88] -group -order

set test [port_pins scan_clk scan_mode scan_en scan_in* scan_out*]
set_io_pin_constraint -pin_names $test -region [edge_span right 0.90 1.0] -group -order

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

# Side pins are horizontal, so they go on M4, the top signal layer below M5.
place_pins -hor_layers M4 -ver_layers M5 \
  -corner_avoidance $::env(PORT_PIN_CORNER_KEEPOUT) -min_distance 2 -min_distance_in_tracks
