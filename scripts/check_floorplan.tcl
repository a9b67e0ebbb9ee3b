# -----------------------------------------------------------------------------
# check_floorplan.tcl
# Floorplan and scan targets of a placed level
# -----------------------------------------------------------------------------

set passed 0
set failed 0

proc pass {name detail} {
  global passed
  incr passed
  puts "PASS $name: $detail"
}

proc fail {name detail} {
  global failed
  incr failed
  puts "FAIL $name: $detail"
}

proc require_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL setup: $name is not set"
    exit 1
  }
  return $::env($name)
}

# Values of "export NAME = value" lines in a flow config
proc read_config {path} {
  set settings [dict create]
  set file [open $path r]
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
      dict set settings $name $value
    }
  }
  close $file
  return $settings
}

proc setting {settings name} {
  if {![dict exists $settings $name]} {
    fail config "$name is not set in the flow config"
    return ""
  }
  return [dict get $settings $name]
}

proc open_block {path} {
  if {![file exists $path]} {
    puts "FAIL setup: $path does not exist"
    exit 1
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  return [[$db getChip] getBlock]
}

proc to_um {value} {
  return [expr {$value / 1000.0}]
}

# -----------------------------------------------------------------------------
# Utilization
# -----------------------------------------------------------------------------

# Standard cell area over core area, taps and end caps left out
proc start_utilization {block} {
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" && ![string match CORE_* [$master getType]]} {
      continue
    }
    if {[string match *WELLTAP* [$master getType]] || [string match TAPCELL* [$master getName]]} {
      continue
    }
    set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight])}]
  }
  set core [$block getCoreArea]
  return [expr {100.0 * $cell_area / ([$core dx] * double([$core dy]))}]
}

# A frozen outline, and the cells' share of its core at the start
proc check_outline {block width height} {
  set die [$block getDieArea]
  set detail [format "%.3f x %.3f um, frozen %.3f x %.3f um" \
    [to_um [$die dx]] [to_um [$die dy]] $width $height]
  if {abs([to_um [$die dx]] - $width) < 0.0005 && abs([to_um [$die dy]] - $height) < 0.0005} {
    pass outline $detail
  } else {
    fail outline $detail
  }
}

proc check_max_utilization {block limit} {
  set utilization [start_utilization $block]
  set detail [format "%.1f%% at the start, at most %.0f%%" $utilization [expr {100 * $limit}]]
  if {$utilization <= 100 * $limit} {
    pass utilization $detail
  } else {
    fail utilization $detail
  }
}

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------

# Edge of the die that a pin touches: west, east, south, north or inside
proc pin_side {block bterm} {
  set die [$block getDieArea]
  set box [$bterm getBBox]
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box yMax] >= [$die yMax]} { return north }
  return inside
}

proc pin_layers {bterm} {
  set layers {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  return [lsort -unique $layers]
}

# Every signal port that matches a pattern lies on its side
proc check_pin_side {block side patterns} {
  set count 0
  set wrong {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        incr count
        set found [pin_side $block $bterm]
        if {$found ne $side} {
          lappend wrong "$name ($found)"
        }
        break
      }
    }
  }
  if {$count == 0} {
    fail pins/$side "no port matches $patterns"
  } elseif {$wrong ne {}} {
    fail pins/$side "[llength $wrong] of $count ports off the $side edge: [lrange $wrong 0 4]"
  } else {
    pass pins/$side "$count ports on the $side edge"
  }
}

# All ports of the first group lie south of all ports of the second
proc check_pin_order {block name south north} {
  set south_top -1e12
  set north_bottom 1e12
  foreach bterm [$block getBTerms] {
    set box [$bterm getBBox]
    if {[string match $south [$bterm getName]]} {
      set south_top [expr {max($south_top, [$box yMax])}]
    } elseif {[string match $north [$bterm getName]]} {
      set north_bottom [expr {min($north_bottom, [$box yMin])}]
    }
  }
  if {$south_top < $north_bottom} {
    pass pins/$name "$south below $north"
  } else {
    fail pins/$name "$south reaches [to_um $south_top] um, above $north from [to_um $north_bottom] um"
  }
}

# Signal pins on or below the top routing layer, supply pins on their layer
proc check_pin_layers {block top_layer supply_layer} {
  set tech [[$block getDb] getTech]
  set top_level [[$tech findLayer $top_layer] getRoutingLevel]
  set high {}
  set supply_wrong {}
  foreach bterm [$block getBTerms] {
    set layers [pin_layers $bterm]
    if {[$bterm getSigType] in {POWER GROUND}} {
      if {$layers ne [list $supply_layer]} {
        lappend supply_wrong "[$bterm getName] ($layers)"
      }
      continue
    }
    foreach layer $layers {
      if {[[$tech findLayer $layer] getRoutingLevel] > $top_level} {
        lappend high "[$bterm getName] ($layer)"
      }
    }
  }
  if {$high eq {}} {
    pass pins/layers "signal pins on $top_layer or below"
  } else {
    fail pins/layers "[llength $high] signal pins above $top_layer: [lrange $high 0 4]"
  }
  if {$supply_wrong eq {}} {
    pass pins/supply "supply pins on $supply_layer only"
  } else {
    fail pins/supply "supply pins elsewhere: $supply_wrong"
  }
}

# -----------------------------------------------------------------------------
# Routing layers
# -----------------------------------------------------------------------------

proc check_routing_layers {settings lowest highest} {
  set min_layer [setting $settings MIN_ROUTING_LAYER]
  set max_layer [setting $settings MAX_ROUTING_LAYER]
  set min_level [string range $min_layer 1 end]
  set max_level [string range $max_layer 1 end]
  set low_level [string range $lowest 1 end]
  set high_level [string range $highest 1 end]
  if {$max_layer eq $highest && $min_level >= $low_level && $min_level < $max_level} {
    pass routing "signal layers $min_layer to $max_layer, within $lowest to $highest"
  } else {
    fail routing "signal layers $min_layer to $max_layer, the level routes $lowest to $highest"
  }
}

# -----------------------------------------------------------------------------
# Keep-outs
# -----------------------------------------------------------------------------

# No signal pin within the keep-out of a die corner
proc check_corner_keepout {block keepout} {
  set die [$block getDieArea]
  set limit [expr {round($keepout * 1000)}]
  set close {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set dx [expr {min($x - [$die xMin], [$die xMax] - $x)}]
    set dy [expr {min($y - [$die yMin], [$die yMax] - $y)}]
    if {$dx < $limit && $dy < $limit} {
      lappend close [$bterm getName]
    }
  }
  if {$close eq {}} {
    pass keepout/corners "no pin within $keepout um of a corner"
  } else {
    fail keepout/corners "pins near a corner: [lrange $close 0 4]"
  }
}

# Every cell placed, and inside the core
proc check_core_keepout {block} {
  set core [$block getCoreArea]
  set outside {}
  set unplaced 0
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
      incr unplaced
      continue
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend outside [$inst getName]
    }
  }
  if {$unplaced == 0 && $outside eq {}} {
    pass keepout/core "every cell placed inside the core"
  } else {
    fail keepout/core "$unplaced unplaced, [llength $outside] outside the core: [lrange $outside 0 4]"
  }
}

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------

proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Functional clock ports upstream of a net, through repeaters, clock gates
# and the clock muxes, never through a register
proc clock_sources {net clocks depth} {
  global clock_cache
  set key [$net getName]
  if {[info exists clock_cache($key)]} {
    return $clock_cache($key)
  }
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] in $clocks} {
      lappend found [$bterm getName]
    }
  }
  if {$depth > 0} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(DFF|SDF|DHL|DLL)} $master]} {
        continue
      }
      foreach input [$inst getITerms] {
        if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
          continue
        }
        # A clock gate passes only its clock input, never its enables
        if {[string match ICG* $master] && [[$input getMTerm] getName] ne "CLK"} {
          continue
        }
        lappend found {*}[clock_sources [$input getNet] $clocks [expr {$depth - 1}]]
      }
    }
  }
  set found [lsort -unique $found]
  set clock_cache($key) $found
  return $found
}

# SI pins and ports reached from a net through repeaters
proc chain_loads {net depth} {
  set loads {}
  foreach bterm [$net getBTerms] {
    lappend loads [list port $bterm]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend loads [list flop $inst]
    } elseif {$depth > 0 && [is_repeater $inst] && [output_net $inst] ne "NULL"} {
      lappend loads {*}[chain_loads [output_net $inst] [expr {$depth - 1}]]
    }
  }
  return $loads
}

# Each chain runs from scan_in[k] to scan_out[k] within one clock tree
proc check_chains {block chain_clocks end_avoid {first 0}} {
  set functional [lsort -unique $chain_clocks]
  set scan_flops 0
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      incr scan_flops
    }
  }

  set stitched 0
  for {set chain 0} {$chain < [llength $chain_clocks]} {incr chain} {
    set expected [lindex $chain_clocks $chain]
    set port_index [expr {$first + $chain}]
    set start [$block findBTerm "scan_in\[$port_index\]"]
    set port_name "scan_out\[$port_index\]"
    if {$start eq "NULL" || [$start getNet] eq "NULL"} {
      fail chains/$chain "scan_in\[$port_index\] is missing or open"
      continue
    }

    set net [$start getNet]
    set length 0
    set trees {}
    set last ""
    set ended ""
    while {1} {
      set flops {}
      set ports {}
      foreach load [chain_loads $net 64] {
        if {[lindex $load 0] eq "flop"} {
          lappend flops [lindex $load 1]
        } else {
          lappend ports [[lindex $load 1] getName]
        }
      }
      if {[llength $flops] > 1} {
        set ended "forks into [llength $flops] SI pins after $length flops"
        break
      }
      if {[llength $flops] == 0} {
        if {$port_name in $ports} {
          set ended done
        } else {
          set ended "stops after $length flops without reaching $port_name"
        }
        break
      }
      set flop [lindex $flops 0]
      incr length
      set last [$flop getName]
      lappend trees {*}[clock_sources [[$flop findITerm CLK] getNet] $functional 16]
      set net [[$flop findITerm QN] getNet]
      if {$net eq "NULL"} {
        set ended "stops at the open output of $last"
        break
      }
      if {$length > $scan_flops} {
        set ended "loops"
        break
      }
    }
    incr stitched $length

    set trees [lsort -unique $trees]
    if {$ended ne "done"} {
      fail chains/$chain $ended
    } elseif {$trees ne [list $expected]} {
      fail chains/$chain "$length flops on the clock trees $trees, expected $expected"
    } elseif {[string match $end_avoid $last]} {
      fail chains/$chain "ends on the synchronizer stage $last"
    } else {
      pass chains/$chain "$length flops on $expected, scan_in\[$port_index\] to $port_name"
    }
  }

  if {$stitched == $scan_flops} {
    pass chains/all "all $scan_flops scan flops on the [llength $chain_clocks] chains"
  } else {
    fail chains/all "$stitched of $scan_flops scan flops on the chains"
  }
}

# -----------------------------------------------------------------------------
# Partition dce_port
# -----------------------------------------------------------------------------

proc check_level_dce_port {results settings} {
  set start [open_block $results/2_floorplan.odb]
  check_outline $start [setting $settings PORT_DIE_WIDTH] [setting $settings PORT_DIE_HEIGHT]
  check_max_utilization $start [setting $settings PORT_MAX_START_UTILIZATION]

  # CI builds the partition through global placement only
  set placed_db 3_3_place_gp.odb
  if {[info exists ::env(CHECK_DB)]} {
    set placed_db $::env(CHECK_DB)
  }
  set placed [open_block $results/$placed_db]
  check_pin_side  $placed west {lane_a_* lane_b_*}
  check_pin_side  $placed east {stg_wr_* crd_* sts_* slot_free* cfg_enable core_clk core_rst_n scan_*}
  check_pin_order $placed lanes lane_a_* lane_b_*
  check_pin_layers $placed M5 M6

  check_routing_layers $settings M1 M5

  check_corner_keepout $placed [setting $settings PORT_PIN_CORNER_KEEPOUT]
  check_core_keepout $placed

  check_chains $placed [setting $settings SCAN_CHAIN_CLOCKS] [setting $settings SCAN_CHAIN_END_AVOID]
}

# -----------------------------------------------------------------------------
# Top dce_top
# -----------------------------------------------------------------------------

# Cells, SRAMs and partition outlines over the L. Its rows cover the core
# until the tap step cuts them at the macros, so the first floorplan is read.
proc check_l_utilization {block target tolerance} {
  set core_area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set core_area [expr {$core_area + [$box dx] * double([$box dy])}]
  }
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match TAPCELL* [$master getName]]} {
      continue
    }
    set used [expr {$used + [$master getWidth] * double([$master getHeight])}]
  }
  set utilization [expr {100.0 * $used / $core_area}]
  set detail [format "%.1f%% of %.0f um2 over the L, target %.0f%% +-%.0f" \
    $utilization [expr {$core_area / 1e6}] [expr {100 * $target}] $tolerance]
  if {abs($utilization - 100 * $target) <= $tolerance} {
    pass utilization $detail
  } else {
    fail utilization $detail
  }
}

# Nothing of the design in the notch north-east of the inner corner
proc check_notch {block corner_x corner_y} {
  set x [expr {round($corner_x * 1000)}]
  set y [expr {round($corner_y * 1000)}]
  set found {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMax] > $x && [$box yMax] > $y} {
      lappend found [$inst getName]
    }
  }
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] > $x && [$box yMax] > $y} {
      lappend found [$row getName]
    }
  }
  foreach net [$block getNets] {
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if {[$box xMax] > $x && [$box yMax] > $y} {
          lappend found [$net getName]
          break
        }
      }
    }
  }
  if {$found eq {}} {
    pass keepout/notch "no cell, row or supply wire beyond $corner_x, $corner_y"
  } else {
    fail keepout/notch "[llength $found] objects in the notch: [lrange [lsort -unique $found] 0 4]"
  }
}

# Credit pins on the notch's west edge or the short leg's north edge, and
# core_clk within a few um of the inner corner
proc check_notch_pins {block corner_x corner_y} {
  set x [expr {round($corner_x * 1000)}]
  set y [expr {round($corner_y * 1000)}]
  set count 0
  set wrong {}
  foreach bterm [$block getBTerms] {
    if {![string match crd* [$bterm getName]]} {
      continue
    }
    incr count
    set box [$bterm getBBox]
    set on_notch [expr {[$box xMax] == $x && [$box yMin] >= $y}]
    set on_leg   [expr {[$box yMax] == $y && [$box xMin] >= $x}]
    if {!$on_notch && !$on_leg} {
      lappend wrong [$bterm getName]
    }
  }
  if {$count == 0} {
    fail pins/credits "no credit port found"
  } elseif {$wrong ne {}} {
    fail pins/credits "[llength $wrong] of $count credit pins off the notch edges: [lrange $wrong 0 4]"
  } else {
    pass pins/credits "$count credit pins on the notch edges"
  }

  set box [[$block findBTerm core_clk] getBBox]
  set distance [expr {(abs([$box xMin] - $x) + abs([$box yMax] - $y)) / 1000.0}]
  if {$distance <= 5.0} {
    pass pins/core_clk "core_clk $distance um from the inner corner"
  } else {
    fail pins/core_clk "core_clk $distance um from the inner corner"
  }
}

# Partitions in R0 and stacked with channels of at most the limit; SRAMs in
# MY and R0 pairs whose pin edges face each other
proc check_macros {block channel_limit pair_channel} {
  set partitions {}
  set rams {}
  foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
      dce_port           { lappend partitions $inst }
      fakeregfile_128x64 { lappend rams $inst }
    }
  }

  set wrong {}
  set boxes {}
  foreach inst $partitions {
    if {[$inst getOrient] ne "R0"} {
      lappend wrong "[$inst getName] [$inst getOrient]"
    }
    set box [$inst getBBox]
    lappend boxes [list [$box yMin] [$box yMax] [$box xMin]]
  }
  set boxes [lsort -integer -index 0 $boxes]
  set widest 0
  for {set index 1} {$index < [llength $boxes]} {incr index} {
    set channel [expr {[lindex $boxes $index 0] - [lindex $boxes [expr {$index - 1}] 1]}]
    set widest [expr {max($widest, $channel)}]
    if {[lindex $boxes $index 2] != [lindex $boxes 0 2]} {
      lappend wrong "partition $index out of the stack"
    }
  }
  if {[llength $partitions] != 8} {
    fail macros/partitions "[llength $partitions] partitions, expected 8"
  } elseif {$wrong ne {} || $widest > round($channel_limit * 1000)} {
    fail macros/partitions "widest channel [to_um $widest] um, limit $channel_limit; $wrong"
  } else {
    pass macros/partitions "8 partitions in R0, channels up to [to_um $widest] um"
  }

  set unpaired {}
  foreach inst $rams {
    if {[$inst getOrient] ni {MY R0}} {
      lappend unpaired "[$inst getName] [$inst getOrient]"
      continue
    }
    if {[$inst getOrient] ne "MY"} {
      continue
    }
    set box [$inst getBBox]
    set partner 0
    foreach other $rams {
      set other_box [$other getBBox]
      set gap [expr {[$other_box xMin] - [$box xMax]}]
      if {[$other getOrient] eq "R0" && [$other_box yMin] == [$box yMin] &&
          $gap > 0 && $gap <= round($pair_channel * 1000) + 100} {
        incr partner
      }
    }
    if {$partner != 1} {
      lappend unpaired [$inst getName]
    }
  }
  if {[llength $rams] != 32} {
    fail macros/srams "[llength $rams] SRAMs, expected 32"
  } elseif {$unpaired ne {}} {
    fail macros/srams "[llength $unpaired] SRAMs without a facing partner: [lrange $unpaired 0 4]"
  } else {
    pass macros/srams "32 SRAMs in 16 facing MY and R0 pairs"
  }
}

proc check_level_dce_top {results settings} {
  set corner_x [setting $settings LONG_LEG_WIDTH]
  set corner_y [setting $settings SHORT_LEG_HEIGHT]

  set start [open_block $results/2_1_floorplan.odb]
  check_l_utilization $start [setting $settings TOP_START_UTILIZATION] 3.0

  set placed [open_block $results/3_place.odb]
  check_pin_side  $placed west {lane*}
  check_pin_side  $placed east {fab* h* irq scan_* core_rst_n}
  for {set lane 0} {$lane < 15} {incr lane} {
    check_pin_order $placed lane$lane "lane${lane}_*" "lane[expr {$lane + 1}]_*"
  }
  check_notch_pins $placed $corner_x $corner_y
  check_pin_layers $placed M7 M9

  check_routing_layers $settings M1 M7

  check_macros $placed [setting $settings PARTITION_CHANNEL_UM] [setting $settings SRAM_PAIR_CHANNEL_UM]
  check_notch $placed $corner_x $corner_y
  check_core_keepout $placed

  check_chains $placed [setting $settings SCAN_CHAIN_CLOCKS] [setting $settings SCAN_CHAIN_END_AVOID] 32
}

# -----------------------------------------------------------------------------
# Run
# -----------------------------------------------------------------------------

set level    [require_env CHECK_LEVEL]
set results  [require_env CHECK_RESULTS]
set settings [read_config [require_env CHECK_CONFIG]]

if {[info procs check_level_$level] eq ""} {
  fail setup "no checks are defined for level $level"
} else {
  check_level_$level $results $settings
}

puts "$passed passed, $failed failed"
if {$failed > 0 || $passed == 0} {
  exit 1
}
