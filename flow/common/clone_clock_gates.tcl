# -----------------------------------------------------------------------------
# clone_clock_gates.tcl
# Clock gates cloned into leaf drivers of their registers
# -----------------------------------------------------------------------------

# The tree builder gives every gated net an H-tree of at least three buffer
# levels below the gate, and the gates a macro tree of three more, so a gated
# register sits seven cells below the entry mux and the ungated registers
# are padded with delay buffers to match. Each gate of the clock is cloned
# instead, one clone for each compact group of its registers, placed at the
# group's centre and driving it directly. The clones share the gate's clock,
# enable and test enable, so the netlist stays logically equal. Their nets
# are kept from the tree builder, which then clocks the clones as macro
# sinks. Cells are legalized after the tree.

# Groups of sinks by recursive bisection along the wider side, into count
# groups of nearly equal size, each split again while its span (x plus y,
# um) exceeds max_span
proc clock_gate_groups {sinks count max_span} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$count <= 1} {
    if {$width + $height <= $max_span || [llength $sinks] < 4} {
      return [list $sinks]
    }
    set count 2
  }
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $sinks]
  set first_count [expr {$count / 2}]
  set cut [expr {int(round([llength $sinks] * double($first_count) / $count))}]
  return [concat \
    [clock_gate_groups [lrange $sorted 0 [expr {$cut - 1}]] $first_count $max_span] \
    [clock_gate_groups [lrange $sorted $cut end] [expr {$count - $first_count}] $max_span]]
}

proc clone_clock_gates {clock group_size max_span cell} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} {
    error "clone_clock_gates: no master $cell"
  }

  set gates 0
  set clones 0
  foreach gate_cell [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
    set clocks [get_property [get_pins -of_objects $gate_cell -filter "name == CLK"] clocks]
    if {[lsearch -exact [lmap item $clocks {get_name $item}] $clock] < 0} {
      continue
    }
    set gate [sta::sta_to_db_inst $gate_cell]
    set gated_net [[$gate findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$gated_net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      lassign [[$iterm getInst] getLocation] x y
      lappend sinks [list $iterm [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
    set count [expr {([llength $sinks] + $group_size - 1) / $group_size}]
    set groups [clock_gate_groups $sinks $count $max_span]

    # First group keeps the gate, every other gets a clone
    set clock_net  [[$gate findITerm CLK] getNet]
    set enable_net [[$gate findITerm ENA] getNet]
    set test_net   [[$gate findITerm SE] getNet]
    $gate swapMaster $master
    set index 0
    foreach group $groups {
      if {$index == 0} {
        set driver $gate
        set net $gated_net
      } else {
        set driver [odb::dbInst_create $block $master "[$gate getName]_clone$index"]
        set net [odb::dbNet_create $block "[$gated_net getName]_clone$index"]
        [$driver findITerm CLK] connect $clock_net
        [$driver findITerm ENA] connect $enable_net
        [$driver findITerm SE] connect $test_net
        [$driver findITerm GCLK] connect $net
        foreach sink $group {
          [lindex $sink 0] disconnect
          [lindex $sink 0] connect $net
        }
        incr clones
      }
      set sum_x 0.0
      set sum_y 0.0
      foreach sink $group {
        set sum_x [expr {$sum_x + [lindex $sink 1]}]
        set sum_y [expr {$sum_y + [lindex $sink 2]}]
      }
      $driver setLocation [expr {int($sum_x / [llength $group] * $dbu)}] [expr {int($sum_y / [llength $group] * $dbu)}]
      $driver setPlacementStatus PLACED
      cts::set_skip_clock_nets $net
      incr index
    }
    incr gates
  }
  global_connect
  puts "clone_clock_gates: $gates gates of $clock, $clones clones of $cell added"
}
