# -----------------------------------------------------------------------------
# view_latency.tcl
# Partition pin-to-register latency from its views
# -----------------------------------------------------------------------------

# Mean core_clk arrival at the partition's registers after its clock pin,
# in ps, as clock_latency.tcl writes it beside the partition's views
proc partition_view_latency {file_name} {
  if {![file readable $file_name]} {
    error "view_latency.tcl: cannot read $file_name"
  }
  set channel [open $file_name r]
  set lines [split [read $channel] "\n"]
  close $channel
  foreach line $lines {
    if {[lindex $line 0] eq "core_clk" && [llength $line] == 5} {
      lassign $line -> count least mean most
      puts [format "view_latency: core_clk pin to %d registers %.1f to %.1f ps, mean %.1f ps (%s)" \
        $count $least $most $mean [file tail $file_name]]
      return $mean
    }
  }
  error "view_latency.tcl: no core_clk row in $file_name"
}
