# -----------------------------------------------------------------------------
# pin_place.tcl
# Top pins placed from the partitions and the data flow
# -----------------------------------------------------------------------------

set block [ord::get_db_block]
set die   [$block getDieArea]
set dbu   [$block getDbUnitsPerMicron]
set die_east  [expr {[$die xMax] / double($dbu)}]
set notch_x   $::env(LONG_LEG_WIDTH)
set notch_y   $::env(SHORT_LEG_HEIGHT)
set ::placed   {}
set ::pin_length 0.192

# Pins on a vertical edge use M4 and M6, on a horizontal edge M5, at the
# layer's own width. A pin is centred on its location, so it is moved inward
# by half its length from the edge point given, and onto the nearest track
# of its layer. Off their tracks (run top-route-6), the router reached 661
# east-edge M6 pins through a jog on M7 whose two V6 cuts stood closer than
# the deck allows (V6.S.1-2-3), which it did not flag.
set ::used_tracks {}
proc on_track {layer axis value edge} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set grid  [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set coords [expr {$axis eq "y" ? [$grid getGridY] : [$grid getGridX]}]
  set target [expr {round($value * $dbu)}]
  set best ""
  foreach coord $coords {
    if {$best eq "" || abs($coord - $target) < abs($best - $target)} {
      set best $coord
    }
    if {$coord > $target} break
  }
  if {[dict exists $::used_tracks $edge $layer $best]} {
    error "pin_place.tcl: two pins on the $layer track at [expr {$best / double($dbu)}] um of one edge"
  }
  dict set ::used_tracks $edge $layer $best 1
  return [expr {$best / double($dbu)}]
}

proc put_pin {name layer inward x y} {
  set width [expr {[[[ord::get_db_tech] findLayer $layer] getWidth] / 1000.0}]
  set half  [expr {$::pin_length / 2.0}]
  if {$inward eq "south"} {
    set x [on_track $layer x $x $inward]
  } else {
    set y [on_track $layer y $y "$inward $x"]
  }
  switch $inward {
    east  { set x [expr {$x + $half}] }
    west  { set x [expr {$x - $half}] }
    south { set y [expr {$y - $half}] }
  }
  set size [expr {$inward eq "south" ? [list $width $::pin_length] : [list $::pin_length $width]}]
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size
  lappend ::placed $name
}

# Spread names evenly over a segment of a vertical edge, layers taken in turn
proc spread_vertical {names x y_low y_high layers} {
  set step [expr {($y_high - $y_low) / double([llength $names])}]
  set index 0
  foreach name $names {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    put_pin $name $layer west $x [expr {$y_low + ($index + 0.5) * $step}]
    incr index
  }
}

proc bits {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

# Partition pin that a top port connects to, as {y layer}
proc partition_pin {port_name} {
  set block [ord::get_db_block]
  set net   [[$block findBTerm $port_name] getNet]
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] ne "dce_port"} continue
    set shape [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
    set box   [$iterm getBBox]
    set y     [expr {([$box yMin] + [$box yMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
    return [list $y [[$shape getTechLayer] getName]]
  }
  error "$port_name reaches no partition"
}

# =============================================================================
# Lanes
# =============================================================================

# Each lane pin faces the partition pin that it feeds, on the west edge
foreach name [bits lane*] {
  lassign [partition_pin $name] y layer
  put_pin $name $layer east 0.0 $y
}

# =============================================================================
# Credit return
# =============================================================================

# Credits beside the notch leave on its west edge. Those south of it go to the
# short leg's north edge, the highest source nearest the corner, so that the
# routes never cross.
set corner_credits {}
foreach name [bits crd*] {
  lassign [partition_pin $name] y layer
  if {$y > $notch_y + 2.0} {
    put_pin $name M4 west $notch_x $y
  } else {
    lappend corner_credits [list $name $y]
  }
}

set credit_pitch 0.48
set x [expr {$notch_x + 4.0}]
foreach entry [lsort -real -decreasing -index 1 $corner_credits] {
  put_pin [lindex $entry 0] M5 south $x $notch_y
  set x [expr {$x + $credit_pitch}]
}

# =============================================================================
# Core clock
# =============================================================================

# core_clk enters at the inner corner, nearest both ends of the trunk
put_pin core_clk M5 south [expr {$notch_x + 1.5}] $notch_y

# =============================================================================
# East end of the short leg
# =============================================================================

# Test, AHB-Lite and resets take the south end. The channels follow in order
# from the south, so that the southbound spine turns east without crossing.
# Each channel's valid and ready sit in the middle of its address and data
# pins, where its output stage keeps its control registers and clock gate.
# At the south end of the channel (run top-route-4), ready ran 40 um north to
# that logic and on to the clock gate's enable, which missed setup by 45 ps
# at global route.
set control [concat [bits scan_*] [bits h*] [bits irq] [bits core_rst_n]]
set channels {}
for {set channel 0} {$channel < 4} {incr channel} {
  set wide   [concat [bits fab${channel}_addr*] [bits fab${channel}_data*]]
  set middle [expr {[llength $wide] / 2}]
  lappend channels [concat [lrange $wide 0 [expr {$middle - 1}]] \
                           [bits fab${channel}_valid] [bits fab${channel}_ready] \
                           [lrange $wide $middle end]]
}

set east_low  4.0
set east_high [expr {$notch_y - 4.0}]
set pin_count [expr {[llength $control] + [llength [join $channels]]}]
set pitch     [expr {($east_high - $east_low) / double($pin_count)}]

set y $east_low
foreach group [list $control {*}$channels] {
  set y_high [expr {$y + $pitch * [llength $group]}]
  spread_vertical $group $die_east $y $y_high {M4 M6}
  set y $y_high
}

# =============================================================================
# Check
# =============================================================================

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[lsearch -exact $::placed [$bterm getName]] < 0} {
    error "pin [$bterm getName] has no place"
  }
}
