# -----------------------------------------------------------------------------
# eco_vias.tcl
# Routing ECO: router V1 cuts moved away from the cells' own V1 cuts
# -----------------------------------------------------------------------------

# Runs on the ECO's 6_1_fill.odb after the hold swaps. via_spacing.py lists
# every router V1 cut closer than 23 nm corner to corner to a V1 inside a
# cell (rule V1.S.2, which the router does not know). Each such cut gets a
# V1 obstruction of its own size, the nets are routed again from an
# incremental global route, and the obstructions are removed. The database
# is then listed again, and the step fails if a cut is left.
#
# Not yet called by make port-eco: its trial on port-route-8's ECO database
# stopped in the router's first iteration at DRT-1231 (no access point) on
# a pin that it had not touched. A second trial that also destroyed that
# pin's net and called the router again routed the whole block from the
# guides, clean and with no cut left (run port-route-8, section 3); that
# retry is not written here yet.

source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(RESULTS_DIR)/6_1_fill.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set v1 [[ord::get_db_tech] findLayer V1]
set script [file join [file dirname [info script]] .. common via_spacing.py]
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

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental
foreach net [lsort -unique $nets] {
  odb::dbWire_destroy [$net getWire]
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco_vias_drc.rpt -verbose 1
foreach obstruction $obstructions {
  odb::dbObstruction_destroy $obstruction
}

set left [list_cuts after]
if {[llength $left] > 0} {
  error "eco_vias.tcl: [llength $left] router V1 cuts still under 23 nm from a cell's V1"
}
if {[file size $::env(REPORTS_DIR)/eco_vias_drc.rpt] > 0} {
  error "eco_vias.tcl: detailed route left markers, see eco_vias_drc.rpt"
}
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
