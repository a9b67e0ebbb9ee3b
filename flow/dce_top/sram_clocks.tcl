# -----------------------------------------------------------------------------
# sram_clocks.tcl
# SRAM clock pins onto the register tree
# -----------------------------------------------------------------------------

set block [ord::get_db_block]

# Each pin joins the nearest leaf net of the tree that grew from its own
# clock net, so the SRAM is clocked with the registers around it. The tree
# is walked through buffers and inverters only, never through a clock gate.
proc leaf_nets {root_name} {
  set root [[ord::get_db_block] findNet $root_name]
  if {$root eq "NULL"} {
    error "sram_clocks.tcl: no clock net $root_name"
  }
  set leaves {}
  set pending [list $root]
  while {$pending ne {}} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set driver ""
    set flops 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[$iterm isOutputSignal]} {
        set driver $inst
      } elseif {[regexp {^(BUF|INV)} $master]} {
        foreach term [$inst getITerms] {
          if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
            lappend pending [$term getNet]
          }
        }
      } elseif {[regexp {^(DFF|SDF)} $master]} {
        incr flops
      }
    }
    if {$driver ne "" && $flops > 0} {
      lappend leaves [list $net {*}[$driver getLocation]]
    }
  }
  return $leaves
}

set sram_clock_file [open $::env(RESULTS_DIR)/4_sram_clock_pins.txt r]
set joined 0
array set leaves_of {}
while {[gets $sram_clock_file line] >= 0} {
  lassign $line inst_name pin root_name
  if {![info exists leaves_of($root_name)]} {
    set leaves_of($root_name) [leaf_nets $root_name]
    if {$leaves_of($root_name) eq {}} {
      error "sram_clocks.tcl: no register leaf under $root_name"
    }
  }
  set iterm [[$block findInst $inst_name] findITerm $pin]
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance 0
  foreach leaf $leaves_of($root_name) {
    lassign $leaf net leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  $iterm connect $best
  incr joined
  puts "sram_clocks: $inst_name/$pin on [$best getName], [expr {$best_distance / 1000.0}] um from its driver"
}
close $sram_clock_file
if {$joined != 64} {
  error "sram_clocks.tcl: $joined SRAM clock pins joined, 64 expected"
}

