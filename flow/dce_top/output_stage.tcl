# -----------------------------------------------------------------------------
# output_stage.tcl
# Fabric output stages moved beside their pins
# -----------------------------------------------------------------------------

# Left free, global placement pulled each channel's skid and output registers
# up to 60 um west toward the spine, and the long nets to the pins missed the
# 375 ps output budget. Before repair, every cell of the stage, which synthesis
# keeps as its own module, and the inverters and buffers between it and the
# pins are moved into a band at the east edge across the span of the channel's
# own pins, so that repair buffers the spine side instead. A fence was tried
# first and made global placement diverge (GPL-0304) in regions this narrow.
# At a band density of 0.45 global route overflowed in the bands only, all 401
# overflowing cells between x 400 and 420 um after five extra iterations, and
# ended with 1,712 full cells there (run top-route-1): the bands are filled to
# 0.30, which makes them half as deep again.
set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set core    [$block getCoreArea]
set site    [expr {round(0.054 * $dbu)}]
set row     [expr {round(0.270 * $dbu)}]
set density 0.30

proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return ""
}

for {set channel 0} {$channel < 4} {incr channel} {
  set pin_low  ""
  set pin_high ""
  array unset target
  set members {}

  # Pins, and the repeaters and registers that sit next to each
  foreach bterm [$block getBTerms] {
    if {![string match fab${channel}_* [$bterm getName]]} continue
    set box [$bterm getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set pin_low  [expr {$pin_low  eq "" ? [$box yMin] : min($pin_low,  [$box yMin])}]
    set pin_high [expr {$pin_high eq "" ? [$box yMax] : max($pin_high, [$box yMax])}]

    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    if {[$bterm getIoType] eq "INPUT"} {
      foreach iterm [$net getITerms] {
        set target([$iterm getInst]) $y
      }
      continue
    }
    set inst [net_driver $net]
    for {set level 0} {$level < 6 && $inst ne ""} {incr level} {
      set target($inst) $y
      if {![is_repeater $inst]} break
      set net [input_net $inst]
      if {$net eq ""} break
      set inst [net_driver $net]
    }
  }
  if {$pin_low eq ""} {
    error "output_stage.tcl: no pin of channel $channel"
  }

  foreach inst [$block getInsts] {
    if {[string match u_drain${channel}.u_output/* [$inst getName]] || [info exists target($inst)]} {
      if {[$inst isFixed]} continue
      lappend members $inst
    }
  }
  if {[llength $members] < 300} {
    error "output_stage.tcl: only [llength $members] output stage cells in channel $channel"
  }

  # Cells tied to a pin keep its height, the rest keep their own in the span
  set order {}
  set area 0.0
  foreach inst $members {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
    if {[info exists target($inst)]} {
      set y $target($inst)
    } else {
      set y [expr {min(max([lindex [$inst getLocation] 1], $pin_low), $pin_high)}]
    }
    lappend order [list $inst $y]
  }
  set order [lsort -integer -index 1 $order]

  # Band at the east edge, filled row by row from the south
  set span     [expr {$pin_high - $pin_low}]
  set depth    [expr {int(ceil($area / $density / $span / $site)) * $site}]
  set west     [expr {[$core xMax] - $depth}]
  set rows     [expr {max(1, $span / $row)}]
  set per_row  [expr {int(ceil([llength $order] / double($rows)))}]
  set step_x   [expr {$depth / $per_row}]
  set index 0
  foreach entry $order {
    set inst [lindex $entry 0]
    set x [expr {$west + ($index % $per_row) * $step_x}]
    set x [expr {min($x, [$core xMax] - [[$inst getMaster] getWidth])}]
    set y [expr {$pin_low + ($index / $per_row) * $row}]
    $inst setLocation $x $y
    incr index
  }
  puts [format "output_stage: channel %d, %d cells moved into %.1f x %.1f um at x %.1f, y %.1f" \
    $channel [llength $members] [expr {$depth / double($dbu)}] [expr {$span / double($dbu)}] \
    [expr {$west / double($dbu)}] [expr {$pin_low / double($dbu)}]]
}
