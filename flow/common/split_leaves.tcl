# -----------------------------------------------------------------------------
# split_leaves.tcl
# Clock tree leaves whose sinks spread too far get a second buffer
# -----------------------------------------------------------------------------

# The tree builder's clusters keep to their diameter, but the sinks left
# over at the end of the clustering can form a leaf across the whole block:
# in run port-route-5 one BUFx16f leaf drove 25 sinks from x 11.8 to 135 um,
# and its far pins read a clock slew of 67.2 ps at TT against 60. Each leaf
# whose sinks span more than the limit (x plus y, um) is split in two by
# their places, and the half farther from the leaf buffer is driven by a
# buffer of the leaf's own cell at its centre, fed from the net that feeds
# the leaf buffer, so that both halves keep the depth of the other leaves.
# Fed from the leaf net itself, the far half of port-route-6's split leaf
# came a buffer later, and core_clk's skew rose from 87.2 to 110.5 ps at SS.
# Cells are legalized later.
proc split_wide_clock_leaves {max_span} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set split 0
  foreach net [$block getNets] {
    if {![string match clknet_leaf_* [$net getName]]} {
      continue
    }
    set driver ""
    set sinks {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set loc [$inst getLocation]
      set x [expr {[lindex $loc 0] / double($dbu)}]
      set y [expr {[lindex $loc 1] / double($dbu)}]
      if {[$iterm isOutputSignal]} {
        set driver [list $inst $x $y]
      } else {
        lappend sinks [list "[$inst getName]/[[$iterm getMTerm] getName]" $x $y]
      }
    }
    if {$driver eq "" || [llength $sinks] < 2} {
      continue
    }
    set xs [lsort -real [lmap s $sinks {lindex $s 1}]]
    set ys [lsort -real [lmap s $sinks {lindex $s 2}]]
    set span [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
    if {$span <= $max_span} {
      continue
    }

    # Two means, seeded with the sinks nearest to and farthest from the buffer
    lassign $driver driver_inst dx dy
    set by_distance [lsort -real -index 0 [lmap s $sinks {
      list [expr {abs([lindex $s 1] - $dx) + abs([lindex $s 2] - $dy)}] $s
    }]]
    set centres [list [lrange [lindex $by_distance 0 1] 1 2] [lrange [lindex $by_distance end 1] 1 2]]
    for {set round 0} {$round < 20} {incr round} {
      set groups {{} {}}
      foreach s $sinks {
        set best 0
        set best_distance inf
        foreach i {0 1} {
          lassign [lindex $centres $i] cx cy
          set d [expr {abs([lindex $s 1] - $cx) + abs([lindex $s 2] - $cy)}]
          if {$d < $best_distance} {
            set best $i
            set best_distance $d
          }
        }
        lset groups $best [concat [lindex $groups $best] [list $s]]
      }
      set moved {}
      foreach i {0 1} {
        set group [lindex $groups $i]
        if {[llength $group] == 0} {
          lappend moved [lindex $centres $i]
          continue
        }
        set sx 0.0
        set sy 0.0
        foreach s $group {
          set sx [expr {$sx + [lindex $s 1]}]
          set sy [expr {$sy + [lindex $s 2]}]
        }
        lappend moved [list [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]]
      }
      if {$moved eq $centres} {
        break
      }
      set centres $moved
    }
    set far [lindex $groups 1]
    if {[llength $far] == 0 || [llength $far] == [llength $sinks]} {
      continue
    }
    lassign [lindex $centres 1] fx fy
    set pins [lmap s $far {sta::find_pin [lindex $s 0]}]
    set cell [[$driver_inst getMaster] getName]
    set name [$net getName]_split
    insert_buffer -net [get_nets [$net getName]] -buffer_cell [lindex [get_lib_cells */$cell] 0] \
      -load_pins $pins -location [list $fx $fy] \
      -buffer_name ${name}_buf -net_name $name
    set parent [[$driver_inst findITerm A] getNet]
    set far_pin [lindex $far 0 0]
    set far_inst [$block findInst [string range $far_pin 0 [expr {[string last / $far_pin] - 1}]]]
    set far_net [[$far_inst findITerm [string range $far_pin [expr {[string last / $far_pin] + 1}] end]] getNet]
    set split_buffer [[$far_net getFirstOutput] getInst]
    if {$parent eq "NULL" || $split_buffer eq $driver_inst} {
      error "split_leaves: no parent net or no new buffer for [$net getName]"
    }
    [$split_buffer findITerm A] disconnect
    [$split_buffer findITerm A] connect $parent
    puts [format "split_leaves: %s spans %.1f um over %d sinks; %d moved to %s at (%.1f, %.1f)" \
      [$net getName] $span [llength $sinks] [llength $far] [$split_buffer getName] $fx $fy]
    incr split
  }
  puts "split_leaves: $split leaves split at a span of $max_span um"
}
