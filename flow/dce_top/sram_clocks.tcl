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

# Feed net within reach of the SRAM whose arrival plus the buffer's own
# delay comes nearest the target without passing it. The pad buffers that
# follow make up the rest, so a late feed is never taken.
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
    set early [expr {$target - ($arrival + $own_delay)}]
    if {$early < 0.0} {
      continue
    }
    set cost [expr {$early + 0.2 * $distance}]
    if {$best eq "" || $cost < $best_cost} {
      set best $net
      set best_cost $cost
    }
  }
  if {$best eq ""} {
    error "sram_clocks.tcl: no clock net within 120 um of $x $y early enough for $target ps"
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

# Feeds come from the top's register tree and from the partition branch,
# which runs beside the SRAM columns. After the balance has put buffers
# ahead of the register tree, its nets near the stack can all be later than
# the target (run top-cts-7: SRAMs at 536 to 650 ps for 576).
set branch_nets [tree_nets [[[[$block findInst partition_clock_repeater] findITerm Y] getNet] getName]]

# One BUFx12 beside the pins of each SRAM, first fed on an estimate of its
# own delay
array set candidates_of {}
set joined 0
dict for {inst_name pins} $sram_pins {
  set inst [$block findInst $inst_name]
  set root_name [lindex $pins 0 1]
  if {![info exists candidates_of($root_name)]} {
    set candidates_of($root_name) [concat [tree_nets $root_name] $branch_nets]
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

# Pad buffers ahead of an SRAM's clock buffer, from the buffer back to
# the feed
proc pad_chain {buffer} {
  set pads {}
  set net [[$buffer findITerm A] getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match *_clock_pad_* [[$driver getInst] getName]]} {
      return [list $pads $net]
    }
    lappend pads [$driver getInst]
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

proc clock_arrival {inst_name pins} {
  return [get_property [get_pins $inst_name/[lindex $pins 0 0]] arrival_max_rise]
}

proc feed_arrival {net} {
  return [get_property [lindex [get_pins -of_objects [get_nets [$net getName]] -filter "direction == output"] 0] arrival_max_rise]
}

# Each pass feeds every SRAM that is not within the tolerance from the
# latest net that is early enough for the delay its buffer and pads showed,
# and then pads it up to the target. A feed taken on the delay of another
# net's wire can come out late, so a late SRAM drops its pads and is fed
# again, earlier, in the next pass.
set pad_master [[ord::get_db] findMaster $::env(SRAM_CLOCK_PAD_CELL)]
set tolerance $::env(SRAM_CLOCK_TOLERANCE_PS)
set pad_serial 0
for {set pass 0} {$pass < 6} {incr pass} {
  estimate_parasitics -placement
  set refed 0
  dict for {inst_name pins} $sram_pins {
    set arrival [clock_arrival $inst_name $pins]
    if {$pass > 0 && $arrival <= $target + $tolerance} {
      continue
    }
    set buffer [$block findInst ${inst_name}_clock_buffer]
    lassign [pad_chain $buffer] pads feed
    set own_delay [expr {$arrival - [feed_arrival $feed]}]
    foreach pad $pads {
      set pad_net [[$pad findITerm Y] getNet]
      odb::dbInst_destroy $pad
      odb::dbNet_destroy $pad_net
    }
    lassign [[[$block findInst $inst_name] findITerm [lindex $pins 0 0]] getAvgXY] found x y
    set input [$buffer findITerm A]
    $input disconnect
    $input connect [best_feed $candidates_of([lindex $pins 0 1]) [um $x] [um $y] $own_delay $target]
    incr refed
  }
  if {$refed == 0} {
    break
  }

  for {set round 0} {$round < 16} {incr round} {
    estimate_parasitics -placement
    set padded 0
    dict for {inst_name pins} $sram_pins {
      if {[clock_arrival $inst_name $pins] >= $target - $tolerance} {
        continue
      }
      set buffer [$block findInst ${inst_name}_clock_buffer]
      set input [$buffer findITerm A]
      set feed [$input getNet]
      set pad [odb::dbInst_create $block $pad_master ${inst_name}_clock_pad_$pad_serial]
      set pad_net [odb::dbNet_create $block ${inst_name}_clock_pad_$pad_serial]
      incr pad_serial
      $pad_net setSigType CLOCK
      $input disconnect
      [$pad findITerm A] connect $feed
      [$pad findITerm Y] connect $pad_net
      $input connect $pad_net
      lassign [$buffer getLocation] x y
      $pad setLocation $x $y
      $pad setPlacementStatus PLACED
      incr padded
    }
    if {$padded == 0} {
      break
    }
  }
  puts "sram_clocks: pass $pass, $refed SRAMs fed, $pad_serial pad buffers so far"
}

estimate_parasitics -placement
set late 0
dict for {inst_name pins} $sram_pins {
  set arrival [clock_arrival $inst_name $pins]
  if {$arrival > $target + $tolerance} {
    incr late
  }
  lassign [pad_chain [$block findInst ${inst_name}_clock_buffer]] pads feed
  puts [format "sram_clocks: %s at %.1f ps, target %.1f ps, fed from %s at %.1f ps through %d pads" \
    $inst_name $arrival $target [$feed getName] [feed_arrival $feed] [llength $pads]]
}
puts "sram_clocks: $late SRAMs later than [expr {$target + $tolerance}] ps"
unset_case_analysis [get_ports scan_mode]
