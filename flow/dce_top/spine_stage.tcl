# -----------------------------------------------------------------------------
# spine_stage.tcl
# Drain spine stages moved halfway along the spine
# -----------------------------------------------------------------------------

# The spine stage of a channel has plain wires on both sides, so global
# placement has no reason to centre it and left channel 3's beside its SRAMs,
# 470 um short of the output stage. Before repair, each stage's registers,
# their output inverters and the clock gate are moved to the point halfway
# along the spine's route from the SRAM output stage to the output stage:
# south in the free strip east of the SRAM columns, then east along the short
# leg.
set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set core    [$block getCoreArea]
set site    [expr {round(0.054 * $dbu)}]
set row     [expr {round(0.270 * $dbu)}]
set density 0.50

# Free strip between the SRAM columns and the long leg's east edge
set strip_west 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    set strip_west [expr {max($strip_west, [[$inst getBBox] xMax])}]
  }
}
set strip_east [expr {round($::env(LONG_LEG_WIDTH) * $dbu) - [$core xMin]}]
set leg_top    [expr {round($::env(SHORT_LEG_HEIGHT) * $dbu) - [$core yMin]}]
if {$strip_east - $strip_west < 10 * $dbu} {
  error "spine_stage.tcl: strip east of the SRAMs is only [expr {($strip_east - $strip_west) / double($dbu)}] um"
}

proc centre {pattern} {
  set count 0
  set sum_x 0.0
  set sum_y 0.0
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lassign [$inst getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
      lappend cells $inst
    }
  }
  if {$count == 0} {
    error "spine_stage.tcl: no cell matches $pattern"
  }
  return [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}] $cells]
}

for {set channel 0} {$channel < 4} {incr channel} {
  lassign [centre u_drain${channel}.u_sram_stage.*] source_x source_y
  lassign [centre u_drain${channel}.u_output/*] output_x output_y
  lassign [centre u_drain${channel}.u_spine_stage.*] stage_x stage_y members

  # Output inverters of the registers go with them
  set inverters {}
  foreach inst $members {
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach load [[$iterm getNet] getITerms] {
        set cell [$load getInst]
        if {[string match INV* [[$cell getMaster] getName]]} {
          lappend inverters $cell
        }
      }
    }
  }
  lappend members {*}[lsort -unique $inverters]

  # Halfway along the route, south first, then east
  set strip_x [expr {($strip_west + $strip_east) / 2}]
  set south   [expr {max(0, $source_y - $output_y)}]
  set east    [expr {max(0, $output_x - $strip_x)}]
  set half    [expr {($south + $east) / 2}]
  if {$half <= $south} {
    set target_x $strip_x
    set target_y [expr {$source_y - $half}]
    set width    [expr {round(0.8 * ($strip_east - $strip_west))}]
  } else {
    set target_x [expr {$strip_x + $half - $south}]
    set target_y [expr {min($output_y, $leg_top - 10 * $dbu)}]
    set width    [expr {20 * $dbu}]
  }

  # Block of rows centred on the target, filled from the south
  set area 0.0
  foreach inst $members {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
  }
  set height [expr {int(ceil($area / $density / $width / $row)) * $row}]
  set west   [expr {$target_x - $width / 2}]
  set south_edge [expr {[$core yMin] + (($target_y - $height / 2 - [$core yMin]) / $row) * $row}]
  set x $west
  set y $south_edge
  foreach inst $members {
    set cell_width [[$inst getMaster] getWidth]
    if {$x + $cell_width > $west + $width} {
      set x $west
      set y [expr {$y + $row}]
    }
    $inst setLocation [expr {($x / $site) * $site}] $y
    set x [expr {$x + round($cell_width / $density)}]
  }
  puts [format "spine_stage: channel %d, %d cells from %.1f, %.1f to %.1f x %.1f um at x %.1f, y %.1f" \
    $channel [llength $members] [expr {$stage_x / double($dbu)}] [expr {$stage_y / double($dbu)}] \
    [expr {$width / double($dbu)}] [expr {$height / double($dbu)}] \
    [expr {$west / double($dbu)}] [expr {$south_edge / double($dbu)}]]
}
