# -----------------------------------------------------------------------------
# outline.tcl
# Frozen partition outline, and the utilization of the synthesized cells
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

# The outline is frozen with the RTL (Specification, section 8.7) at
# 138.294 um x 70.2 um. RTL changes after the freeze keep it, so the core's
# utilization follows the cell area; a change that would leave the placer
# less than the tree's and the hold buffers' room stops here.
set margin      $::env(PORT_CORE_MARGIN)
set die_width   $::env(PORT_DIE_WIDTH)
set die_height  $::env(PORT_DIE_HEIGHT)
set core_width  [expr {$die_width - 2 * $margin}]
set core_height [expr {$die_height - 2 * $margin}]
set utilization [expr {$cell_area / ($core_width * $core_height)}]
if {$utilization > $::env(PORT_MAX_START_UTILIZATION)} {
  error [format "outline: cell area %.1f um2 fills %.1f%% of the frozen core, over %.0f%%" \
    $cell_area [expr {100 * $utilization}] [expr {100 * $::env(PORT_MAX_START_UTILIZATION)}]]
}

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

puts [format "outline: cell area %.1f um2 (%d flops at scan size), core %.3f x %.3f um, %.1f%% utilized" \
  $cell_area $flop_count $core_width $core_height [expr {100 * $utilization}]]
puts "outline: DIE_AREA $::env(DIE_AREA), CORE_AREA $::env(CORE_AREA)"
