# -----------------------------------------------------------------------------
# notch_clamp.tcl
# Repair cells pulled out of the notch before legalization
# -----------------------------------------------------------------------------

# Repair buffers of nets that cross the notch are put on the straight line
# between their pins, inside the notch, where no row lies within the
# legalizer's reach. Each is moved to the nearest point of the L first.
set block    [ord::get_db_block]
set dbu      [$block getDbUnitsPerMicron]
set corner_x [expr {round($::env(LONG_LEG_WIDTH) * $dbu)}]
set corner_y [expr {round($::env(SHORT_LEG_HEIGHT) * $dbu)}]
set margin   [[$block getCoreArea] xMin]

set moved 0
foreach inst [$block getInsts] {
  if {[$inst isFixed] || [[$inst getMaster] getType] ne "CORE"} continue
  set box [$inst getBBox]
  if {[$box xMax] <= $corner_x - $margin || [$box yMax] <= $corner_y - $margin} continue
  lassign [$inst getLocation] x y
  if {$x - ($corner_x - $margin) < $y - ($corner_y - $margin)} {
    set x [expr {$corner_x - $margin - [$box getDX]}]
  } else {
    set y [expr {$corner_y - $margin - [$box getDY]}]
  }
  $inst setLocation $x $y
  incr moved
}
puts "notch_clamp: $moved cells moved out of the notch"
