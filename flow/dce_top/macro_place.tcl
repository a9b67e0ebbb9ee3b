# -----------------------------------------------------------------------------
# macro_place.tcl
# Partitions and staging SRAMs placed from the data flow
# -----------------------------------------------------------------------------

set block      [ord::get_db_block]
set site_width 0.054
set row_height 0.270

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc snap {value pitch} {
  return [expr {floor($value / $pitch + 1e-6) * $pitch}]
}

# Loads of a net, seen through buffers and inverters
proc macro_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst   [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      lappend found $inst
    } elseif {[llength [$inst getITerms]] <= 4 && [regexp {^(BUF|INV|HB)} [$master getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[macro_loads [$output getNet]]
        }
      }
    }
  }
  return [lsort -unique $found]
}

# =============================================================================
# Partitions
# =============================================================================

# Port p is the partition that receives lane 2p as its lane a
set partitions {}
for {set port 0} {$port < 8} {incr port} {
  set lane_clock [$block findBTerm lane[expr {2 * $port}]_clk]
  set partition ""
  foreach iterm [[$lane_clock getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "lane_a_clk"} {
      set partition [$iterm getInst]
    }
  }
  if {$partition eq ""} {
    error "no partition receives lane[expr {2 * $port}]_clk on lane_a_clk"
  }
  lappend partitions $partition
}

set core [$block getCoreArea]
set core_x [um [$core xMin]]
set core_y [um [$core yMin]]
set core_height [expr {[um [$core yMax]] - $core_y}]

set port_master [[lindex $partitions 0] getMaster]
set port_width  [um [$port_master getWidth]]
set port_height [um [$port_master getHeight]]

# Partitions stack from the corner north with equal channels of at most PARTITION_CHANNEL_UM
set channel [expr {min($::env(PARTITION_CHANNEL_UM), ($core_height - 8 * $port_height) / 7.0)}]
set port_pitch [snap [expr {$port_height + $channel}] $row_height]
if {$port_pitch - $port_height > $::env(PARTITION_CHANNEL_UM) + 1e-6 || $port_pitch < $port_height} {
  error "partition pitch $port_pitch um does not fit a $port_height um partition"
}
set stack_height [expr {7 * $port_pitch + $port_height}]
set stack_y [expr {$core_y + [snap [expr {($core_height - $stack_height) / 2.0}] $row_height]}]

# A column of rows west of the stack holds the lane pins' input buffers, so
# that each sits between its pin and its partition
set port_x [expr {$core_x + $::env(PARTITION_WEST_COLUMN_UM)}]
foreach partition $partitions port {0 1 2 3 4 5 6 7} {
  set port_y [expr {$stack_y + $port * $port_pitch}]
  place_macro -macro_name [$partition getName] -location [list $port_x $port_y] -orientation R0
  puts "partition [$partition getName] port $port at $port_x $port_y"
}

# =============================================================================
# Staging SRAMs
# =============================================================================

# Macro k of a port is the one fed by stg_wr_data[64k]; pairs of 0,1 and 2,3 face their pins
foreach partition $partitions port {0 1 2 3 4 5 6 7} {
  set rams {}
  for {set element 0} {$element < 4} {incr element} {
    set bit   "stg_wr_data\[[expr {64 * $element}]\]"
    set iterm [$partition findITerm $bit]
    set loads [macro_loads [$iterm getNet]]
    if {[llength $loads] != 1} {
      error "$bit of [$partition getName] reaches [llength $loads] macros"
    }
    lappend rams [lindex $loads 0]
  }

  set ram_master [[lindex $rams 0] getMaster]
  set ram_width  [um [$ram_master getWidth]]
  set ram_height [um [$ram_master getHeight]]

  set band_center [expr {$stack_y + $port * $port_pitch + $port_height / 2.0}]
  set west_x [snap [expr {$port_x + $port_width + $::env(SRAM_GAP_UM)}] $site_width]
  set east_x [snap [expr {$west_x + $ram_width + $::env(SRAM_PAIR_CHANNEL_UM)}] $site_width]
  set lower_y [snap [expr {$band_center - $ram_height - $row_height}] $row_height]
  set upper_y [snap [expr {$band_center + $row_height}] $row_height]

  foreach ram $rams element {0 1 2 3} {
    set y [expr {$element < 2 ? $lower_y : $upper_y}]
    if {$element % 2 == 0} {
      place_macro -macro_name [$ram getName] -location [list $west_x $y] -orientation MY
    } else {
      place_macro -macro_name [$ram getName] -location [list $east_x $y] -orientation R0
    }
  }
}

# Every macro must be placed by now, or the macro placer would move it
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && ![$inst isFixed]} {
    error "macro [$inst getName] was not placed"
  }
}
