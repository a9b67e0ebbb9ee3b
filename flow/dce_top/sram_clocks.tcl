# -----------------------------------------------------------------------------
# sram_clocks.tcl
# SRAM clock pins onto the register tree
# -----------------------------------------------------------------------------

set block         [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Feed net, of the SRAM's own path up the SRAM branch, whose arrival plus
# the buffer's own delay comes nearest the target without passing it. The
# pad buffers that follow make up the rest, so a late feed is never taken.
proc best_feed {candidates x y own_delay target} {
  set best ""
  set best_cost 0
  foreach candidate $candidates {
    lassign $candidate net pin net_x net_y
    set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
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
    error "sram_clocks.tcl: no net of the SRAM branch early enough for $target ps at $x $y"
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

# Feeds come from the top's own tree, below its clock mux, and from a
# branch of its own beside the SRAM stack. The partition branch, which
# earlier fed SRAMs too, leaves the core_clk port ahead of that mux, since
# each partition muxes its own clock: an SRAM fed from it took the core_clk
# port's clock in shift mode instead of scan_clk through the top's mux,
# about 300 ps ahead of the drain registers that its read data reaches at
# FF. In run top-route-8 four SRAMs were fed so, the shift-mode hold repair
# put 764 buffers on their read data, and the func setup of drain 3's read
# path fell to -177.6 ps. Without a branch, the register tree's nets near
# the north end of the stack were all later than the target, and feeds
# from its first levels 250 um off left 21 SRAMs late by up to 360 ps
# (first trial of run top-route-9).
#
# The SRAM branch is a binary tree of equal halves from the net of the
# clock mux, in the partition branch's column, down to one tap for each
# staging unit's four SRAMs at their mean height. An SRAM is fed from its
# unit's tap or, if that is late, from the tap's ancestors, and pads below
# it make up the rest. Feeds from the register tree or from other units'
# taps, tried first, loaded the register tree and, taken at any distance,
# left 11 SRAMs late by up to 333 ps (second trial of run top-route-9).
set ::sram_branch_master [[ord::get_db] findMaster $::env(SRAM_BRANCH_CELL)]
set sram_branch_x [um [lindex [[$block findInst partition_clock] getLocation] 0]]

proc sram_branch_build {units x in_net name} {
  set block [ord::get_db_block]
  set sum 0.0
  foreach unit $units {
    set sum [expr {$sum + $unit}]
  }
  set y [expr {$sum / [llength $units]}]
  set inst [odb::dbInst_create $block $::sram_branch_master $name]
  set out  [odb::dbNet_create $block ${name}_clk]
  $out setSigType CLOCK
  [$inst findITerm A] connect $in_net
  [$inst findITerm Y] connect $out
  set dbu [$block getDbUnitsPerMicron]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  if {[llength $units] > 1} {
    set half [expr {[llength $units] / 2}]
    sram_branch_build [lrange $units 0 [expr {$half - 1}]] $x $out ${name}_0
    sram_branch_build [lrange $units $half end] $x $out ${name}_1
  }
}

set unit_ys {}
foreach unit [lsort -unique [lmap name [dict keys $sram_pins] {regsub {^u_staging(\d+)\..*$} $name {\1}}]] {
  set sum 0.0
  set count 0
  dict for {inst_name pins} $sram_pins {
    if {[string match u_staging${unit}.* $inst_name]} {
      lassign [[[$block findInst $inst_name] findITerm [lindex $pins 0 0]] getAvgXY] found x y
      set sum [expr {$sum + [um $y]}]
      incr count
    }
  }
  lappend unit_ys [expr {$sum / $count}]
}
if {[llength $unit_ys] != 8} {
  error "sram_clocks.tcl: [llength $unit_ys] staging units, 8 expected"
}
set root_names [lsort -unique [lmap pins [dict values $sram_pins] {lindex $pins 0 1}]]
if {[llength $root_names] != 1} {
  error "sram_clocks.tcl: SRAM clock pins on [llength $root_names] nets, one expected"
}
sram_branch_build [lsort -real $unit_ys] $sram_branch_x [$block findNet [lindex $root_names 0]] sram_clock_branch
estimate_parasitics -placement

# Each staging unit's path up the branch, tap first: the unit of rank k
# from the south has the tap sram_clock_branch_<k's three bits>
proc branch_entry {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "sram_clocks.tcl: no SRAM branch buffer $name"
  }
  set output [$inst findITerm Y]
  lassign [$inst getLocation] x y
  return [list [$output getNet] [$output getName] [um $x] [um $y]]
}
set sorted_ys [lsort -real $unit_ys]
array set path_of {}
foreach unit [lsort -unique [lmap name [dict keys $sram_pins] {regsub {^u_staging(\d+)\..*$} $name {\1}}]] unit_y $unit_ys {
  set rank [lsearch -exact -real $sorted_ys $unit_y]
  set bits [list [expr {($rank >> 2) & 1}] [expr {($rank >> 1) & 1}] [expr {$rank & 1}]]
  set path {}
  for {set depth 3} {$depth >= 0} {incr depth -1} {
    set name [join [concat sram_clock_branch [lrange $bits 0 [expr {$depth - 1}]]] _]
    lappend path [branch_entry $name]
  }
  set path_of($unit) $path
}
proc sram_unit {inst_name} {
  return [regsub {^u_staging(\d+)\..*$} $inst_name {\1}]
}

# One BUFx12 beside the pins of each SRAM, first fed on an estimate of its
# own delay
set joined 0
dict for {inst_name pins} $sram_pins {
  set inst [$block findInst $inst_name]
  lassign [[$inst findITerm [lindex $pins 0 0]] getAvgXY] found x y
  set feed [best_feed $path_of([sram_unit $inst_name]) [um $x] [um $y] 40.0 $target]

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
    $input connect [best_feed $path_of([sram_unit $inst_name]) [um $x] [um $y] $own_delay $target]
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
      # The net takes a name of its own: a net and a cell of one name stop
      # Yosys reading the written netlist (run top-route-10, whose SRAMs got
      # one pad each)
      set pad_net [odb::dbNet_create $block ${inst_name}_clock_pad_${pad_serial}_clk]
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
