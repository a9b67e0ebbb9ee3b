# -----------------------------------------------------------------------------
# port_clocks.tcl
# Port registers brought to the mean register arrival, and clock pins far
# from their driver given a buffer
# -----------------------------------------------------------------------------

# Port budgets count from the mean clock arrival at the registers, and
# sign-off holds the registers on port paths to within 5% of the period of
# that mean at every corner. The tree builder balances gated branches
# against free ones coarsely: after the tree of trial top-cts-6 the output
# registers behind the four output stages' clock gates came 37 to 85 ps
# after the mean, one output stage apart from the next, and the free port
# registers (the fab*_valid flags, the ready inputs) up to 100 ps before it.
# In rounds, at the slow corner and in func mode, for core_clk and hclk:
#   - a clock gate whose port registers are late takes its clock from a tap
#     buffer of its own, fed one level further up the tree at each round;
#   - a clock gate whose port registers are early gets a delay buffer ahead
#     of its clock pin;
#   - free port registers that are early get a delay buffer ahead of them on
#     their leaf net.
# Then, for shift mode, the scan input of the hclk entry mux gets delay
# buffers until the AHB registers are near the scan clock's mean.
# Sourced from post_cts.tcl with the SDC read, the clocks propagated and
# placement parasitics estimated; the SDC is read again after it, since the
# port budgets' reference pins follow the arrivals.

# ORFS sources this file inside a procedure, so the settings are global
set block [ord::get_db_block]
set ::port_clocks     {core_clk hclk}
set ::port_clock_cell $::env(PORT_CLOCK_CELL)
# Target window around the mean, in ps: the limit is 47.1 ps at every corner
set ::port_early_ps   $::env(PORT_CLOCK_EARLY_PS)
set ::port_late_ps    $::env(PORT_CLOCK_LATE_PS)
set ::port_rounds     8
set ::port_tap_cell   BUFx12_ASAP7_75t_L
set ::port_tap_count  0
# insert_buffer appends the same number to the buffer's name and to its
# net's, so the two names differ here: where they were equal, a parasitics
# reader took the net's inner nodes (NAME:N) for pins of the buffer and
# dropped them, 1,180 times in the final report of top-route-4.

# The odb pin of an STA pin name, through STA, since the two spell the
# brackets of bit-blasted register names differently
proc port_iterm {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    return NULL
  }
  return [sta::sta_to_db_pin $pin]
}

proc port_um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Register clock pins on port paths: the capturing registers of the data
# inputs and the launching registers of the outputs, as sign-off finds them.
# Clock inputs, the resets (bounded by set_max_delay) and the scan controls
# are left out.
proc port_register_pins {} {
  set inputs {}
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {[sta::is_clock_src [sta::get_port_pin $port]] || [string match *rst_n* $name] ||
        [string match scan_* $name]} {
      continue
    }
    lappend inputs $port
  }
  set found {}
  set block [ord::get_db_block]
  foreach pin [get_fanout -from $inputs -flat -endpoints_only] {
    set iterm [port_iterm [get_full_name $pin]]
    if {$iterm eq "NULL"} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
      dict set found [$inst getName]/CLK 1
    }
  }
  foreach pin [get_fanin -to [all_outputs] -flat -startpoints_only] {
    set name [get_full_name $pin]
    if {[string match */CLK $name]} {
      dict set found $name 1
    }
  }
  return [dict keys $found]
}

# {mean {pin ps}} of the clock at the slow corner, as the SDC helper finds them
proc port_arrivals {clock} {
  lassign [::clock_arrival::measure $clock] name pins means
  set corner [lindex [dict keys $means] 0]
  foreach candidate [dict keys $means] {
    if {[string match *slow* $candidate]} {
      set corner $candidate
    }
  }
  set arrivals {}
  dict for {pin corners} $pins {
    dict set arrivals [get_full_name $pin] [expr {1e12 * [dict get $corners $corner]}]
  }
  return [list [expr {1e12 * [dict get $means $corner]}] $arrivals]
}

proc port_report {label mean arrivals ports} {
  set early 0
  set late 0
  set worst 0.0
  foreach pin $ports {
    if {![dict exists $arrivals $pin]} {
      continue
    }
    set off [expr {[dict get $arrivals $pin] - $mean}]
    if {abs($off) > abs($worst)} {
      set worst $off
    }
    if {$off < -$::port_early_ps} {
      incr early
    }
    if {$off > $::port_late_ps} {
      incr late
    }
  }
  puts [format "port_clocks: %s: mean %.1f ps, %d port registers, %d early, %d late, worst %+.1f ps" \
    $label $mean [llength $ports] $early $late $worst]
  # Offsets from the mean in bins of 20 ps
  set bins {}
  foreach pin $ports {
    if {[dict exists $arrivals $pin]} {
      dict incr bins [expr {20 * int(floor(([dict get $arrivals $pin] - $mean) / 20.0))}]
    }
  }
  puts "port_clocks:   offsets (ps: count) [lsort -integer -stride 2 -index 0 $bins]"
}

# The instance that drives the net of an instance's input pin
proc port_driver {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      return [$other getInst]
    }
  }
  return ""
}

# The clock gate above a register, or "" for a free register
proc port_gate {clock_iterm} {
  set iterm $clock_iterm
  for {set depth 0} {$depth < 12} {incr depth} {
    set driver [port_driver $iterm]
    if {$driver eq ""} {
      return ""
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return $driver
    }
    set iterm [$driver findITerm A]
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

estimate_parasitics -placement
set ports [port_register_pins]

# =============================================================================
# Clock pins far from their driver
# =============================================================================

# A register that the placer puts far from the rest of its leaf, such as a
# valid flag beside its output pin, can hang alone on a long net of the
# tree's upper levels: fab_valid of channel 0 read 216 ps at its clock pin
# after the tree, against 60 ps allowed at the typical corner. It gets a
# buffer of its own beside it.
set far_slew_ps $::env(PORT_CLOCK_SLEW_PS)
set far_groups {}
foreach pin [sta::all_registers -clock_pins] {
  if {[get_property $pin slew_max_rise] > $far_slew_ps} {
    set name [get_full_name $pin]
    set iterm [port_iterm $name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      dict lappend far_groups [[$iterm getNet] getName] $name
    }
  }
}
set far_added 0
dict for {net_name pins} $far_groups {
  set sum_x 0.0
  set sum_y 0.0
  foreach pin $pins {
    lassign [[port_iterm $pin] getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $pins]
  set location [list [port_um [expr {$sum_x / $count}]] [port_um [expr {$sum_y / $count}]]]
  insert_buffer -buffer_cell $::port_clock_cell -net [get_nets $net_name] -load_pins [get_pins $pins] \
    -location $location -buffer_name clock_pin_buffer -net_name clock_pin_net
  incr far_added
}
puts "port_clocks: $far_added buffers beside clock pins over $far_slew_ps ps"
if {$far_added} {
  estimate_parasitics -placement
}

# =============================================================================
# Port registers of each clock
# =============================================================================

# A clock gate whose port registers are late takes its clock from one level
# further up the tree, and one whose port registers are early gets a delay
# buffer ahead of its clock pin; free port registers that are early get a
# delay buffer ahead of them on their leaf net. Each round measures again.
# A late clock gate is not hung on an upper net of the tree itself: its
# long wire there slowed every other branch of that net (trial top-route-4,
# first tree: five gates of the east edge on one net of the fourth level
# delayed a neighbouring branch enough that hold repair broke setup by
# 276 ps). It gets a tap buffer of its own beside the buffer that drove its
# net, fed from that buffer's input, so the upper net grows by one short
# pin; each further round moves the tap one level up. The late gates that
# hang on one buffer share one tap: the eight gates of a sliced output
# register, each tapped alone, put 33 taps on one net of the fourth level
# (top-route-6, first tree), which slowed its other branch into a setup miss
# of 78 ps after hold repair.
proc port_tap {clock_iterms parent} {
  set block [ord::get_db_block]
  set index [incr ::port_tap_count]
  set master [[ord::get_db] findMaster $::port_tap_cell]
  set tap [odb::dbInst_create $block $master port_clock_tap_$index]
  set out [odb::dbNet_create $block port_clock_tap_${index}_clk]
  $out setSigType CLOCK
  [$tap findITerm A] connect [[$parent findITerm A] getNet]
  foreach clock_iterm $clock_iterms {
    $clock_iterm disconnect
    $clock_iterm connect $out
  }
  [$tap findITerm Y] connect $out
  lassign [$parent getLocation] x y
  $tap setLocation $x $y
  $tap setPlacementStatus PLACED
  return $tap
}

proc port_tap_up {tap parent} {
  set input [$tap findITerm A]
  $input disconnect
  $input connect [[$parent findITerm A] getNet]
  lassign [$parent getLocation] x y
  $tap setLocation $x $y
}

proc port_balance {clock ports} {
  set block [ord::get_db_block]
  set moved 0
  set added 0
  lassign [port_arrivals $clock] mean arrivals
  port_report "$clock after the tree" $mean $arrivals $ports
  for {set round 0} {$round < $::port_rounds} {incr round} {
    # Port registers by their clock gate, or by their leaf net if free
    set gate_offsets {}
    set free_early {}
    foreach pin $ports {
      if {![dict exists $arrivals $pin]} {
        continue
      }
      set iterm [port_iterm $pin]
      if {$iterm eq "NULL"} {
        error "port_clocks.tcl: no pin $pin in the database"
      }
      set offset [expr {[dict get $arrivals $pin] - $mean}]
      set gate [port_gate $iterm]
      if {$gate ne ""} {
        dict lappend gate_offsets [$gate getName] $offset
      } elseif {$offset < -$::port_early_ps} {
        dict lappend free_early [[$iterm getNet] getName] $pin
      }
    }
    # Late gates by the buffer that drives them, early gates one by one
    set late_by_driver {}
    set delayed {}
    dict for {gate_name offsets} $gate_offsets {
      set worst [tcl::mathfunc::max {*}$offsets]
      set least [tcl::mathfunc::min {*}$offsets]
      set gate [$block findInst $gate_name]
      if {$worst > $::port_late_ps} {
        set driver [port_driver [$gate findITerm CLK]]
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
          puts [format "port_clocks:   gate %s: %+.1f to %+.1f ps, not driven by a buffer, left" $gate_name $least $worst]
          continue
        }
        dict lappend late_by_driver [$driver getName] [list $gate_name [llength $offsets] $least $worst]
      } elseif {$least < -$::port_early_ps} {
        puts [format "port_clocks:   gate %s: %d port registers %+.1f to %+.1f ps, delayed" \
          $gate_name [llength $offsets] $least $worst]
        lappend delayed $gate_name
      }
    }

    # Moves first, then the buffers once parasitics follow the moves: a
    # tap moves one level up with all its gates, and the late gates on a
    # tree buffer get one new tap
    set changed 0
    dict for {driver_name gates} $late_by_driver {
      set driver [$block findInst $driver_name]
      if {[string match port_clock_tap* $driver_name]} {
        set parent [port_driver [$driver findITerm A]]
        if {$parent eq "" || ![string match BUF* [[$parent getMaster] getName]]} {
          puts "port_clocks:   tap $driver_name: at the top of the tree already"
          continue
        }
        port_tap_up $driver $parent
      } else {
        set parent $driver
        set clock_iterms {}
        foreach entry $gates {
          lappend clock_iterms [[$block findInst [lindex $entry 0]] findITerm CLK]
        }
        port_tap $clock_iterms $parent
      }
      foreach entry $gates {
        lassign $entry gate_name count least worst
        puts [format "port_clocks:   gate %s: %d port registers %+.1f to %+.1f ps, tapped above %s" \
          $gate_name $count $least $worst [$parent getName]]
      }
      incr moved
      incr changed
    }
    if {$changed} {
      estimate_parasitics -placement
    }
    foreach gate_name $delayed {
      set clock_iterm [[$block findInst $gate_name] findITerm CLK]
      lassign [$clock_iterm getAvgXY] found x y
      insert_buffer -buffer_cell $::port_clock_cell -net [get_nets [[$clock_iterm getNet] getName]] \
        -load_pins [get_pins $gate_name/CLK] -location [list [port_um $x] [port_um $y]] \
        -buffer_name port_clock_delay -net_name port_clock_delay_net
      incr added
      incr changed
    }
    dict for {net_name pins} $free_early {
      # At the loads' centre
      set sum_x 0.0
      set sum_y 0.0
      foreach pin $pins {
        lassign [[port_iterm $pin] getAvgXY] found x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      set count [llength $pins]
      set location [list [port_um [expr {$sum_x / $count}]] [port_um [expr {$sum_y / $count}]]]
      insert_buffer -buffer_cell $::port_clock_cell -net [get_nets $net_name] -load_pins [get_pins $pins] \
        -location $location -buffer_name port_clock_delay -net_name port_clock_delay_net
      incr added
      incr changed
    }
    if {!$changed} {
      break
    }
    estimate_parasitics -placement
    lassign [port_arrivals $clock] mean arrivals
    port_report "$clock round $round" $mean $arrivals $ports
  }
  puts "port_clocks: $clock: $moved tap moves for late clock gates, $added delay buffers"
}

foreach clock $::port_clocks {
  port_balance $clock $ports
}

# =============================================================================
# Shift mode: the hclk registers against the scan clock's mean
# =============================================================================

# In shift mode every register runs on scan_clk, which reaches the core_clk
# tree and the hclk tree through their entry muxes, and sign-off holds the
# port registers to the mean of all of them. The hclk tree is short (its
# registers came 150 ps after the hclk pin in trial top-cts-6), so the
# AHB registers came 109 ps before the scan clock's mean there. The scan
# input of the hclk entry mux gets delay buffers until they are near it;
# func mode does not pass that pin.
proc scan_entry_iterm {port} {
  set block [ord::get_db_block]
  set port_net [[$block findBTerm $port] getNet]
  foreach iterm [$port_net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    foreach input [$inst getITerms] {
      if {![$input isInputSignal] || [$input getNet] eq $port_net} {
        continue
      }
      set pin [get_pins [$inst getName]/[[$input getMTerm] getName]]
      if {"scan_clk" in [lmap clock [get_property $pin clocks] {get_name $clock}]} {
        return $input
      }
    }
  }
  error "port_clocks.tcl: no entry cell on $port takes scan_clk"
}

set hclk_registers [dict keys [lindex [port_arrivals hclk] 1]]
set entry [scan_entry_iterm hclk]
set entry_name "[[$entry getInst] getName]/[[$entry getMTerm] getName]"
for {set round 0} {$round < $::port_rounds} {incr round} {
  lassign [port_arrivals scan_clk] mean arrivals
  set offsets {}
  foreach pin $ports {
    if {$pin in $hclk_registers && [dict exists $arrivals $pin]} {
      lappend offsets [expr {[dict get $arrivals $pin] - $mean}]
    }
  }
  if {![llength $offsets]} {
    break
  }
  set least [tcl::mathfunc::min {*}$offsets]
  set worst [tcl::mathfunc::max {*}$offsets]
  puts [format "port_clocks: scan_clk at the hclk port registers, round %d: %+.1f to %+.1f ps from the mean %.1f ps" \
    $round $least $worst $mean]
  if {$least >= -$::port_early_ps || $worst > $::port_late_ps} {
    break
  }
  lassign [$entry getAvgXY] found x y
  insert_buffer -buffer_cell $::port_clock_cell -net [get_nets [[$entry getNet] getName]] \
    -load_pins [get_pins $entry_name] -location [list [port_um $x] [port_um $y]] \
    -buffer_name scan_entry_delay -net_name scan_entry_net
  estimate_parasitics -placement
}
