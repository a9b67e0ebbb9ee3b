# -----------------------------------------------------------------------------
# view_latency.tcl
# Partition pin-to-register latency from its timing view
# -----------------------------------------------------------------------------

# Middle of the view's minimum and maximum clock tree paths of core_clk
# (rising), in ps. The slow view is the one the tree is balanced on.
proc partition_view_latency {library} {
  if {![file readable $library]} {
    error "view_latency.tcl: cannot read the partition view $library"
  }
  set channel [open $library r]
  set text [read $channel]
  close $channel

  if {![regexp {time_unit\s*:\s*"?1(ps|ns)"?} $text -> unit]} {
    error "view_latency.tcl: no time_unit in $library"
  }
  set scale [expr {$unit eq "ns" ? 1000.0 : 1.0}]

  if {![regexp -indices {pin\s*\(\s*"?core_clk"?\s*\)\s*\{} $text pin_range]} {
    error "view_latency.tcl: no core_clk pin in $library"
  }

  # The pin's group, up to its closing brace
  set depth 0
  set first [lindex $pin_range 1]
  for {set index $first} {$index < [string length $text]} {incr index} {
    set char [string index $text $index]
    if {$char eq "\{"} {
      incr depth
    } elseif {$char eq "\}"} {
      incr depth -1
      if {$depth == 0} {
        break
      }
    }
  }
  set pin_text [string range $text $first $index]

  # Each timing group of the pin with its type and rising value
  set values {}
  set rest $pin_text
  while {[regexp -indices {timing\s*\(\s*\)\s*\{} $rest group_range]} {
    set rest [string range $rest [lindex $group_range 1] end]
    set depth 0
    for {set index 0} {$index < [string length $rest]} {incr index} {
      set char [string index $rest $index]
      if {$char eq "\{"} {
        incr depth
      } elseif {$char eq "\}"} {
        incr depth -1
        if {$depth == 0} {
          break
        }
      }
    }
    set group [string range $rest 0 $index]
    set rest [string range $rest $index end]
    if {![regexp {timing_type\s*:\s*"?(min|max)_clock_tree_path"?} $group -> kind]} {
      continue
    }
    if {![regexp {cell_rise\s*\([^)]*\)\s*\{(.*?)\}} $group -> table]} {
      error "view_latency.tcl: $kind clock tree path of core_clk has no rising value"
    }
    if {![regexp {values\s*\(\s*"([^"]*)"} $table -> numbers]} {
      error "view_latency.tcl: $kind clock tree path of core_clk has no values"
    }
    set numbers [string map {, " "} $numbers]
    if {[llength $numbers] != 1} {
      error "view_latency.tcl: $kind clock tree path of core_clk is a table of [llength $numbers] values, not a scalar"
    }
    dict set values $kind [expr {[lindex $numbers 0] * $scale}]
  }
  foreach kind {min max} {
    if {![dict exists $values $kind]} {
      error "view_latency.tcl: no ${kind}_clock_tree_path on core_clk in $library"
    }
  }
  set latency [expr {([dict get $values min] + [dict get $values max]) / 2.0}]
  puts [format "view_latency: core_clk pin to registers %.1f to %.1f ps in %s, balanced at %.1f ps" \
    [dict get $values min] [dict get $values max] [file tail $library] $latency]
  return $latency
}
