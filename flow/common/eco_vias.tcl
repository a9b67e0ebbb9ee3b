# -----------------------------------------------------------------------------
# eco_vias.tcl
# Routing ECO: router V1 cuts moved away from the cells' own V1 cuts
# -----------------------------------------------------------------------------

# Runs on the ECO variant's 6_1_fill.odb after the threshold-voltage swaps
# of make port-eco and make top-eco.
# via_spacing.py lists every router V1 cut closer than 23 nm corner to
# corner to a V1 inside a cell (rule V1.S.2, which the router does not
# know, since the technology LEF gives it 18 nm). Each such cut gets a V1
# obstruction of its own size, its nets are routed again from an
# incremental global route, and the obstructions are removed. The database
# is then listed again, and the step fails if a cut is left.

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] eco_route.tcl]
read_db $::env(RESULTS_DIR)/6_1_fill.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set v1 [[ord::get_db_tech] findLayer V1]
set script [file join [file dirname [info script]] via_spacing.py]
set lefs [concat [glob $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef] \
                 [glob $::env(PLATFORM_DIR)/lef/asap7sc7p5t_DFF*.lef]]

proc list_cuts {label} {
  global script lefs
  set def_file $::env(RESULTS_DIR)/eco_vias_$label.def
  set out_file $::env(REPORTS_DIR)/eco_vias_$label.txt
  write_def $def_file
  puts [exec python3 $script $def_file $out_file {*}$lefs]
  file delete $def_file
  set channel [open $out_file]
  set rows [split [string trim [read $channel]] "\n"]
  close $channel
  return [lsearch -all -inline -not $rows {}]
}

set cuts [list_cuts before]
if {[llength $cuts] == 0} {
  puts "eco_vias: no router V1 cut under 23 nm from a cell's V1"
  exit
}

set obstructions {}
set nets {}
foreach row $cuts {
  lassign $row net_name x y distance
  puts "eco_vias: $net_name at ($x, $y), $distance nm"
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "eco_vias.tcl: no net $net_name"
  }
  set cx [expr {round($x * $dbu)}]
  set cy [expr {round($y * $dbu)}]
  set half [expr {round(0.009 * $dbu)}]
  lappend obstructions [odb::dbObstruction_create $block $v1 \
    [expr {$cx - $half}] [expr {$cy - $half}] [expr {$cx + $half}] [expr {$cy + $half}]]
  lappend nets $net
}

eco_global_route $nets
set drc_report [eco_detailed_route eco_vias]

foreach obstruction $obstructions {
  odb::dbObstruction_destroy $obstruction
}

set left [list_cuts after]
if {[llength $left] > 0} {
  error "eco_vias.tcl: [llength $left] router V1 cuts still under 23 nm from a cell's V1"
}
eco_route_clean eco_vias $drc_report
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
