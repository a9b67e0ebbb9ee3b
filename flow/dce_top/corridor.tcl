# -----------------------------------------------------------------------------
# corridor.tcl
# Sparse band for the credit routes at the inner corner
# -----------------------------------------------------------------------------

# Global placement keeps cells out of a band south of the inner corner, from
# the partitions' east edge to the last corner credit pin, so that the credit
# routes of ports 0 to 2 pass the SRAMs and the spine's turn to their pins. The
# band is soft, because the legalizer rejects the taps under a hard or partial
# blockage, and it is made after the taps, which would cut the rows under it.
set block     [ord::get_db_block]
set dbu       [$block getDbUnitsPerMicron]
set corner_x  [expr {round($::env(LONG_LEG_WIDTH) * $dbu)}]
set corner_y  [expr {round($::env(SHORT_LEG_HEIGHT) * $dbu)}]
set depth     [expr {round(10.8 * $dbu)}]

set west $corner_x
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "dce_port"} {
    set west [expr {min($west, [[$inst getBBox] xMax])}]
  }
}

set east $corner_x
foreach bterm [$block getBTerms] {
  if {![string match crd* [$bterm getName]]} continue
  set box [$bterm getBBox]
  if {[$box yMax] == $corner_y} {
    set east [expr {max($east, [$box xMax])}]
  }
}

set core [$block getCoreArea]
set corridor [odb::dbBlockage_create $block $west [expr {$corner_y - $depth}] \
  [expr {$east + 2 * $dbu}] [expr {min($corner_y, [$core yMax])}]]
$corridor setSoft
