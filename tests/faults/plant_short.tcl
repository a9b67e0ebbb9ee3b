# -----------------------------------------------------------------------------
# plant_short.tcl
# Deliberate test bug: one M2 wire copied onto another net
# -----------------------------------------------------------------------------

# Reads RESULTS_DIR/6_1_fill.odb and writes it back with the first M2
# segment of one routed net drawn again on another net, a short that the
# routing repair's check must report.

source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(RESULTS_DIR)/6_1_fill.odb

set block [ord::get_db_block]
set m2 [[ord::get_db_tech] findLayer M2]

# First M2 segment of a net's wire
proc m2_segment {net} {
  global m2
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set points {}
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} {
      return {}
    }
    if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION ||
        $op == $odb::dbWireDecoder_SHORT || $op == $odb::dbWireDecoder_VWIRE} {
      set points {}
    }
    if {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      if {[$decoder getLayer] eq $m2} {
        lappend points [lrange [$decoder getPoint] 0 1]
        if {[llength $points] == 2 && [lindex $points 0] ne [lindex $points 1]} {
          return $points
        }
      } else {
        set points {}
      }
    }
  }
}

set victim ""
set aggressor ""
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} {
    continue
  }
  if {$victim eq ""} {
    set segment [m2_segment $net]
    if {[llength $segment] == 2} {
      set victim $net
    }
  } else {
    set aggressor $net
    break
  }
}
if {$aggressor eq ""} {
  error "plant_short.tcl: no two routed signal nets with M2 wiring"
}

set encoder [odb::dbWireEncoder]
$encoder append [$aggressor getWire]
$encoder newPath $m2 ROUTED
$encoder addPoint {*}[lindex $segment 0]
$encoder addPoint {*}[lindex $segment 1]
$encoder end
puts "plant_short: [$aggressor getName] drawn over [$victim getName] on M2 from [lindex $segment 0] to [lindex $segment 1]"
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
