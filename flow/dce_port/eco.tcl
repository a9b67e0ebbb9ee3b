# -----------------------------------------------------------------------------
# eco.tcl
# Fast-corner hold ECO on the routed partition
# -----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_DB)
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set step  $::env(ECO_STEP)

# Margins (ps)
# Hold inside the partition reads 4 to 6 ps worse in flat timing of the
# top than alone, so every fast-corner hold endpoint under 5 ps is fixed.
set hold_margin  5.0
set setup_floor  15.0
set setup_window 100.0

# Endpoint lists of the find and check steps
proc endpoint_file {step mode} {
  return [file join $::env(REPORTS_DIR) eco_${step}_${mode}.txt]
}

# Rows of a list as {kind pin slack}
proc read_endpoints {file_name} {
  set channel [open $file_name r]
  set rows {}
  foreach line [split [read $channel] "\n"] {
    if {[llength $line] == 3} {
      lappend rows $line
    }
  }
  close $channel
  return $rows
}

if {$step ni {find fix check}} {
  error "eco.tcl: ECO_STEP must be find, fix or check, not $step"
}

# =============================================================================
# Timing of one mode
# =============================================================================

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------

# Sign-off's own SPEF is read only when its run judged this very database,
# which its report names by hash, or the database whose wires the ECO
# database keeps (ECO_WIRES_DB, after swaps only). Any other database is
# extracted by the find step into a SPEF named by the wiring database's
# hash, which the later steps read. The fix step never extracts: a cell swap
# on extracted parasitics crashed the tool, and extract_parasitics drops the
# router's patches, so that a database written after it lost 348 minimum
# area patches on M4 in a clean rebuild (run clean-port-1).
set mode $::env(ECO_MODE)
set spef_files {}
set wires_db [expr {[info exists ::env(ECO_WIRES_DB)] ? $::env(ECO_WIRES_DB) : $::env(ECO_DB)}]
set db_hash  [lindex [exec sha256sum $wires_db] 0]
set signoff_dir [env_var_or_empty ECO_SIGNOFF_DIR]
set signoff_report [file join $signoff_dir report.json]
if {$signoff_dir ne "" && [file exists $signoff_report]} {
  set channel [open $signoff_report r]
  set report_text [read $channel]
  close $channel
  if {[string first $db_hash $report_text] >= 0} {
    set spef_files [list slow [file join $signoff_dir parasitics SS.spef] \
                         fast [file join $signoff_dir parasitics FF.spef]]
  }
}
if {$spef_files eq {}} {
  set spef_file [file join $::env(RESULTS_DIR) eco_wires_[string range $db_hash 0 15].spef]
  if {![file exists $spef_file]} {
    if {$step eq "fix"} {
      error "eco.tcl: no parasitics of $wires_db; the find step extracts them"
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef_file
  }
  set spef_files [list slow $spef_file fast $spef_file]
}
puts "eco: $mode parasitics from [lsort -unique [dict values $spef_files]]"

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------

# The SDC places its port budgets at the mean register arrival, so the
# parasitics come first, and again after the SDC for its port loads.
set ::clock_tree_built 1
dict for {corner spef} $spef_files {
  read_spef -corner $corner $spef
}
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
dict for {corner spef} $spef_files {
  read_spef -corner $corner $spef
}
set_operating_conditions -analysis_type on_chip_variation
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1

# ---------------------------------------------------------------------------
# Endpoints
# ---------------------------------------------------------------------------

# A later search frees the path ends of an earlier one, so each list is
# read out before the next search.
set rows {}
set hold_count 0
foreach path_end [find_timing_paths -path_delay min -scenes fast -sort_by_slack \
    -slack_max $hold_margin -group_path_count 100000 -endpoint_path_count 1] {
  lappend rows [list hold [get_full_name [get_property $path_end endpoint]] \
    [format %.2f [sta::time_sta_ui [$path_end slack]]]]
  incr hold_count
}
foreach path_end [find_timing_paths -path_delay max -scenes slow -sort_by_slack \
    -slack_max $setup_window -group_path_count 100000 -endpoint_path_count 1] {
  lappend rows [list setup [get_full_name [get_property $path_end endpoint]] \
    [format %.2f [sta::time_sta_ui [$path_end slack]]]]
}

set channel [open [endpoint_file $step $mode] w]
puts $channel [join $rows "\n"]
close $channel

set worst_hold  [sta::time_sta_ui [[lindex [find_timing_paths -path_delay min -scenes fast -sort_by_slack] 0] slack]]
set worst_setup [sta::time_sta_ui [[lindex [find_timing_paths -path_delay max -scenes slow -sort_by_slack] 0] slack]]
puts [format "eco: %s, worst hold at fast %.2f ps, worst setup at slow %.2f ps, %d hold endpoints under %.0f ps" \
  $mode $worst_hold $worst_setup $hold_count $hold_margin]

if {$step eq "find"} {
  exit
}
if {$step eq "fix"} {
  source [file join [file dirname [info script]] eco_swap.tcl]
  exit
}

# ---------------------------------------------------------------------------
# Fixed endpoints
# ---------------------------------------------------------------------------

set before [dict create]
foreach row [read_endpoints [endpoint_file find $mode]] {
  lassign $row kind pin slack
  dict set before $kind $pin $slack
}

set failures 0
puts [format "%-6s %-56s %9s %9s %9s %9s" mode endpoint hold_was hold_now setup_was setup_now]
set swapped {}
foreach swap_mode {func shift} {
  set cell_file [file join $::env(REPORTS_DIR) eco_cells_$swap_mode.txt]
  if {![file exists $cell_file]} {
    error "eco.tcl: no swap list $cell_file"
  }
  lappend swapped {*}[read_endpoints $cell_file]
}
foreach row $swapped {
  lassign $row cell master pin
  set hold_path [lindex [find_timing_paths -to [get_pins $pin] -path_delay min -scenes fast] 0]
  set hold_now  [expr {$hold_path eq "" ? "none" : [format %.2f [sta::time_sta_ui [$hold_path slack]]]}]
  set setup_path [lindex [find_timing_paths -to [get_pins $pin] -path_delay max -scenes slow] 0]
  set setup_now  [expr {$setup_path eq "" ? "none" : [format %.2f [sta::time_sta_ui [$setup_path slack]]]}]
  set hold_was  [expr {[dict exists $before hold $pin] ? [dict get $before hold $pin] : "-"}]
  set setup_was [expr {[dict exists $before setup $pin] ? [dict get $before setup $pin] : ">$setup_window"}]
  puts [format "%-6s %-56s %9s %9s %9s %9s" $mode $pin $hold_was $hold_now $setup_was $setup_now]
  if {$setup_now ne "none" && $setup_now < $setup_floor} {
    puts "eco: setup at $pin is $setup_now ps, under $setup_floor ps"
    incr failures
  }
}

if {$worst_hold < 0} {
  puts "eco: $mode hold still misses at fast, [format %.2f $worst_hold] ps"
  incr failures
}
if {$worst_setup < $setup_floor} {
  puts "eco: $mode setup at slow is [format %.2f $worst_setup] ps, under $setup_floor ps"
  incr failures
}
if {$failures} {
  error "eco.tcl: $failures checks failed in $mode mode"
}
exit
