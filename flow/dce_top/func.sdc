# -----------------------------------------------------------------------------
# func.sdc
# Functional mode constraints of dce_top
# -----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# =============================================================================
# Clocks
# =============================================================================

set core_period  941.17
set lane_period  1204.3
set hclk_period  1600.0
set scan_period  10000.0
set hold_margin  8.0

# core_clk
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 28.3 [get_clocks core_clk]

# Lane clocks at +300 ppm of 830.08 MHz
for {set lane 0} {$lane < 16} {incr lane} {
  create_clock -name lane${lane}_clk -period $lane_period [get_ports lane${lane}_clk]
  set_clock_uncertainty -setup 36.2 [get_clocks lane${lane}_clk]
}

# hclk
create_clock -name hclk -period $hclk_period [get_ports hclk]
set_clock_uncertainty -setup 48.0 [get_clocks hclk]

# scan_clk
create_clock -name scan_clk -period $scan_period [get_ports scan_clk]
set_clock_uncertainty -setup 300.0 [get_clocks scan_clk]

set_clock_uncertainty -hold $hold_margin [all_clocks]

# =============================================================================
# Mode
# =============================================================================

# Functional clocks at every mux. The flow reads this file with both controls
# free, so that repair also sees the shift paths.
if {![info exists ::scan_controls_free]} {
  set_case_analysis 0 [get_ports scan_mode]
  set_case_analysis 0 [get_ports scan_en]
  # The partitions' views carry arcs from their scan_clk pin beside those
  # from their functional clock pins, since the clock muxes that choose
  # between them lie inside the partitions, where this case analysis does
  # not reach a view. With scan_mode at 0 those muxes pass the functional
  # clocks, so the views' scan_clk arcs are disabled here. Flat timing reads
  # the partitions as netlists, whose instances are hierarchical and reach
  # the muxes by case analysis, so only leaf instances (the views) count,
  # and OpenROAD stops on an empty list.
  set partition_views [get_cells -quiet u_port* -filter "ref_name == dce_port && is_hierarchical == 0"]
  if {$partition_views ne {}} {
    set_disable_timing -from scan_clk $partition_views
  }
}

# =============================================================================
# Drivers, loads and derates
# =============================================================================

# The hand-off views leave the drivers out, because write_timing_model would
# add the driving cell to every arc that starts at an input.
if {![info exists top_views]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4.0 [all_outputs]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -late  -net_delay  1.05

# The fakeregfile has a typical view only, so it gets twice the derate, and its
# setup and hold times are both raised
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -early -cell_check 1.10 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  -cell_check 1.10 [get_lib_cells */fakeregfile_128x64]

# =============================================================================
# Lane interfaces
# =============================================================================

# Source-synchronous words, timed against the lane clock at the pin
for {set lane 0} {$lane < 16} {incr lane} {
  set words [get_ports [list lane${lane}_valid lane${lane}_ctrl lane${lane}_data*]]
  set_input_delay -clock lane${lane}_clk -max 540.0 $words
  set_input_delay -clock lane${lane}_clk -min 0.0   $words
}

# =============================================================================
# Fabric channels
# =============================================================================

set outside [at_mean_arrival core_clk]

set fabric_outputs [get_ports {fab*_valid fab*_addr* fab*_data*}]
set_output_delay {*}$outside -max 375.0 $fabric_outputs
set_output_delay {*}$outside -min 0.0   $fabric_outputs

set fabric_ready [get_ports fab*_ready]
set_input_delay {*}$outside -max 470.0 $fabric_ready
set_input_delay {*}$outside -min 0.0   $fabric_ready

# =============================================================================
# Credit return
# =============================================================================

set credit_outputs [get_ports {crd*_flit crd*_slot* crd*_link_up}]
set_output_delay {*}$outside -max 520.0 $credit_outputs
set_output_delay {*}$outside -min 0.0   $credit_outputs

# =============================================================================
# AHB-Lite
# =============================================================================

set outside [at_mean_arrival hclk]

set ahb_inputs [get_ports {hsel haddr* htrans* hwrite hsize* hwdata* hready}]
set_input_delay {*}$outside -max 640.0 $ahb_inputs
set_input_delay {*}$outside -min 0.0   $ahb_inputs

set ahb_outputs [get_ports {hrdata* hreadyout hresp irq}]
set_output_delay {*}$outside -max 640.0 $ahb_outputs
set_output_delay {*}$outside -min 0.0   $ahb_outputs

# =============================================================================
# Test
# =============================================================================

set scan_inputs [get_ports scan_in*]
set_input_delay -clock scan_clk -max 2000.0 $scan_inputs
set_input_delay -clock scan_clk -min 0.0    $scan_inputs

set scan_outputs [get_ports scan_out*]
set_output_delay -clock scan_clk -max 2000.0 $scan_outputs
set_output_delay -clock scan_clk -min 0.0    $scan_outputs

# scan_en is held low in func, so the chain ends carry no data; they are bounded by half a scan period and not held, as the partition does for its own
set_max_delay [expr {$scan_period / 2}] -ignore_clock_latency -from $scan_inputs
set_false_path -hold -from $scan_inputs
set_max_delay [expr {$scan_period / 2}] -ignore_clock_latency -to $scan_outputs
set_false_path -hold -to $scan_outputs

# =============================================================================
# Resets
# =============================================================================

# Resets are asserted asynchronously and released through a synchronizer, so the pin path gets a bound and no hold check
set reset_inputs [get_ports {core_rst_n hresetn}]
set_input_delay -clock core_clk 0.0 [get_ports core_rst_n]
set_input_delay -clock hclk     0.0 [get_ports hresetn]
set_max_delay 600.0 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# The partitions synchronize the core reset into their lane domains, so the reset pipeline's path into them is bounded as that crossing is there and not held
set partition_resets [get_pins u_port*/core_rst_n]
set lane_clocks [get_clocks lane*_clk]
set_max_delay 600.0 -ignore_clock_latency -through $partition_resets -to $lane_clocks
set_false_path -hold -through $partition_resets -to $lane_clocks

# Lane resets go straight to the partitions' synchronizers, so the bound is set at the partition pins
set lane_reset_pins [get_pins u_port*/lane_*_rst_n]
for {set lane 0} {$lane < 16} {incr lane} {
  set_input_delay -clock lane${lane}_clk 0.0 [get_ports lane${lane}_rst_n]
}
set_max_delay 600.0 -ignore_clock_latency -to $lane_reset_pins
set_false_path -hold -to $lane_reset_pins

# =============================================================================
# Crossings
# =============================================================================

# Data pins of the first synchronizer stages
proc synchronizer_inputs {} {
  set found {}
  foreach cell [get_cells -hierarchical *u_*_sync*meta*] {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[lindex [split [get_full_name $pin] /] end] eq "D"} {
        lappend found $pin
      }
    }
  }
  if {$found eq {}} {
    error "func.sdc: no synchronizer first stage found"
  }
  return $found
}

proc held_registers {clock} {
  set found {}
  foreach cell [all_registers -cells -clock $clock] {
    if {[string match *_held* [get_full_name $cell]]} {
      lappend found $cell
    }
  }
  if {$found eq {}} {
    error "func.sdc: no held register on $clock"
  }
  return $found
}

# Every first synchronizer stage samples another domain, so its input is bounded to one core period and not held
set first_stages [synchronizer_inputs]
set_max_delay $core_period -ignore_clock_latency -to $first_stages
set_false_path -hold -to $first_stages

# AHB request data is held in hclk until the toggle has crossed, so the path to core_clk is bounded and not held
set request_held [held_registers hclk]
set_max_delay $core_period -ignore_clock_latency -from $request_held -to [get_clocks core_clk]
set_false_path -hold -from $request_held -to [get_clocks core_clk]

# Read data is held in core_clk until the acknowledge has crossed, so the path to hclk is bounded and not held
set response_held [held_registers core_clk]
set_max_delay $core_period -ignore_clock_latency -from $response_held -to [get_clocks hclk]
set_false_path -hold -from $response_held -to [get_clocks hclk]
