# -----------------------------------------------------------------------------
# partition_clocks.tcl
# Partition clock branch balanced at the registers
# -----------------------------------------------------------------------------

set block       [ord::get_db_block]
set clock_cell  $::env(PARTITION_CLOCK_CELL)
set clock_port  [$block findBTerm core_clk]
set port_net    [$clock_port getNet]

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# A clock buffer at x, y (um) driven by in_net; returns its output net
proc clock_buffer {name x y in_net} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $::partition_clock_cell]
  set inst   [odb::dbInst_create $block $master $name]
  set out    [odb::dbNet_create $block ${name}_clk]
  $out setSigType CLOCK
  [$inst findITerm A] connect $in_net
  [$inst findITerm Y] connect $out
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
  return $out
}
set ::partition_clock_cell $clock_cell

# Partition pins, south to north
set pins {}
set pin_file [open $::env(RESULTS_DIR)/4_partition_clock_pins.txt r]
while {[gets $pin_file line] >= 0} {
  lassign $line inst_name pin_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  lassign [$iterm getAvgXY] found x y
  lappend pins [list [um $y] [um $x] $iterm]
}
close $pin_file
set pins [lsort -real -index 0 $pins]
if {[llength $pins] != 8} {
  error "partition_clocks.tcl: [llength $pins] partition clock pins, 8 expected"
}

# =============================================================================
# Branch
# =============================================================================

# A binary tree of equal arms along the east edge of the stack: one buffer
# for each pair of partitions, one for each half and one at the middle. The
# arms of each level are equally long, so the eight pins are clocked alike.
set column_x [expr {[lindex $pins 0 1] + 1.0}]
set level {}
foreach pin $pins {
  lappend level [list [lindex $pin 0] [lindex $pin 2]]
}
set depth 0
while {[llength $level] > 1} {
  incr depth
  set next {}
  foreach {first second} $level {
    set y [expr {([lindex $first 0] + [lindex $second 0]) / 2.0}]
    lappend next [list $y [list [lindex $first 1] [lindex $second 1]]]
  }
  set level $next
  lappend levels $level
}

# Buffers from the middle outward, each driving the loads of its group
proc build_branch {node x in_net name} {
  lassign $node y children
  set out [clock_buffer $name $x $y $in_net]
  set index 0
  foreach child $children {
    if {[llength $child] == 2 && [string is double -strict [lindex $child 0]]} {
      build_branch $child $x $out ${name}_$index
    } else {
      $child disconnect
      $child connect $out
    }
    incr index
  }
  return $out
}

# The nested list of the last level holds the whole branch
proc nest {levels depth index} {
  set node [lindex $levels $depth $index]
  if {$depth == 0} {
    return $node
  }
  set children {}
  foreach child {0 1} {
    lappend children [nest $levels [expr {$depth - 1}] [expr {2 * $index + $child}]]
  }
  return [list [lindex $node 0] $children]
}
set root_node [nest $levels [expr {[llength $levels] - 1}] 0]

# A repeater halfway from the clock pin to the middle of the stack
set port_x [um [[$clock_port getBBox] xMin]]
set port_y [um [[$clock_port getBBox] yMin]]
set middle_y [lindex $root_node 0]
set repeater_net [clock_buffer partition_clock_repeater \
  [expr {($port_x + $column_x) / 2.0}] [expr {($port_y + $middle_y) / 2.0}] $port_net]
build_branch $root_node $column_x $repeater_net partition_clock
puts "partition_clocks: branch of depth $depth at x $column_x um"

# =============================================================================
# Balance
# =============================================================================

# The partitions' registers are clocked the view's latency after their pin.
# Buffers go ahead of the branch while it is early, or ahead of the top's
# own tree while the branch is late, until the two means meet.
proc mean_arrivals {} {
  set part_sum 0.0
  set part_count 0
  set top_sum 0.0
  set top_count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {[string match dce_port* $master]} {
      set value [get_property [get_pins $name/core_clk] arrival_max_rise]
      set part_sum [expr {$part_sum + $value}]
      incr part_count
    } elseif {[regexp {^(DFF|SDF)} $master]} {
      set pin [get_pins $name/CLK]
      set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
      if {"core_clk" in $clocks} {
        set top_sum [expr {$top_sum + [get_property $pin arrival_max_rise]}]
        incr top_count
      }
    }
  }
  return [list [expr {$part_sum / $part_count}] [expr {$top_sum / $top_count}]]
}

# Functional mode, so that scan_clk's arrival doesn't count
set_case_analysis 0 [get_ports scan_mode]
source [file join [file dirname [info script]] view_latency.tcl]
set latency [partition_view_latency $::env(PARTITION_VIEW_LATENCY)]
set step 0
set first_sign 0
set branch_root [[$block findInst partition_clock_repeater] findITerm A]
set top_root ""
foreach iterm [$port_net getITerms] {
  if {[$iterm getInst] ne [$branch_root getInst] && ![[[$iterm getInst] getMaster] isBlock]} {
    set top_root $iterm
  }
}
if {$top_root eq ""} {
  error "partition_clocks.tcl: core_clk reaches no clock entry cell"
}
while {1} {
  estimate_parasitics -placement
  lassign [mean_arrivals] part_mean top_mean
  set offset [expr {$top_mean - ($part_mean + $latency)}]
  puts [format "partition_clocks: pins %.1f ps, registers %.1f ps, partition registers off by %.1f ps" \
    $part_mean $top_mean [expr {-$offset}]]
  set sign [expr {$offset > 0 ? 1 : -1}]
  if {abs($offset) < 15.0 || $step >= 12 || ($first_sign != 0 && $sign != $first_sign)} {
    break
  }
  set first_sign $sign
  set target [expr {$offset > 0 ? $branch_root : $top_root}]
  lassign [[$target getInst] getLocation] x y
  set pad_net [clock_buffer partition_clock_pad_$step [um $x] [um $y] [$target getNet]]
  $target disconnect
  $target connect $pad_net
  incr step
}
unset_case_analysis [get_ports scan_mode]
