# -----------------------------------------------------------------------------
# reset_leaves.tcl
# Partition reset leaves moved beside their pins
# -----------------------------------------------------------------------------

# A partition samples core_rst_n 150 ps after its clock, so the leaf register
# that drives the pin and its output inverter are moved next to the pin before
# repair. The long wire from the root is then buffered on the root side, where
# a whole cycle is left. Detailed placement legalizes the cells.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set row   [expr {round(0.270 * $dbu)}]
set gap   [expr {round(0.540 * $dbu)}]

set moved 0
foreach partition [$block getInsts] {
  if {[[$partition getMaster] getName] ne "dce_port"} continue

  # Leaf cells, from the pin back to the first register
  set pin   [$partition findITerm core_rst_n]
  set net   [$pin getNet]
  set chain {}
  for {set level 0} {$level < 4 && $net ne "NULL"} {incr level} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} break
    set chain [linsert $chain 0 $driver]
    set master [[$driver getMaster] getName]
    if {[regexp {^(DFF|SDF)} $master]} break
    if {![regexp {^(BUF|INV|HB)} $master]} {
      error "reset_leaves.tcl: [$partition getName]/core_rst_n is driven through $master"
    }
    set net "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
      }
    }
  }
  if {$chain eq {} || ![regexp {^(DFF|SDF)} [[[lindex $chain 0] getMaster] getName]]} {
    error "reset_leaves.tcl: no register drives [$partition getName]/core_rst_n"
  }

  # East of the pin on the nearest row, register first
  set box [$pin getBBox]
  set x   [expr {[$box xMax] + $gap}]
  set y   [expr {[$core yMin] + round(double(([$box yMin] + [$box yMax]) / 2 - [$core yMin]) / $row) * $row}]
  foreach cell $chain {
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    set x [expr {$x + [[$cell getMaster] getWidth]}]
    incr moved
  }
  puts [format "reset_leaves: %s, %d cells at x %.2f, y %.2f" [$partition getName] [llength $chain] \
    [expr {([$box xMax] + $gap) / double($dbu)}] [expr {$y / double($dbu)}]]
}

if {$moved < 8} {
  error "reset_leaves.tcl: only $moved leaf cells moved"
}
