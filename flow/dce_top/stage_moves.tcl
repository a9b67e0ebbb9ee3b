# -----------------------------------------------------------------------------
# stage_moves.tcl
# Cell moves after global placement, ahead of the scan stitch and repair
# -----------------------------------------------------------------------------

# Sourced by post_global_place.tcl of the top. The moves ran ahead of repair
# but after the scan stitch up to top-route-5, so the chains through the
# moved stages kept the order of their old places: the scan inputs of the
# output stages' flops were among the slew misses of the routed top
# (top-route-4, worst at a skid flop's SI pin). The chains are now stitched
# on the moved cells.

source $::env(TOP_FLOW_DIR)/output_stage.tcl
source $::env(TOP_FLOW_DIR)/spine_stage.tcl
source $::env(TOP_FLOW_DIR)/reset_leaves.tcl

# Placement buffers left behind
# Global placement's timing-driven buffers stay where the moved cells stood and
# drew their nets back across the die. Those on the narrow nets of the moved
# cells are removed, so that repair buffers them again from the new places.
# Wide nets such as the drain stall keep theirs, because repair alone buffers
# them for slew and not for delay.
set block [ord::get_db_block]
set found {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match u_drain*.u_output/* $name] && ![string match u_drain*.u_spine_stage.* $name]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 5} continue
    set pending [list $net]
    while {$pending ne {}} {
      set net [lindex $pending 0]
      set pending [lrange $pending 1 end]
      foreach other [$net getITerms] {
        set cell [$other getInst]
        if {![string match place* [$cell getName]] || ![string match BUF* [[$cell getMaster] getName]]} continue
        if {[dict exists $found [$cell getName]]} continue
        dict set found [$cell getName] 1
        foreach pin [$cell getITerms] {
          set next [$pin getNet]
          if {$next ne "NULL" && $next ne $net && [llength [$next getITerms]] <= 5} {
            lappend pending $next
          }
        }
      }
    }
  }
}
if {[dict size $found] > 0} {
  puts "stage_moves: removing [dict size $found] placement buffers"
  remove_buffers {*}[dict keys $found]
}
