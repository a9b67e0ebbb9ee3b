# -----------------------------------------------------------------------------
# func.sdc
# Functional mode constraints of dce_port (ps, fF)
# -----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# Registers of one clock whose names match, never an empty list
proc port_registers {clock pattern {except ""}} {
  set found {}
  foreach cell [all_registers -clock [get_clocks $clock] -cells] {
    set name [get_full_name $cell]
    if {[string match $pattern $name] && ($except eq "" || ![string match $except $name])} {
      lappend found $cell
    }
  }
  if {$found eq {}} {
    error "func.sdc: no register of $clock matches $pattern"
  }
  return $found
}

# Clock gates on one clock, whose enables are endpoints like register inputs
proc port_clock_gates {clock} {
  set found {}
  foreach cell [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
    set clocks [get_property [get_pins -of_objects $cell -filter "name == CLK"] clocks]
    if {[get_clocks $clock] in $clocks} {
      lappend found $cell
    }
  }
  return $found
}

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

# Lane clocks at +300 ppm
create_clock -name lane_a_clk -period 1204.3 [get_ports lane_a_clk]
create_clock -name lane_b_clk -period 1204.3 [get_ports lane_b_clk]
set_clock_uncertainty -setup 36.2 [get_clocks {lane_a_clk lane_b_clk}]

create_clock -name core_clk -period 941.17 [get_ports core_clk]
set_clock_uncertainty -setup 28.3 [get_clocks core_clk]

set_clock_uncertainty -hold 8 [get_clocks {lane_a_clk lane_b_clk core_clk}]

# -----------------------------------------------------------------------------
# Derates
# -----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------

# The flow SDC sets port_scan_free and leaves both controls free.
if {![info exists port_scan_free]} {
  # Functional mode: the clock muxes pass the functional clocks
  set_case_analysis 0 [get_ports scan_mode]
  # Functional mode: flops capture D and clock gates follow their enables
  set_case_analysis 0 [get_ports scan_en]
}

# -----------------------------------------------------------------------------
# Drivers and loads
# -----------------------------------------------------------------------------

set lane_inputs [get_ports {lane_a_valid lane_a_ctrl lane_a_data[*] lane_b_valid lane_b_ctrl lane_b_data[*]}]
set core_inputs [get_ports {core_rst_n slot_free[*] cfg_enable}]
set scan_inputs [get_ports {scan_en scan_in[*]}]
set lane_resets [get_ports {lane_a_rst_n lane_b_rst_n}]

# Every input is driven by a top register or a top buffer of about BUFx4
# strength. Views for the top are written without drivers, since
# write_timing_model would count the driving cell into every arc.
if {![info exists port_views]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $lane_inputs
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $core_inputs
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $scan_inputs
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $lane_resets
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {lane_a_clk lane_b_clk core_clk scan_clk}]
}

# One SRAM pin per data bit, four SRAM pins and the row-valid decode on the
# row and enable, the notch route on the credits, a top register elsewhere.
set_load 8  [get_ports {stg_wr_data[*]}]
set_load 25 [get_ports {stg_wr_en stg_wr_row[*]}]
set_load 6  [get_ports {stg_wr_copy[*] stg_wr_chunk[*]}]
set_load 12 [get_ports {crd_flit crd_slot[*] crd_link_up}]
set_load 6  [get_ports {sts_*}]
set_load 6  [get_ports {scan_out[*]}]

# -----------------------------------------------------------------------------
# Lane interfaces
# -----------------------------------------------------------------------------

# The lane words are source-synchronous with their clock, so their budget
# counts from the clock pin and not from the mean register arrival.
set_input_delay -clock lane_a_clk -max 640 [get_ports {lane_a_valid lane_a_ctrl lane_a_data[*]}]
set_input_delay -clock lane_a_clk -min 0   [get_ports {lane_a_valid lane_a_ctrl lane_a_data[*]}]

set_input_delay -clock lane_b_clk -max 640 [get_ports {lane_b_valid lane_b_ctrl lane_b_data[*]}]
set_input_delay -clock lane_b_clk -min 0   [get_ports {lane_b_valid lane_b_ctrl lane_b_data[*]}]

# -----------------------------------------------------------------------------
# Core interfaces
# -----------------------------------------------------------------------------

set core_outside [at_mean_arrival core_clk]

# Controls from top registers
set_input_delay {*}$core_outside -max 500 [get_ports {slot_free[*] cfg_enable}]
set_input_delay {*}$core_outside -min 0   [get_ports {slot_free[*] cfg_enable}]

# The last stage of the top's reset tree sits beside the partition. The
# reset also crosses into the lane domains within 600 ps of that register's
# edge, but after the tree this delay counts from the mean core arrival
# (about 330 ps), so the top's share is cut to 150 ps to leave the crossing
# about 100 ps inside the partition.
set_input_delay {*}$core_outside -max 150 [get_ports core_rst_n]
set_input_delay {*}$core_outside -min 0   [get_ports core_rst_n]

# Staging write, straight into the SRAM pins
set_output_delay {*}$core_outside -max 300 [get_ports {stg_wr_*}]
set_output_delay {*}$core_outside -min -60 [get_ports {stg_wr_*}]

# Credit return to the notch pins
set_output_delay {*}$core_outside -max 720 [get_ports {crd_flit crd_slot[*] crd_link_up}]
set_output_delay {*}$core_outside -min 0   [get_ports {crd_flit crd_slot[*] crd_link_up}]

# Status into top registers
set_output_delay {*}$core_outside -max 500 [get_ports {sts_*}]
set_output_delay {*}$core_outside -min 0   [get_ports {sts_*}]

# -----------------------------------------------------------------------------
# Test interface
# -----------------------------------------------------------------------------

# The flow SDC times these ports against scan_clk instead.
if {![info exists port_scan_free]} {
  # The chains hold still in functional mode, so scan_in is a static input
  # and only its flight to the first flop of each chain is bounded.
  set_max_delay 600 -ignore_clock_latency -from [get_ports {scan_in[*]}]
  # Static scan_in: no hold check applies
  set_false_path -hold -from [get_ports {scan_in[*]}]

  # Static scan_out: only the flight from the last flop of each chain is
  # bounded, for the same reason.
  set_max_delay 600 -ignore_clock_latency -to [get_ports {scan_out[*]}]
  # Static scan_out: no hold check applies
  set_false_path -hold -to [get_ports {scan_out[*]}]
}

# -----------------------------------------------------------------------------
# Gray pointer buses
# -----------------------------------------------------------------------------

set core_gray_sync [port_registers core_clk *u_wr_gray_sync.meta*]

# Lane a write pointer into the core synchronizer: one bit changes per write,
# so only the flight time of 600 ps is bounded and hold is not a real check.
set lane_a_wr_gray [port_registers lane_a_clk *wr_gray*]
set_max_delay 600 -ignore_clock_latency -from $lane_a_wr_gray -to $core_gray_sync
# Lane a write pointer: the synchronizer resolves any hold miss
set_false_path -hold -from $lane_a_wr_gray -to $core_gray_sync

# Lane b write pointer into the core synchronizer, bounded as for lane a
set lane_b_wr_gray [port_registers lane_b_clk *wr_gray*]
set_max_delay 600 -ignore_clock_latency -from $lane_b_wr_gray -to $core_gray_sync
# Lane b write pointer: the synchronizer resolves any hold miss
set_false_path -hold -from $lane_b_wr_gray -to $core_gray_sync

set core_rd_gray [port_registers core_clk *rd_gray* *_sync.*]

# Lane a read pointer from the core into the lane synchronizer: one bit
# changes per read, so only the 600 ps flight time is bounded.
set lane_a_gray_sync [port_registers lane_a_clk *u_rd_gray_sync.meta*]
set_max_delay 600 -ignore_clock_latency -from $core_rd_gray -to $lane_a_gray_sync
# Lane a read pointer: the synchronizer resolves any hold miss
set_false_path -hold -from $core_rd_gray -to $lane_a_gray_sync

# Lane b read pointer from the core, bounded as for lane a
set lane_b_gray_sync [port_registers lane_b_clk *u_rd_gray_sync.meta*]
set_max_delay 600 -ignore_clock_latency -from $core_rd_gray -to $lane_b_gray_sync
# Lane b read pointer: the synchronizer resolves any hold miss
set_false_path -hold -from $core_rd_gray -to $lane_b_gray_sync

# -----------------------------------------------------------------------------
# Resets
# -----------------------------------------------------------------------------

# Lane resets are asynchronous at the pins and released through their own
# synchronizers, so only the flight time of the assertion is bounded.
set_max_delay 600 -ignore_clock_latency -from $lane_resets
# Lane resets: the release is resynchronized, so hold is no real check
set_false_path -hold -from $lane_resets

set lane_reset_sync [concat [port_registers lane_a_clk *u_*rst_sync*] [port_registers lane_b_clk *u_*rst_sync*]]

# The core reset enters each lane domain through a reset synchronizer there,
# so the path is a crossing and only its flight time is bounded.
set_max_delay 600 -ignore_clock_latency -from [get_ports core_rst_n] -to $lane_reset_sync
# Core reset into the lanes: the release is resynchronized in the lane
set_false_path -hold -from [get_ports core_rst_n] -to $lane_reset_sync

# -----------------------------------------------------------------------------
# Elastic buffer storage
# -----------------------------------------------------------------------------

set core_endpoints [concat [all_registers -clock core_clk -cells] [port_clock_gates core_clk]]

# The core reads a lane entry two synchronizer cycles after the pointer that
# covers it has moved, so the head select is bounded like the pointer.
set lane_a_storage [port_registers lane_a_clk *g_entry*]
set_max_delay 600 -ignore_clock_latency -from $lane_a_storage -to $core_endpoints
# Lane a storage: the entry is stable for two core cycles before the read
set_false_path -hold -from $lane_a_storage -to $core_endpoints

# Lane b head select, bounded as for lane a
set lane_b_storage [port_registers lane_b_clk *g_entry*]
set_max_delay 600 -ignore_clock_latency -from $lane_b_storage -to $core_endpoints
# Lane b storage: the entry is stable for two core cycles before the read
set_false_path -hold -from $lane_b_storage -to $core_endpoints

# -----------------------------------------------------------------------------
# Lane status
# -----------------------------------------------------------------------------

set core_status_sync [port_registers core_clk *status_sync.meta*]

# Lock and overflow toggle of lane a into their core synchronizer: both are
# levels, so only the flight time is bounded.
set_max_delay 600 -ignore_clock_latency -from [all_registers -clock lane_a_clk -cells] -to $core_status_sync
# Lane a status: the synchronizer resolves any hold miss
set_false_path -hold -from [all_registers -clock lane_a_clk -cells] -to $core_status_sync

# Lane b status, bounded as for lane a
set_max_delay 600 -ignore_clock_latency -from [all_registers -clock lane_b_clk -cells] -to $core_status_sync
# Lane b status: the synchronizer resolves any hold miss
set_false_path -hold -from [all_registers -clock lane_b_clk -cells] -to $core_status_sync
