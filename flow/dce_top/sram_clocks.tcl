# -----------------------------------------------------------------------------
# sram_clocks.tcl
# SRAM clock pins onto the register tree
# -----------------------------------------------------------------------------

set block         [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Buffered nets of the tree that grew from one clock net, walked through
# buffers only, never through a clock gate
proc tree_nets {root_name} {
  set root [[ord::get_db_block] findNet $root_name]
  if {$root eq "NULL"} {
    error "sram_clocks.tcl: no clock net $root_name"
  }
  set found {}
  set pending [list $root]
  while {$pending ne {}} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        if {[string match BUF* [[$inst getMaster] getName]]} {
          lassign [$inst getLocation] x y
          lappend found [list $net [$iterm getName] [um $x] [um $y]]
        }
      } elseif {[string match BUF* [[$inst getMaster] getName]]} {
        set output [$inst findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return $found
}

# Feed net whose arrival plus the buffer's own delay comes nearest the
# target, within reach of the SRAM
proc best_feed {candidates x y own_delay target} {
  set best ""
  set best_cost 0
  foreach candidate $candidates {
    lassign $candidate net pin net_x net_y
    set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
    if {$distance > 120.0} {
      continue
    }
    set arrival [get_property [get_pins $pin] arrival_max_rise]
    set cost [expr {abs($arrival + $own_delay - $target) + 0.2 * $distance}]
    if {$best eq "" || $cost < $best_cost} {
      set best $net
      set best_cost $cost
    }
  }
  if {$best eq ""} {
    error "sram_clocks.tcl: no clock net within 120 um of $x $y"
  }
  return $best
}

# =============================================================================
# Target
# =============================================================================

# The staging SRAMs are written by the partitions, so each is clocked ahead
# of the partitions' registers (pin arrival plus their latency), which the
# partition branch has balanced to the top's registers. Hung on a leaf as a
# plain sink, an SRAM arrived up to 200 ps late and every input missed its
# 55 ps hold. A lead of 20 ps at the slow corner left the SRAM clock 64 ps
# after those registers at the fast one (run top-route-1).
set_case_analysis 0 [get_ports scan_mode]
set part_sum 0.0
set part_count 0
foreach inst [$block getInsts] {
  if {[string match dce_port* [[$inst getMaster] getName]]} {
    set part_sum [expr {$part_sum + [get_property [get_pins [$inst getName]/core_clk] arrival_max_rise]}]
    incr part_count
  }
}
source [file join [file dirname [info script]] view_latency.tcl]
set latency [partition_view_latency $::env(PARTITION_VIEW_LATENCY)]
set target [expr {$part_sum / $part_count + $latency - $::env(SRAM_CLOCK_LEAD)}]

# =============================================================================
# Buffers
# =============================================================================

set sram_clock_file [open $::env(RESULTS_DIR)/4_sram_clock_pins.txt r]
set sram_pins {}
while {[gets $sram_clock_file line] >= 0} {
  lassign $line inst_name pin root_name
  dict lappend sram_pins $inst_name [list $pin $root_name]
}
close $sram_clock_file

# One BUFx12 beside the pins of each SRAM, first fed on an estimate of its
# own delay
array set candidates_of {}
set joined 0
dict for {inst_name pins} $sram_pins {
  set inst [$block findInst $inst_name]
  set root_name [lindex $pins 0 1]
  if {![info exists candidates_of($root_name)]} {
    set candidates_of($root_name) [tree_nets $root_name]
  }
  lassign [[$inst findITerm [lindex $pins 0 0]] getAvgXY] found x y
  set feed [best_feed $candidates_of($root_name) [um $x] [um $y] 40.0 $target]

  set buffer [odb::dbInst_create $block $buffer_master ${inst_name}_clock_buffer]
  set clock_net [odb::dbNet_create $block ${inst_name}_clock]
  $clock_net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $clock_net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  foreach pin $pins {
    [$inst findITerm [lindex $pin 0]] connect $clock_net
    incr joined
  }
}
if {$joined != 64} {
  error "sram_clocks.tcl: $joined SRAM clock pins joined, 64 expected"
}

# Second choice on the delay that each buffer and its wires showed
estimate_parasitics -placement
dict for {inst_name pins} $sram_pins {
  set inst [$block findInst $inst_name]
  set buffer [$block findInst ${inst_name}_clock_buffer]
  set clock_pin [get_pins $inst_name/[lindex $pins 0 0]]
  set feed_pin [lindex [get_pins -of_objects [get_nets [[[$buffer findITerm A] getNet] getName]] -filter "direction == output"] 0]
  set own_delay [expr {[get_property $clock_pin arrival_max_rise] - [get_property $feed_pin arrival_max_rise]}]
  lassign [[$inst findITerm [lindex $pins 0 0]] getAvgXY] found x y
  set feed [best_feed $candidates_of([lindex $pins 0 1]) [um $x] [um $y] $own_delay $target]
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $feed
}
estimate_parasitics -placement
dict for {inst_name pins} $sram_pins {
  puts [format "sram_clocks: %s at %.1f ps, target %.1f ps" $inst_name \
    [get_property [get_pins $inst_name/[lindex $pins 0 0]] arrival_max_rise] $target]
}
unset_case_analysis [get_ports scan_mode]
