# -----------------------------------------------------------------------------
# clock_latency.tcl
# Pin-to-register clock latency of a level, one corner
# -----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/util.tcl

# The top balances its tree on the register arrivals themselves, written
# here beside the views from the same database and parasitics, rather than
# on the timing model's clock tree paths, which are not those arrivals.
if {[llength $::env(CORNERS)] != 1} {
  error "clock_latency.tcl: give exactly one corner, not $::env(CORNERS)"
}
set view_corner $::env(CORNERS)

source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(VIEW_DB)
read_sdc $::env(VIEW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# Clocks propagated ahead of the estimate, which leaves out ideal clock nets
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
set spef [file rootname $::env(VIEW_DB)].spef
if {[file exists $spef]} {
  read_spef $spef
  set parasitics extracted
} else {
  estimate_parasitics -placement
  set parasitics placement
}

# Functional clocks only, through the entry muxes in func mode
set_case_analysis 0 [get_ports scan_mode]

set file_name $::env(VIEW_DIR)/$::env(DESIGN_NAME)_${view_corner}_latency.txt
set channel [open $file_name w]
puts $channel "# clock registers min_ps mean_ps max_ps ($parasitics parasitics, rising, from the clock pin)"
foreach clock [lsort [lmap item [all_clocks] {get_name $item}]] {
  if {$clock eq "scan_clk"} {
    continue
  }
  set pins [all_registers -clock $clock -clock_pins]
  if {$pins eq {}} {
    continue
  }
  set values [lmap pin $pins {get_property $pin arrival_max_rise}]
  foreach value $values {
    if {![string is double -strict $value] || abs($value) > 1e20} {
      close $channel
      error "clock_latency.tcl: a register of $clock has no clock arrival"
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set line [format "%s %d %.1f %.1f %.1f" $clock [llength $values] \
    [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
  puts $channel $line
  puts "clock_latency: $view_corner $line"
}
close $channel
