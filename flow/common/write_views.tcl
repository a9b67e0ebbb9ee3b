# -----------------------------------------------------------------------------
# write_views.tcl
# Abstract LEF and one-corner Liberty of a level
# -----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/util.tcl

# One corner per session: with several loaded, every view would get the
# slow clock-to-output, which hides hold misses at the top.
if {[llength $::env(CORNERS)] != 1} {
  error "write_views.tcl: give exactly one corner, not $::env(CORNERS)"
}
set view_corner $::env(CORNERS)

source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(VIEW_DB)
read_sdc $::env(VIEW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# Clocks are propagated from the tree stage on, and the source latency stays
# out of the model because the top adds its own. Placement parasitics are
# estimated after that, since the estimate leaves out the nets of ideal
# clocks: estimated first, the tree's wires had no load, and the partition's
# registers read 60 ps early in the views after its tree.
regexp {^(\d+)_} [file tail $::env(VIEW_DB)] -> stage
if {$stage >= 4} {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

# Parasitics
set spef [file rootname $::env(VIEW_DB)].spef
if {[file exists $spef]} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}

write_timing_model -library_name $::env(DESIGN_NAME)_$view_corner \
  $::env(VIEW_DIR)/$::env(DESIGN_NAME)_$view_corner.lib

# The abstract's blockages cover the whole outline on every layer they name.
# Bloated to the shapes alone, they grew with routing (y 1.057 to 69.143 um
# after the tree, 0.373 to 69.635 once routed), and the top, which is placed
# on the views after the tree, keeps the abstract it was placed with.
if {$view_corner eq "slow"} {
  set lef_file $::env(VIEW_DIR)/$::env(DESIGN_NAME).lef
  write_abstract_lef -bloat_occupied_layers $lef_file

  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set die   [$block getDieArea]
  set outline [format "RECT  0 0 %.3f %.3f ;" \
    [expr {([$die xMax] - [$die xMin]) / double($dbu)}] \
    [expr {([$die yMax] - [$die yMin]) / double($dbu)}]]

  set channel [open $lef_file r]
  set lines [split [read $channel] "\n"]
  close $channel
  set in_obs 0
  set rects 0
  set output {}
  foreach line $lines {
    if {[string trim $line] eq "OBS"} {
      set in_obs 1
    } elseif {$in_obs && [string trim $line] eq "END"} {
      set in_obs 0
    } elseif {$in_obs && [string match "*RECT *" $line]} {
      regexp {^(\s*)} $line -> indent
      set line "$indent$outline"
      incr rects
    }
    lappend output $line
  }
  if {$rects == 0} {
    error "write_views.tcl: no blockage in $lef_file"
  }
  set channel [open $lef_file w]
  puts -nonewline $channel [join $output "\n"]
  close $channel
  puts "write_views: $rects blockages set to the outline"
}
