# -----------------------------------------------------------------------------
# shift.sdc
# Scan shift mode constraints of dce_port (ps, fF)
# -----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold  8   [get_clocks scan_clk]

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

# Shift mode: the three clock muxes pass scan_clk to every register
set_case_analysis 1 [get_ports scan_mode]

# -----------------------------------------------------------------------------
# Drivers and loads
# -----------------------------------------------------------------------------

set data_inputs [get_ports {lane_a_valid lane_a_ctrl lane_a_data[*] lane_b_valid lane_b_ctrl lane_b_data[*] core_rst_n slot_free[*] cfg_enable scan_en scan_in[*]}]
set lane_resets [get_ports {lane_a_rst_n lane_b_rst_n}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $data_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $lane_resets
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {scan_clk lane_a_clk lane_b_clk core_clk}]

set_load 8  [get_ports {stg_wr_data[*]}]
set_load 25 [get_ports {stg_wr_en stg_wr_row[*]}]
set_load 6  [get_ports {stg_wr_copy[*] stg_wr_chunk[*]}]
set_load 12 [get_ports {crd_flit crd_slot[*] crd_link_up}]
set_load 6  [get_ports {sts_*}]
set_load 6  [get_ports {scan_out[*]}]

# -----------------------------------------------------------------------------
# Test interface
# -----------------------------------------------------------------------------

set scan_outside [at_mean_arrival scan_clk]

set_input_delay  {*}$scan_outside -max 2000 [get_ports {scan_en scan_in[*]}]
set_input_delay  {*}$scan_outside -min 0    [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$scan_outside -max 2000 [get_ports {scan_out[*]}]
set_output_delay {*}$scan_outside -min 0    [get_ports {scan_out[*]}]

# -----------------------------------------------------------------------------
# Functional ports under scan_clk
# -----------------------------------------------------------------------------

# Every register runs on scan_clk here, so the functional ports are timed
# against it with the scan budget. The SRAM hold margin still applies.
set_input_delay  {*}$scan_outside -max 2000 [get_ports {lane_a_valid lane_a_ctrl lane_a_data[*] lane_b_valid lane_b_ctrl lane_b_data[*]}]
set_input_delay  {*}$scan_outside -min 0    [get_ports {lane_a_valid lane_a_ctrl lane_a_data[*] lane_b_valid lane_b_ctrl lane_b_data[*]}]
set_input_delay  {*}$scan_outside -max 2000 [get_ports {core_rst_n slot_free[*] cfg_enable}]
set_input_delay  {*}$scan_outside -min 0    [get_ports {core_rst_n slot_free[*] cfg_enable}]

set_output_delay {*}$scan_outside -max 2000 [get_ports {stg_wr_*}]
set_output_delay {*}$scan_outside -min -60  [get_ports {stg_wr_*}]
set_output_delay {*}$scan_outside -max 2000 [get_ports {crd_flit crd_slot[*] crd_link_up sts_*}]
set_output_delay {*}$scan_outside -min 0    [get_ports {crd_flit crd_slot[*] crd_link_up sts_*}]

# -----------------------------------------------------------------------------
# Resets
# -----------------------------------------------------------------------------

# Lane resets stay asynchronous in shift mode and are released through their
# synchronizers, so only the flight time of the assertion is bounded.
set_max_delay 600 -ignore_clock_latency -from $lane_resets
# Lane resets: the release is resynchronized, so hold is no real check
set_false_path -hold -from $lane_resets
