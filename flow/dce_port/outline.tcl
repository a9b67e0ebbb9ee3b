# -----------------------------------------------------------------------------
# outline.tcl
# Partition outline from the synthesized cell area
# -----------------------------------------------------------------------------

set block [ord::get_db_block]

# Cell area, with every flop counted at its scan twin's size because the
# swap after the floorplan grows them by a quarter.
set cell_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> drive flavor]} {
    set master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_${flavor}]
    incr flop_count
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / 1e6}]
}

# Core of the start utilization at the aspect ratio, on the site grid
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set site_width  [expr {[$site getWidth] / 1000.0}]
set row_height  [expr {[$site getHeight] / 1000.0}]

set core_area   [expr {$cell_area / $::env(PORT_START_UTILIZATION)}]
set core_height [expr {sqrt($core_area * $::env(PORT_ASPECT_RATIO))}]
set core_height [expr {round($core_height / $row_height) * $row_height}]
set core_width  [expr {$core_area / $core_height}]
set core_width  [expr {ceil($core_width / $site_width) * $site_width}]

set margin      $::env(PORT_CORE_MARGIN)
set die_width   [expr {$core_width + 2 * $margin}]
set die_height  [expr {$core_height + 2 * $margin}]

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

puts [format "outline: cell area %.1f um2 (%d flops at scan size), core %.3f x %.3f um" \
  $cell_area $flop_count $core_width $core_height]
puts "outline: DIE_AREA $::env(DIE_AREA), CORE_AREA $::env(CORE_AREA)"
