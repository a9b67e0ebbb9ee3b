# -----------------------------------------------------------------------------
# leaf_feeds.tcl
# Clock tree leaves fed from the nearest branch of their own tree
# -----------------------------------------------------------------------------

# The tree builder gives each branch of its H-tree the same number of sink
# clusters. The top's registers lie in a thin column beside the SRAMs and in
# the dense drain at the foot of the L, so equal counts send some branches
# far from the clusters they feed: in run top-route-7 the branch
# clkbuf_5_26__f_clk at y 281 um fed eleven leaves of staging unit 0 at y 40
# to 66 um through two long-wire buffers, and those registers were clocked
# 256 ps after their neighbours on the branch at y 65 um. The hold repair
# then met 2,554 endpoints, among them the scan hops between neighbouring
# row-valid registers (-102.8 ps at FF), and its buffers cost setup.
#
# Each leaf buffer that stands more than LEAF_FEED_MAX_UM (x plus y) from
# the cell that drives it is fed instead from the nearest branch buffer of
# the same tree's last level (named clkbuf_<level>_... by the builder, not a
# repair buffer), so that its depth is kept, among those with fewer than
# LEAF_FEED_MAX_FANOUT loads, if that is nearer by at least
# LEAF_FEED_GAIN_UM. Branch and repair buffers left without a load are then
# removed. The later steps balance the partition branch, the SRAMs and the
# port registers against the tree that results.

proc leaf_feed_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] \
               [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc leaf_feed_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc leaf_feed_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return ""
}

proc leaf_feed_output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc leaf_feed_loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return [expr {$count + [llength [$net getBTerms]]}]
}

proc feed_far_clock_leaves {max_um gain_um max_fanout} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]

  # Leaves and branch buffers of each tree, by the name of the tree's root
  # net that the builder appends
  set leaves {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^clkbuf_leaf_\d+_(.+)$} $name -> root]} {
      lappend leaves [list $inst $root]
    } elseif {[regexp {^clkbuf_(\d+)_\d+_(?:\d+_|_f_)(.+)$} $name -> level root]} {
      lappend branches($root,$level) $inst
      if {![info exists last_level($root)] || $level > $last_level($root)} {
        set last_level($root) $level
      }
    }
  }

  set moved 0
  set far 0
  set emptied {}
  foreach entry $leaves {
    lassign $entry leaf root
    set input [leaf_feed_input $leaf]
    if {$input eq "" || ![info exists last_level($root)]} {
      continue
    }
    set driver [leaf_feed_driver [$input getNet]]
    if {$driver eq ""} {
      continue
    }
    lassign [leaf_feed_center $leaf] x y
    lassign [leaf_feed_center $driver] dx dy
    set distance [expr {(abs($x - $dx) + abs($y - $dy)) / double($dbu)}]
    if {$distance <= $max_um} {
      continue
    }
    incr far
    set best ""
    set best_distance $distance
    foreach branch $branches($root,$last_level($root)) {
      if {$branch eq $driver} {
        continue
      }
      set net [leaf_feed_output_net $branch]
      if {$net eq "NULL" || [leaf_feed_loads $net] >= $max_fanout} {
        continue
      }
      lassign [leaf_feed_center $branch] bx by
      set candidate [expr {(abs($x - $bx) + abs($y - $by)) / double($dbu)}]
      if {$candidate + $gain_um <= $best_distance} {
        set best $branch
        set best_distance $candidate
      }
    }
    if {$best eq ""} {
      puts [format "leaf_feeds: %s stays %.1f um from %s, no nearer branch" \
        [$leaf getName] $distance [$driver getName]]
      continue
    }
    $input disconnect
    $input connect [leaf_feed_output_net $best]
    if {[lsearch -exact $emptied $driver] < 0} {
      lappend emptied $driver
    }
    incr moved
    puts [format "leaf_feeds: %s from %s (%.1f um) to %s (%.1f um)" \
      [$leaf getName] [$driver getName] $distance [$best getName] $best_distance]
  }

  # Buffers of the tree left without a load, from the old drivers up
  set removed 0
  while {[llength $emptied] > 0} {
    set inst [lindex $emptied 0]
    set emptied [lrange $emptied 1 end]
    set net [leaf_feed_output_net $inst]
    if {$net eq "NULL" || [leaf_feed_loads $net] > 0} {
      continue
    }
    set input [leaf_feed_input $inst]
    set parent ""
    if {$input ne ""} {
      set parent [leaf_feed_driver [$input getNet]]
    }
    puts "leaf_feeds: removed [$inst getName], which drives nothing"
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    if {$parent ne "" && [string match BUF* [[$parent getMaster] getName]]} {
      lappend emptied $parent
    }
  }
  puts "leaf_feeds: $far leaves over $max_um um from their driver, $moved fed from a nearer branch, $removed buffers removed"
}

feed_far_clock_leaves $::env(LEAF_FEED_MAX_UM) $::env(LEAF_FEED_GAIN_UM) $::env(LEAF_FEED_MAX_FANOUT)
