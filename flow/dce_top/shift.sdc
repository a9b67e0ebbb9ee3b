# -----------------------------------------------------------------------------
# shift.sdc
# Scan shift mode constraints of dce_top
# -----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# =============================================================================
# Clocks
# =============================================================================

set scan_period 10000.0
set hold_margin 8.0

# In shift mode the muxes of the top and of the partitions clock every
# register from scan_clk. The functional clock ports carry scan_clk too, so
# that every clock pin has a clock; they feed nothing else here.
set clock_ports [get_ports {scan_clk core_clk lane*_clk}]
create_clock -name scan_clk -period $scan_period $clock_ports
set_clock_uncertainty -setup 300.0 [get_clocks scan_clk]
set_clock_uncertainty -hold $hold_margin [get_clocks scan_clk]

# =============================================================================
# Mode
# =============================================================================

# scan_clk at every mux of the top and the partitions
set_case_analysis 1 [get_ports scan_mode]

# The partitions' views carry arcs from their functional clock pins beside
# those from their scan_clk pin, since the clock muxes that choose between
# them lie inside the partitions, where this case analysis does not reach a
# view. With scan_mode at 1 those muxes pass scan_clk from the partitions'
# own scan_clk pin, so the views' functional clock arcs are disabled here.
# Flat timing reads the partitions as netlists, whose instances are
# hierarchical and reach the muxes by case analysis, so only leaf instances
# (the views) count.
set partition_views [get_cells -quiet u_port* -filter "ref_name == dce_port && is_hierarchical == 0"]
if {$partition_views ne {}} {
  set_disable_timing -from core_clk $partition_views
  set_disable_timing -from lane_a_clk $partition_views
  set_disable_timing -from lane_b_clk $partition_views
}

# =============================================================================
# Drivers, loads and derates
# =============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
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
# Test ports
# =============================================================================

set outside [at_mean_arrival scan_clk]

set scan_inputs [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -max 2000.0 $scan_inputs
set_input_delay {*}$outside -min 0.0    $scan_inputs

set scan_outputs [get_ports scan_out*]
set_output_delay {*}$outside -max 2000.0 $scan_outputs
set_output_delay {*}$outside -min 0.0    $scan_outputs

# =============================================================================
# Functional ports
# =============================================================================

# Every top register runs on scan_clk here, so the functional ports take the scan budget
set data_inputs [get_ports {lane*_valid lane*_ctrl lane*_data* fab*_ready
                            hsel haddr* htrans* hwrite hsize* hwdata* hready}]
set_input_delay {*}$outside -max 2000.0 $data_inputs
set_input_delay {*}$outside -min 0.0    $data_inputs

set data_outputs [get_ports {fab*_valid fab*_addr* fab*_data* crd*_flit crd*_slot* crd*_link_up
                             hrdata* hreadyout hresp irq}]
set_output_delay {*}$outside -max 2000.0 $data_outputs
set_output_delay {*}$outside -min 0.0    $data_outputs

# =============================================================================
# Resets
# =============================================================================

# Every reset stays asynchronous in shift mode and is released through its
# synchronizer, so only the flight time of the assertion is bounded. The
# bound counts from the pin: an input delay against the mean scan_clk
# arrival would add the tree's latency to it.
set reset_inputs [get_ports {core_rst_n hresetn lane*_rst_n}]
set_max_delay 600.0 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs
