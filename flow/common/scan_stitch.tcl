# -----------------------------------------------------------------------------
# scan_stitch.tcl
# Scan chains stitched by placement within each clock tree
# -----------------------------------------------------------------------------

set block        [ord::get_db_block]
set chain_clocks $::env(SCAN_CHAIN_CLOCKS)
set end_avoid    $::env(SCAN_CHAIN_END_AVOID)
set end_prefer   {}
if {[info exists ::env(SCAN_CHAIN_END_PREFER)]} {
  set end_prefer $::env(SCAN_CHAIN_END_PREFER)
}
if {[llength $end_prefer] > 0 && [llength $end_prefer] != [llength $chain_clocks]} {
  error "scan_stitch.tcl: SCAN_CHAIN_END_PREFER needs one pattern for each chain in SCAN_CHAIN_CLOCKS"
}

# Chain k runs from scan_in[first + k] to scan_out[first + k]
set first_port 0
if {[info exists ::env(SCAN_CHAIN_FIRST)]} {
  set first_port $::env(SCAN_CHAIN_FIRST)
}

# Driver iterm of a net, or NULL
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Buffer just inside the core next to a scan port, for a port that has none
proc add_port_buffer {port name} {
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
  set buffer [odb::dbInst_create [ord::get_db_block] $master $name]
  set box [$port getBBox]
  set core [[ord::get_db_block] getCoreArea]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Remove a tie cell whose output net has no load left
proc remove_idle_tie {net} {
  set driver [net_driver $net]
  if {$driver eq "NULL" || [llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
    return
  }
  if {[string match TIE* [[[$driver getInst] getMaster] getName]]} {
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $net
  }
}

# -----------------------------------------------------------------------------
# Scan flops by clock tree
# -----------------------------------------------------------------------------

set scan_total 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_total
  }
}

set assigned 0
foreach clock [lsort -unique $chain_clocks] {
  set members($clock) {}
  foreach cell [all_registers -clock [get_clocks $clock] -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend members($clock) $inst
    }
  }
  incr assigned [llength $members($clock)]
}

# A flop on two trees, or on none, would break shift, so the stitch stops.
if {$assigned != $scan_total} {
  error "scan_stitch.tcl: $scan_total scan flops, $assigned assigned to the clocks $chain_clocks"
}

# -----------------------------------------------------------------------------
# Chain groups
# -----------------------------------------------------------------------------

# Chains that share a clock split its flops into bands from the south.
set chain_count [llength $chain_clocks]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set clock [lindex $chain_clocks $chain]
  set sharing [lsearch -all $chain_clocks $clock]
  set part [lsearch $sharing $chain]

  set by_y [lsort -integer -index 1 [lmap inst $members($clock) {
    list $inst [lindex [$inst getLocation] 1] [lindex [$inst getLocation] 0]
  }]]
  set size [expr {int(ceil([llength $by_y] / double([llength $sharing])))}]
  set group($chain) [lrange $by_y [expr {$part * $size}] [expr {($part + 1) * $size - 1}]]
}

# -----------------------------------------------------------------------------
# Order and stitch
# -----------------------------------------------------------------------------

# Walk entries {item y x} in horizontal bands from the south, alternating
# east to west and back; the first band runs in the given direction.
proc serpentine {entries bands westward} {
  set entries [lsort -integer -index 1 $entries]
  set band_size [expr {int(ceil([llength $entries] / double($bands)))}]
  set order {}
  for {set band 0} {$band < $bands} {incr band} {
    set slice [lrange $entries [expr {$band * $band_size}] [expr {($band + 1) * $band_size - 1}]]
    if {($band % 2 == 0) == $westward} {
      set slice [lsort -integer -decreasing -index 2 $slice]
    } else {
      set slice [lsort -integer -index 2 $slice]
    }
    lappend order {*}[lmap entry $slice {lindex $entry 0}]
  }
  return $order
}

# Shift paths between the branches of different clock gates miss hold by
# the skew between the branches, which took thousands of hold buffers. The
# flops of each branch are therefore kept together: the branches are walked
# in an even number of bands by their centres, so that both chain ends lie
# near the test pins on the east edge, and each branch in an odd number of
# bands, so that it is left on the side where the next one starts.
set report [open $::env(REPORTS_DIR)/3_scan_chains.txt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  array unset branch
  foreach entry $group($chain) {
    set clock_net [[[lindex $entry 0] findITerm CLK] getNet]
    lappend branch([$clock_net getName]) $entry
  }

  set centres {}
  foreach name [array names branch] {
    set count [llength $branch($name)]
    set y_sum 0
    set x_sum 0
    foreach entry $branch($name) {
      incr y_sum [lindex $entry 1]
      incr x_sum [lindex $entry 2]
    }
    lappend centres [list $name [expr {$y_sum / $count}] [expr {$x_sum / $count}]]
  }
  set branch_bands [expr {2 * max(1, round(sqrt([llength $centres]) / 2.0))}]
  set branch_band_size [expr {int(ceil([llength $centres] / double($branch_bands)))}]

  set order {}
  set position 0
  foreach name [serpentine $centres $branch_bands 1] {
    set westward [expr {($position / $branch_band_size) % 2 == 0}]
    set bands [expr {2 * (round(sqrt([llength $branch($name)]) / 8.0)) + 1}]
    lappend order {*}[serpentine $branch($name) $bands $westward]
    incr position
  }

  # Where a level names the registers that may end each chain, the last of
  # them in the walk is moved to the end. The chain's last register is a
  # crossing into scan_clk in func mode that sign-off's crossing list must
  # name, and the walk alone ends each chain wherever placement left it.
  if {[llength $end_prefer] > 0} {
    set pattern [lindex $end_prefer $chain]
    set index [llength $order]
    while {[incr index -1] >= 0} {
      if {[string match $pattern [[lindex $order $index] getName]]} {
        break
      }
    }
    if {$index < 0} {
      error "scan_stitch.tcl: chain $chain has no flop matching $pattern to end on"
    }
    set moved [lindex $order $index]
    set order [lreplace $order $index $index]
    lappend order $moved
  }

  # A chain must not end on a synchronizer's first stage, so such a flop is
  # moved ahead of the last flop that is not one.
  set last [expr {[llength $order] - 1}]
  if {[string match $end_avoid [[lindex $order $last] getName]]} {
    for {set index [expr {$last - 1}]} {$index >= 0} {incr index -1} {
      if {![string match $end_avoid [[lindex $order $index] getName]]} {
        set moved [lindex $order $index]
        set order [lreplace $order $index $index]
        lappend order $moved
        break
      }
    }
  }

  # Chain head, behind the input buffer where buffer_ports placed one
  set port_index [expr {$first_port + $chain}]
  set head_port [$block findBTerm "scan_in\[$port_index\]"]
  set head [$head_port getNet]
  set buffered 0
  if {[llength [$head getITerms]] == 1} {
    set load [lindex [$head getITerms] 0]
    if {[string match BUF* [[[$load getInst] getMaster] getName]]} {
      set head [[[$load getInst] findITerm Y] getNet]
      set buffered 1
    }
  }

  # A port that buffer_ports left alone, because the RTL leaves it unread,
  # gets its buffer here, since every port must meet a buffer first.
  if {!$buffered} {
    set buffer [add_port_buffer $head_port "scan_in_buffer_$port_index"]
    [$buffer findITerm A] connect $head
    set head [odb::dbNet_create $block "scan_in_buffered_$port_index"]
    [$buffer findITerm Y] connect $head
  }

  foreach flop $order {
    [$flop findITerm SI] connect $head
    set head [[$flop findITerm QN] getNet]
    if {$head eq "NULL"} {
      set head [odb::dbNet_create $block "scan_chain${chain}_[$flop getName]"]
      [$flop findITerm QN] connect $head
    }
  }

  # Chain tail, into the output buffer where buffer_ports placed one
  set port [$block findBTerm "scan_out\[$port_index\]"]
  set tail_net [$port getNet]
  set driver [net_driver $tail_net]
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set input [[$driver getInst] findITerm A]
    set tied [$input getNet]
    $input disconnect
    $input connect $head
    remove_idle_tie $tied
  } else {
    $port disconnect
    set buffer [add_port_buffer $port "scan_out_buffer_$port_index"]
    [$buffer findITerm A] connect $head
    set out_net [odb::dbNet_create $block "scan_out_buffered_$port_index"]
    [$buffer findITerm Y] connect $out_net
    $port connect $out_net
    remove_idle_tie $tail_net
  }

  set hops 0
  set previous ""
  foreach flop $order {
    set clock_net [[[$flop findITerm CLK] getNet] getName]
    if {$previous ne "" && $clock_net ne $previous} {
      incr hops
    }
    set previous $clock_net
  }

  set first [[lindex $order 0] getName]
  set final [[lindex $order end] getName]
  puts $report "chain $chain [lindex $chain_clocks $chain] [llength $order] flops, $hops branch changes, $first to $final"
  puts "scan_stitch: chain $chain on [lindex $chain_clocks $chain], [llength $order] flops, $hops branch changes"
}
close $report
