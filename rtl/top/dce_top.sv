// -----------------------------------------------------------------------------
// dce_top.sv
// Dassie-CE receive copy engine top level
// -----------------------------------------------------------------------------

module dce_top (
  input  logic         lane0_clk,
  input  logic         lane0_rst_n,
  input  logic         lane0_valid,
  input  logic         lane0_ctrl,
  input  logic [63:0]  lane0_data,

  input  logic         lane1_clk,
  input  logic         lane1_rst_n,
  input  logic         lane1_valid,
  input  logic         lane1_ctrl,
  input  logic [63:0]  lane1_data,

  input  logic         lane2_clk,
  input  logic         lane2_rst_n,
  input  logic         lane2_valid,
  input  logic         lane2_ctrl,
  input  logic [63:0]  lane2_data,

  input  logic         lane3_clk,
  input  logic         lane3_rst_n,
  input  logic         lane3_valid,
  input  logic         lane3_ctrl,
  input  logic [63:0]  lane3_data,

  input  logic         lane4_clk,
  input  logic         lane4_rst_n,
  input  logic         lane4_valid,
  input  logic         lane4_ctrl,
  input  logic [63:0]  lane4_data,

  input  logic         lane5_clk,
  input  logic         lane5_rst_n,
  input  logic         lane5_valid,
  input  logic         lane5_ctrl,
  input  logic [63:0]  lane5_data,

  input  logic         lane6_clk,
  input  logic         lane6_rst_n,
  input  logic         lane6_valid,
  input  logic         lane6_ctrl,
  input  logic [63:0]  lane6_data,

  input  logic         lane7_clk,
  input  logic         lane7_rst_n,
  input  logic         lane7_valid,
  input  logic         lane7_ctrl,
  input  logic [63:0]  lane7_data,

  input  logic         lane8_clk,
  input  logic         lane8_rst_n,
  input  logic         lane8_valid,
  input  logic         lane8_ctrl,
  input  logic [63:0]  lane8_data,

  input  logic         lane9_clk,
  input  logic         lane9_rst_n,
  input  logic         lane9_valid,
  input  logic         lane9_ctrl,
  input  logic [63:0]  lane9_data,

  input  logic         lane10_clk,
  input  logic         lane10_rst_n,
  input  logic         lane10_valid,
  input  logic         lane10_ctrl,
  input  logic [63:0]  lane10_data,

  input  logic         lane11_clk,
  input  logic         lane11_rst_n,
  input  logic         lane11_valid,
  input  logic         lane11_ctrl,
  input  logic [63:0]  lane11_data,

  input  logic         lane12_clk,
  input  logic         lane12_rst_n,
  input  logic         lane12_valid,
  input  logic         lane12_ctrl,
  input  logic [63:0]  lane12_data,

  input  logic         lane13_clk,
  input  logic         lane13_rst_n,
  input  logic         lane13_valid,
  input  logic         lane13_ctrl,
  input  logic [63:0]  lane13_data,

  input  logic         lane14_clk,
  input  logic         lane14_rst_n,
  input  logic         lane14_valid,
  input  logic         lane14_ctrl,
  input  logic [63:0]  lane14_data,

  input  logic         lane15_clk,
  input  logic         lane15_rst_n,
  input  logic         lane15_valid,
  input  logic         lane15_ctrl,
  input  logic [63:0]  lane15_data,

  output logic         crd0_flit,
  output logic [3:0]   crd0_slot,
  output logic         crd0_link_up,

  output logic         crd1_flit,
  output logic [3:0]   crd1_slot,
  output logic         crd1_link_up,

  output logic         crd2_flit,
  output logic [3:0]   crd2_slot,
  output logic         crd2_link_up,

  output logic         crd3_flit,
  output logic [3:0]   crd3_slot,
  output logic         crd3_link_up,

  output logic         crd4_flit,
  output logic [3:0]   crd4_slot,
  output logic         crd4_link_up,

  output logic         crd5_flit,
  output logic [3:0]   crd5_slot,
  output logic         crd5_link_up,

  output logic         crd6_flit,
  output logic [3:0]   crd6_slot,
  output logic         crd6_link_up,

  output logic         crd7_flit,
  output logic [3:0]   crd7_slot,
  output logic         crd7_link_up,

  output logic         fab0_valid,
  output logic [42:0]  fab0_addr,
  output logic [255:0] fab0_data,
  input  logic         fab0_ready,

  output logic         fab1_valid,
  output logic [42:0]  fab1_addr,
  output logic [255:0] fab1_data,
  input  logic         fab1_ready,

  output logic         fab2_valid,
  output logic [42:0]  fab2_addr,
  output logic [255:0] fab2_data,
  input  logic         fab2_ready,

  output logic         fab3_valid,
  output logic [42:0]  fab3_addr,
  output logic [255:0] fab3_data,
  input  logic         fab3_ready,

  input  logic         hclk,
  input  logic         hresetn,
  input  logic         hsel,
  input  logic [11:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic [31:0]  hrdata,
  output logic         hreadyout,
  output logic         hresp,
  output logic         irq,

  input  logic         core_clk,
  input  logic         core_rst_n,

  input  logic         scan_clk,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [35:0]  scan_in,
  output logic [35:0]  scan_out
);

  // ---------------------------------------------------------------------------
  // Clocks and resets
  // ---------------------------------------------------------------------------

  logic clk;
  logic ahb_clk;
  logic core_reset_sync_n;
  logic ahb_rst_n;

  dce_clock_mux u_core_clock_mux (
    .func_clk  (core_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (clk)
  );

  dce_clock_mux u_hclk_mux (
    .func_clk  (hclk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (ahb_clk)
  );

  dce_reset_sync u_core_rst_sync (
    .clk       (clk),
    .rst_n_in  (core_rst_n),
    .rst_n_out (core_reset_sync_n)
  );

  dce_reset_sync u_hresetn_sync (
    .clk       (ahb_clk),
    .rst_n_in  (hresetn),
    .rst_n_out (ahb_rst_n)
  );

  // ---------------------------------------------------------------------------
  // Core reset tree
  // ---------------------------------------------------------------------------

  // CORE_RESET_STAGES = 2 after the synchronizer: one root register, then one
  // leaf register for each partition and each top unit. Every load sits one
  // leaf away from the root, so all parts leave reset in the same cycle.
  logic       core_reset_root;
  logic [7:0] port_rst_n;
  logic [7:0] staging_rst_n;
  logic [3:0] drain_rst_n;
  logic       completion_rst_n;
  logic       regfile_rst_n;

  always_ff @(posedge clk) begin
    core_reset_root <= core_reset_sync_n;
  end

  for (genvar p = 0; p < 8; p++) begin : gen_port_reset
    dce_reset_leaf u_leaf (
      .clk       (clk),
      .rst_n_in  (core_reset_root),
      .rst_n_out (port_rst_n[p])
    );
  end

  for (genvar p = 0; p < 8; p++) begin : gen_staging_reset
    dce_reset_leaf u_leaf (
      .clk       (clk),
      .rst_n_in  (core_reset_root),
      .rst_n_out (staging_rst_n[p])
    );
  end

  for (genvar c = 0; c < 4; c++) begin : gen_drain_reset
    dce_reset_leaf u_leaf (
      .clk       (clk),
      .rst_n_in  (core_reset_root),
      .rst_n_out (drain_rst_n[c])
    );
  end

  dce_reset_leaf u_completion_reset (
    .clk       (clk),
    .rst_n_in  (core_reset_root),
    .rst_n_out (completion_rst_n)
  );

  // Also feeds the slave's copy in hclk, which sits beside the register file
  dce_reset_leaf u_regfile_reset (
    .clk       (clk),
    .rst_n_in  (core_reset_root),
    .rst_n_out (regfile_rst_n)
  );

  // ---------------------------------------------------------------------------
  // Port partitions
  // ---------------------------------------------------------------------------

  logic [7:0]         stg_wr_en;
  logic [7:0][6:0]    stg_wr_row;
  logic [7:0][4:0]    stg_wr_copy;
  logic [7:0][15:0]   stg_wr_chunk;
  logic [7:0][255:0]  stg_wr_data;
  logic [7:0][3:0]    slot_free;
  logic [7:0]         crd_link_up;
  logic [7:0][1:0]    sts_lane_lock;
  logic [7:0]         sts_aligned;
  logic [7:0]         sts_crc_err;
  logic [7:0]         sts_code_err;
  logic [7:0]         sts_deskew_err;
  logic [7:0]         cfg_enable;

  dce_port u_port0 (
    .lane_a_clk     (lane0_clk),
    .lane_a_rst_n   (lane0_rst_n),
    .lane_a_valid   (lane0_valid),
    .lane_a_ctrl    (lane0_ctrl),
    .lane_a_data    (lane0_data),
    .lane_b_clk     (lane1_clk),
    .lane_b_rst_n   (lane1_rst_n),
    .lane_b_valid   (lane1_valid),
    .lane_b_ctrl    (lane1_ctrl),
    .lane_b_data    (lane1_data),
    .core_clk       (core_clk),
    .core_rst_n     (port_rst_n[0]),
    .scan_clk       (scan_clk),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[3:0]),
    .scan_out       (scan_out[3:0]),
    .stg_wr_en      (stg_wr_en[0]),
    .stg_wr_row     (stg_wr_row[0]),
    .stg_wr_copy    (stg_wr_copy[0]),
    .stg_wr_chunk   (stg_wr_chunk[0]),
    .stg_wr_data    (stg_wr_data[0]),
    .slot_free      (slot_free[0]),
    .crd_flit       (crd0_flit),
    .crd_slot       (crd0_slot),
    .crd_link_up    (crd_link_up[0]),
    .sts_lane_lock  (sts_lane_lock[0]),
    .sts_aligned    (sts_aligned[0]),
    .sts_crc_err    (sts_crc_err[0]),
    .sts_code_err   (sts_code_err[0]),
    .sts_deskew_err (sts_deskew_err[0]),
    .cfg_enable     (cfg_enable[0])
  );

  dce_port u_port1 (
    .lane_a_clk     (lane2_clk),
    .lane_a_rst_n   (lane2_rst_n),
    .lane_a_valid   (lane2_valid),
    .lane_a_ctrl    (lane2_ctrl),
    .lane_a_data    (lane2_data),
    .lane_b_clk     (lane3_clk),
    .lane_b_rst_n   (lane3_rst_n),
    .lane_b_valid   (lane3_valid),
    .lane_b_ctrl    (lane3_ctrl),
    .lane_b_data    (lane3_data),
    .core_clk       (core_clk),
    .core_rst_n     (port_rst_n[1]),
    .scan_clk       (scan_clk),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7:4]),
    .scan_out       (scan_out[7:4]),
    .stg_wr_en      (stg_wr_en[1]),
    .stg_wr_row     (stg_wr_row[1]),
    .stg_wr_copy    (stg_wr_copy[1]),
    .stg_wr_chunk   (stg_wr_chunk[1]),
    .stg_wr_data    (stg_wr_data[1]),
    .slot_free      (slot_free[1]),
    .crd_flit       (crd1_flit),
    .crd_slot       (crd1_slot),
    .crd_link_up    (crd_link_up[1]),
    .sts_lane_lock  (sts_lane_lock[1]),
    .sts_aligned    (sts_aligned[1]),
    .sts_crc_err    (sts_crc_err[1]),
    .sts_code_err   (sts_code_err[1]),
    .sts_deskew_err (sts_deskew_err[1]),
    .cfg_enable     (cfg_enable[1])
  );

  dce_port u_port2 (
    .lane_a_clk     (lane4_clk),
    .lane_a_rst_n   (lane4_rst_n),
    .lane_a_valid   (lane4_valid),
    .lane_a_ctrl    (lane4_ctrl),
    .lane_a_data    (lane4_data),
    .lane_b_clk     (lane5_clk),
    .lane_b_rst_n   (lane5_rst_n),
    .lane_b_valid   (lane5_valid),
    .lane_b_ctrl    (lane5_ctrl),
    .lane_b_data    (lane5_data),
    .core_clk       (core_clk),
    .core_rst_n     (port_rst_n[2]),
    .scan_clk       (scan_clk),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[11:8]),
    .scan_out       (scan_out[11:8]),
    .stg_wr_en      (stg_wr_en[2]),
    .stg_wr_row     (stg_wr_row[2]),
    .stg_wr_copy    (stg_wr_copy[2]),
    .stg_wr_chunk   (stg_wr_chunk[2]),
    .stg_wr_data    (stg_wr_data[2]),
    .slot_free      (slot_free[2]),
    .crd_flit       (crd2_flit),
    .crd_slot       (crd2_slot),
    .crd_link_up    (crd_link_up[2]),
    .sts_lane_lock  (sts_lane_lock[2]),
    .sts_aligned    (sts_aligned[2]),
    .sts_crc_err    (sts_crc_err[2]),
    .sts_code_err   (sts_code_err[2]),
    .sts_deskew_err (sts_deskew_err[2]),
    .cfg_enable     (cfg_enable[2])
  );

  dce_port u_port3 (
    .lane_a_clk     (lane6_clk),
    .lane_a_rst_n   (lane6_rst_n),
    .lane_a_valid   (lane6_valid),
    .lane_a_ctrl    (lane6_ctrl),
    .lane_a_data    (lane6_data),
    .lane_b_clk     (lane7_clk),
    .lane_b_rst_n   (lane7_rst_n),
    .lane_b_valid   (lane7_valid),
    .lane_b_ctrl    (lane7_ctrl),
    .lane_b_data    (lane7_data),
    .core_clk       (core_clk),
    .core_rst_n     (port_rst_n[3]),
    .scan_clk       (scan_clk),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[15:12]),
    .scan_out       (scan_out[15:12]),
    .stg_wr_en      (stg_wr_en[3]),
    .stg_wr_row     (stg_wr_row[3]),
    .stg_wr_copy    (stg_wr_copy[3]),
    .stg_wr_chunk   (stg_wr_chunk[3]),
    .stg_wr_data    (stg_wr_data[3]),
    .slot_free      (slot_free[3]),
    .crd_flit       (crd3_flit),
    .crd_slot       (crd3_slot),
    .crd_link_up    (crd_link_up[3]),
    .sts_lane_lock  (sts_lane_lock[3]),
    .sts_aligned    (sts_aligned[3]),
    .sts_crc_err    (sts_crc_err[3]),
    .sts_code_err   (sts_code_err[3]),
    .sts_deskew_err (sts_deskew_err[3]),
    .cfg_enable     (cfg_enable[3])
  );

  dce_port u_port4 (
    .lane_a_clk     (lane8_clk),
    .lane_a_rst_n   (lane8_rst_n),
    .lane_a_valid   (lane8_valid),
    .lane_a_ctrl    (lane8_ctrl),
    .lane_a_data    (lane8_data),
    .lane_b_clk     (lane9_clk),
    .lane_b_rst_n   (lane9_rst_n),
    .lane_b_valid   (lane9_valid),
    .lane_b_ctrl    (lane9_ctrl),
    .lane_b_data    (lane9_data),
    .core_clk       (core_clk),
    .core_rst_n     (port_rst_n[4]),
    .scan_clk       (scan_clk),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[19:16]),
    .scan_out       (scan_out[19:16]),
    .stg_wr_en      (stg_wr_en[4]),
    .stg_wr_row     (stg_wr_row[4]),
    .stg_wr_copy    (stg_wr_copy[4]),
    .stg_wr_chunk   (stg_wr_chunk[4]),
    .stg_wr_data    (stg_wr_data[4]),
    .slot_free      (slot_free[4]),
    .crd_flit       (crd4_flit),
    .crd_slot       (crd4_slot),
    .crd_link_up    (crd_link_up[4]),
    .sts_lane_lock  (sts_lane_lock[4]),
    .sts_aligned    (sts_aligned[4]),
    .sts_crc_err    (sts_crc_err[4]),
    .sts_code_err   (sts_code_err[4]),
    .sts_deskew_err (sts_deskew_err[4]),
    .cfg_enable     (cfg_enable[4])
  );

  dce_port u_port5 (
    .lane_a_clk     (lane10_clk),
    .lane_a_rst_n   (lane10_rst_n),
    .lane_a_valid   (lane10_valid),
    .lane_a_ctrl    (lane10_ctrl),
    .lane_a_data    (lane10_data),
    .lane_b_clk     (lane11_clk),
    .lane_b_rst_n   (lane11_rst_n),
    .lane_b_valid   (lane11_valid),
    .lane_b_ctrl    (lane11_ctrl),
    .lane_b_data    (lane11_data),
    .core_clk       (core_clk),
    .core_rst_n     (port_rst_n[5]),
    .scan_clk       (scan_clk),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[23:20]),
    .scan_out       (scan_out[23:20]),
    .stg_wr_en      (stg_wr_en[5]),
    .stg_wr_row     (stg_wr_row[5]),
    .stg_wr_copy    (stg_wr_copy[5]),
    .stg_wr_chunk   (stg_wr_chunk[5]),
    .stg_wr_data    (stg_wr_data[5]),
    .slot_free      (slot_free[5]),
    .crd_flit       (crd5_flit),
    .crd_slot       (crd5_slot),
    .crd_link_up    (crd_link_up[5]),
    .sts_lane_lock  (sts_lane_lock[5]),
    .sts_aligned    (sts_aligned[5]),
    .sts_crc_err    (sts_crc_err[5]),
    .sts_code_err   (sts_code_err[5]),
    .sts_deskew_err (sts_deskew_err[5]),
    .cfg_enable     (cfg_enable[5])
  );

  dce_port u_port6 (
    .lane_a_clk     (lane12_clk),
    .lane_a_rst_n   (lane12_rst_n),
    .lane_a_valid   (lane12_valid),
    .lane_a_ctrl    (lane12_ctrl),
    .lane_a_data    (lane12_data),
    .lane_b_clk     (lane13_clk),
    .lane_b_rst_n   (lane13_rst_n),
    .lane_b_valid   (lane13_valid),
    .lane_b_ctrl    (lane13_ctrl),
    .lane_b_data    (lane13_data),
    .core_clk       (core_clk),
    .core_rst_n     (port_rst_n[6]),
    .scan_clk       (scan_clk),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[27:24]),
    .scan_out       (scan_out[27:24]),
    .stg_wr_en      (stg_wr_en[6]),
    .stg_wr_row     (stg_wr_row[6]),
    .stg_wr_copy    (stg_wr_copy[6]),
    .stg_wr_chunk   (stg_wr_chunk[6]),
    .stg_wr_data    (stg_wr_data[6]),
    .slot_free      (slot_free[6]),
    .crd_flit       (crd6_flit),
    .crd_slot       (crd6_slot),
    .crd_link_up    (crd_link_up[6]),
    .sts_lane_lock  (sts_lane_lock[6]),
    .sts_aligned    (sts_aligned[6]),
    .sts_crc_err    (sts_crc_err[6]),
    .sts_code_err   (sts_code_err[6]),
    .sts_deskew_err (sts_deskew_err[6]),
    .cfg_enable     (cfg_enable[6])
  );

  dce_port u_port7 (
    .lane_a_clk     (lane14_clk),
    .lane_a_rst_n   (lane14_rst_n),
    .lane_a_valid   (lane14_valid),
    .lane_a_ctrl    (lane14_ctrl),
    .lane_a_data    (lane14_data),
    .lane_b_clk     (lane15_clk),
    .lane_b_rst_n   (lane15_rst_n),
    .lane_b_valid   (lane15_valid),
    .lane_b_ctrl    (lane15_ctrl),
    .lane_b_data    (lane15_data),
    .core_clk       (core_clk),
    .core_rst_n     (port_rst_n[7]),
    .scan_clk       (scan_clk),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[31:28]),
    .scan_out       (scan_out[31:28]),
    .stg_wr_en      (stg_wr_en[7]),
    .stg_wr_row     (stg_wr_row[7]),
    .stg_wr_copy    (stg_wr_copy[7]),
    .stg_wr_chunk   (stg_wr_chunk[7]),
    .stg_wr_data    (stg_wr_data[7]),
    .slot_free      (slot_free[7]),
    .crd_flit       (crd7_flit),
    .crd_slot       (crd7_slot),
    .crd_link_up    (crd_link_up[7]),
    .sts_lane_lock  (sts_lane_lock[7]),
    .sts_aligned    (sts_aligned[7]),
    .sts_crc_err    (sts_crc_err[7]),
    .sts_code_err   (sts_code_err[7]),
    .sts_deskew_err (sts_deskew_err[7]),
    .cfg_enable     (cfg_enable[7])
  );

  assign crd0_link_up = crd_link_up[0];
  assign crd1_link_up = crd_link_up[1];
  assign crd2_link_up = crd_link_up[2];
  assign crd3_link_up = crd_link_up[3];
  assign crd4_link_up = crd_link_up[4];
  assign crd5_link_up = crd_link_up[5];
  assign crd6_link_up = crd_link_up[6];
  assign crd7_link_up = crd_link_up[7];

  // The top's own chains are stitched in the flow
  assign scan_out[35:32] = '0;

  // ---------------------------------------------------------------------------
  // Staging
  // ---------------------------------------------------------------------------

  logic [7:0]         pick_valid;
  logic [7:0][6:0]    pick_row;
  logic [7:0][4:0]    pick_copy;
  logic [7:0][15:0]   pick_chunk;
  logic [7:0]         issue;
  logic [7:0][255:0]  rd_data;
  logic [7:0][1:0]    status_lane_lock;
  logic [7:0]         status_aligned;
  logic [7:0]         status_link_up;
  logic [7:0]         status_crc_err;
  logic [7:0]         status_code_err;
  logic [7:0]         status_deskew_err;
  logic [7:0]         port_enable;
  logic [7:0][3:0]    release_slots;
  logic [11:0]        abort_pending;
  logic               abort_active;
  logic [4:0]         abort_copy;

  dce_staging u_staging0 (
    .clk               (clk),
    .rst_n             (staging_rst_n[0]),
    .scan_en           (scan_en),
    .stg_wr_en         (stg_wr_en[0]),
    .stg_wr_row        (stg_wr_row[0]),
    .stg_wr_copy       (stg_wr_copy[0]),
    .stg_wr_chunk      (stg_wr_chunk[0]),
    .stg_wr_data       (stg_wr_data[0]),
    .pick_valid        (pick_valid[0]),
    .pick_row          (pick_row[0]),
    .pick_copy         (pick_copy[0]),
    .pick_chunk        (pick_chunk[0]),
    .issue             (issue[0]),
    .rd_data           (rd_data[0]),
    .slot_free         (slot_free[0]),
    .abort_active      (abort_active),
    .abort_copy        (abort_copy),
    .release_slots     (release_slots[0]),
    .abort_pending     (abort_pending[0]),
    .sts_lane_lock     (sts_lane_lock[0]),
    .sts_aligned       (sts_aligned[0]),
    .sts_link_up       (crd_link_up[0]),
    .sts_crc_err       (sts_crc_err[0]),
    .sts_code_err      (sts_code_err[0]),
    .sts_deskew_err    (sts_deskew_err[0]),
    .status_lane_lock  (status_lane_lock[0]),
    .status_aligned    (status_aligned[0]),
    .status_link_up    (status_link_up[0]),
    .status_crc_err    (status_crc_err[0]),
    .status_code_err   (status_code_err[0]),
    .status_deskew_err (status_deskew_err[0]),
    .enable            (port_enable[0]),
    .cfg_enable        (cfg_enable[0])
  );

  dce_staging u_staging1 (
    .clk               (clk),
    .rst_n             (staging_rst_n[1]),
    .scan_en           (scan_en),
    .stg_wr_en         (stg_wr_en[1]),
    .stg_wr_row        (stg_wr_row[1]),
    .stg_wr_copy       (stg_wr_copy[1]),
    .stg_wr_chunk      (stg_wr_chunk[1]),
    .stg_wr_data       (stg_wr_data[1]),
    .pick_valid        (pick_valid[1]),
    .pick_row          (pick_row[1]),
    .pick_copy         (pick_copy[1]),
    .pick_chunk        (pick_chunk[1]),
    .issue             (issue[1]),
    .rd_data           (rd_data[1]),
    .slot_free         (slot_free[1]),
    .abort_active      (abort_active),
    .abort_copy        (abort_copy),
    .release_slots     (release_slots[1]),
    .abort_pending     (abort_pending[1]),
    .sts_lane_lock     (sts_lane_lock[1]),
    .sts_aligned       (sts_aligned[1]),
    .sts_link_up       (crd_link_up[1]),
    .sts_crc_err       (sts_crc_err[1]),
    .sts_code_err      (sts_code_err[1]),
    .sts_deskew_err    (sts_deskew_err[1]),
    .status_lane_lock  (status_lane_lock[1]),
    .status_aligned    (status_aligned[1]),
    .status_link_up    (status_link_up[1]),
    .status_crc_err    (status_crc_err[1]),
    .status_code_err   (status_code_err[1]),
    .status_deskew_err (status_deskew_err[1]),
    .enable            (port_enable[1]),
    .cfg_enable        (cfg_enable[1])
  );

  dce_staging u_staging2 (
    .clk               (clk),
    .rst_n             (staging_rst_n[2]),
    .scan_en           (scan_en),
    .stg_wr_en         (stg_wr_en[2]),
    .stg_wr_row        (stg_wr_row[2]),
    .stg_wr_copy       (stg_wr_copy[2]),
    .stg_wr_chunk      (stg_wr_chunk[2]),
    .stg_wr_data       (stg_wr_data[2]),
    .pick_valid        (pick_valid[2]),
    .pick_row          (pick_row[2]),
    .pick_copy         (pick_copy[2]),
    .pick_chunk        (pick_chunk[2]),
    .issue             (issue[2]),
    .rd_data           (rd_data[2]),
    .slot_free         (slot_free[2]),
    .abort_active      (abort_active),
    .abort_copy        (abort_copy),
    .release_slots     (release_slots[2]),
    .abort_pending     (abort_pending[2]),
    .sts_lane_lock     (sts_lane_lock[2]),
    .sts_aligned       (sts_aligned[2]),
    .sts_link_up       (crd_link_up[2]),
    .sts_crc_err       (sts_crc_err[2]),
    .sts_code_err      (sts_code_err[2]),
    .sts_deskew_err    (sts_deskew_err[2]),
    .status_lane_lock  (status_lane_lock[2]),
    .status_aligned    (status_aligned[2]),
    .status_link_up    (status_link_up[2]),
    .status_crc_err    (status_crc_err[2]),
    .status_code_err   (status_code_err[2]),
    .status_deskew_err (status_deskew_err[2]),
    .enable            (port_enable[2]),
    .cfg_enable        (cfg_enable[2])
  );

  dce_staging u_staging3 (
    .clk               (clk),
    .rst_n             (staging_rst_n[3]),
    .scan_en           (scan_en),
    .stg_wr_en         (stg_wr_en[3]),
    .stg_wr_row        (stg_wr_row[3]),
    .stg_wr_copy       (stg_wr_copy[3]),
    .stg_wr_chunk      (stg_wr_chunk[3]),
    .stg_wr_data       (stg_wr_data[3]),
    .pick_valid        (pick_valid[3]),
    .pick_row          (pick_row[3]),
    .pick_copy         (pick_copy[3]),
    .pick_chunk        (pick_chunk[3]),
    .issue             (issue[3]),
    .rd_data           (rd_data[3]),
    .slot_free         (slot_free[3]),
    .abort_active      (abort_active),
    .abort_copy        (abort_copy),
    .release_slots     (release_slots[3]),
    .abort_pending     (abort_pending[3]),
    .sts_lane_lock     (sts_lane_lock[3]),
    .sts_aligned       (sts_aligned[3]),
    .sts_link_up       (crd_link_up[3]),
    .sts_crc_err       (sts_crc_err[3]),
    .sts_code_err      (sts_code_err[3]),
    .sts_deskew_err    (sts_deskew_err[3]),
    .status_lane_lock  (status_lane_lock[3]),
    .status_aligned    (status_aligned[3]),
    .status_link_up    (status_link_up[3]),
    .status_crc_err    (status_crc_err[3]),
    .status_code_err   (status_code_err[3]),
    .status_deskew_err (status_deskew_err[3]),
    .enable            (port_enable[3]),
    .cfg_enable        (cfg_enable[3])
  );

  dce_staging u_staging4 (
    .clk               (clk),
    .rst_n             (staging_rst_n[4]),
    .scan_en           (scan_en),
    .stg_wr_en         (stg_wr_en[4]),
    .stg_wr_row        (stg_wr_row[4]),
    .stg_wr_copy       (stg_wr_copy[4]),
    .stg_wr_chunk      (stg_wr_chunk[4]),
    .stg_wr_data       (stg_wr_data[4]),
    .pick_valid        (pick_valid[4]),
    .pick_row          (pick_row[4]),
    .pick_copy         (pick_copy[4]),
    .pick_chunk        (pick_chunk[4]),
    .issue             (issue[4]),
    .rd_data           (rd_data[4]),
    .slot_free         (slot_free[4]),
    .abort_active      (abort_active),
    .abort_copy        (abort_copy),
    .release_slots     (release_slots[4]),
    .abort_pending     (abort_pending[4]),
    .sts_lane_lock     (sts_lane_lock[4]),
    .sts_aligned       (sts_aligned[4]),
    .sts_link_up       (crd_link_up[4]),
    .sts_crc_err       (sts_crc_err[4]),
    .sts_code_err      (sts_code_err[4]),
    .sts_deskew_err    (sts_deskew_err[4]),
    .status_lane_lock  (status_lane_lock[4]),
    .status_aligned    (status_aligned[4]),
    .status_link_up    (status_link_up[4]),
    .status_crc_err    (status_crc_err[4]),
    .status_code_err   (status_code_err[4]),
    .status_deskew_err (status_deskew_err[4]),
    .enable            (port_enable[4]),
    .cfg_enable        (cfg_enable[4])
  );

  dce_staging u_staging5 (
    .clk               (clk),
    .rst_n             (staging_rst_n[5]),
    .scan_en           (scan_en),
    .stg_wr_en         (stg_wr_en[5]),
    .stg_wr_row        (stg_wr_row[5]),
    .stg_wr_copy       (stg_wr_copy[5]),
    .stg_wr_chunk      (stg_wr_chunk[5]),
    .stg_wr_data       (stg_wr_data[5]),
    .pick_valid        (pick_valid[5]),
    .pick_row          (pick_row[5]),
    .pick_copy         (pick_copy[5]),
    .pick_chunk        (pick_chunk[5]),
    .issue             (issue[5]),
    .rd_data           (rd_data[5]),
    .slot_free         (slot_free[5]),
    .abort_active      (abort_active),
    .abort_copy        (abort_copy),
    .release_slots     (release_slots[5]),
    .abort_pending     (abort_pending[5]),
    .sts_lane_lock     (sts_lane_lock[5]),
    .sts_aligned       (sts_aligned[5]),
    .sts_link_up       (crd_link_up[5]),
    .sts_crc_err       (sts_crc_err[5]),
    .sts_code_err      (sts_code_err[5]),
    .sts_deskew_err    (sts_deskew_err[5]),
    .status_lane_lock  (status_lane_lock[5]),
    .status_aligned    (status_aligned[5]),
    .status_link_up    (status_link_up[5]),
    .status_crc_err    (status_crc_err[5]),
    .status_code_err   (status_code_err[5]),
    .status_deskew_err (status_deskew_err[5]),
    .enable            (port_enable[5]),
    .cfg_enable        (cfg_enable[5])
  );

  dce_staging u_staging6 (
    .clk               (clk),
    .rst_n             (staging_rst_n[6]),
    .scan_en           (scan_en),
    .stg_wr_en         (stg_wr_en[6]),
    .stg_wr_row        (stg_wr_row[6]),
    .stg_wr_copy       (stg_wr_copy[6]),
    .stg_wr_chunk      (stg_wr_chunk[6]),
    .stg_wr_data       (stg_wr_data[6]),
    .pick_valid        (pick_valid[6]),
    .pick_row          (pick_row[6]),
    .pick_copy         (pick_copy[6]),
    .pick_chunk        (pick_chunk[6]),
    .issue             (issue[6]),
    .rd_data           (rd_data[6]),
    .slot_free         (slot_free[6]),
    .abort_active      (abort_active),
    .abort_copy        (abort_copy),
    .release_slots     (release_slots[6]),
    .abort_pending     (abort_pending[6]),
    .sts_lane_lock     (sts_lane_lock[6]),
    .sts_aligned       (sts_aligned[6]),
    .sts_link_up       (crd_link_up[6]),
    .sts_crc_err       (sts_crc_err[6]),
    .sts_code_err      (sts_code_err[6]),
    .sts_deskew_err    (sts_deskew_err[6]),
    .status_lane_lock  (status_lane_lock[6]),
    .status_aligned    (status_aligned[6]),
    .status_link_up    (status_link_up[6]),
    .status_crc_err    (status_crc_err[6]),
    .status_code_err   (status_code_err[6]),
    .status_deskew_err (status_deskew_err[6]),
    .enable            (port_enable[6]),
    .cfg_enable        (cfg_enable[6])
  );

  dce_staging u_staging7 (
    .clk               (clk),
    .rst_n             (staging_rst_n[7]),
    .scan_en           (scan_en),
    .stg_wr_en         (stg_wr_en[7]),
    .stg_wr_row        (stg_wr_row[7]),
    .stg_wr_copy       (stg_wr_copy[7]),
    .stg_wr_chunk      (stg_wr_chunk[7]),
    .stg_wr_data       (stg_wr_data[7]),
    .pick_valid        (pick_valid[7]),
    .pick_row          (pick_row[7]),
    .pick_copy         (pick_copy[7]),
    .pick_chunk        (pick_chunk[7]),
    .issue             (issue[7]),
    .rd_data           (rd_data[7]),
    .slot_free         (slot_free[7]),
    .abort_active      (abort_active),
    .abort_copy        (abort_copy),
    .release_slots     (release_slots[7]),
    .abort_pending     (abort_pending[7]),
    .sts_lane_lock     (sts_lane_lock[7]),
    .sts_aligned       (sts_aligned[7]),
    .sts_link_up       (crd_link_up[7]),
    .sts_crc_err       (sts_crc_err[7]),
    .sts_code_err      (sts_code_err[7]),
    .sts_deskew_err    (sts_deskew_err[7]),
    .status_lane_lock  (status_lane_lock[7]),
    .status_aligned    (status_aligned[7]),
    .status_link_up    (status_link_up[7]),
    .status_crc_err    (status_crc_err[7]),
    .status_code_err   (status_code_err[7]),
    .status_deskew_err (status_deskew_err[7]),
    .enable            (port_enable[7]),
    .cfg_enable        (cfg_enable[7])
  );

  // ---------------------------------------------------------------------------
  // Drain channels
  // ---------------------------------------------------------------------------

  logic [31:0][32:0]  copy_base;
  logic [3:0]         accept_valid;
  logic [3:0][4:0]    accept_copy;

  dce_drain u_drain0 (
    .clk           (clk),
    .rst_n         (drain_rst_n[0]),
    .scan_en       (scan_en),
    .pick_valid    (pick_valid[1:0]),
    .pick_row      (pick_row[1:0]),
    .pick_copy     (pick_copy[1:0]),
    .pick_chunk    (pick_chunk[1:0]),
    .issue         (issue[1:0]),
    .rd_data       (rd_data[1:0]),
    .copy_base     (copy_base),
    .abort_active  (abort_active),
    .abort_copy    (abort_copy),
    .release_slots (release_slots[1:0]),
    .abort_pending (abort_pending[8]),
    .fab_valid     (fab0_valid),
    .fab_addr      (fab0_addr),
    .fab_data      (fab0_data),
    .fab_ready     (fab0_ready),
    .accept_valid  (accept_valid[0]),
    .accept_copy   (accept_copy[0])
  );

  dce_drain u_drain1 (
    .clk           (clk),
    .rst_n         (drain_rst_n[1]),
    .scan_en       (scan_en),
    .pick_valid    (pick_valid[3:2]),
    .pick_row      (pick_row[3:2]),
    .pick_copy     (pick_copy[3:2]),
    .pick_chunk    (pick_chunk[3:2]),
    .issue         (issue[3:2]),
    .rd_data       (rd_data[3:2]),
    .copy_base     (copy_base),
    .abort_active  (abort_active),
    .abort_copy    (abort_copy),
    .release_slots (release_slots[3:2]),
    .abort_pending (abort_pending[9]),
    .fab_valid     (fab1_valid),
    .fab_addr      (fab1_addr),
    .fab_data      (fab1_data),
    .fab_ready     (fab1_ready),
    .accept_valid  (accept_valid[1]),
    .accept_copy   (accept_copy[1])
  );

  dce_drain u_drain2 (
    .clk           (clk),
    .rst_n         (drain_rst_n[2]),
    .scan_en       (scan_en),
    .pick_valid    (pick_valid[5:4]),
    .pick_row      (pick_row[5:4]),
    .pick_copy     (pick_copy[5:4]),
    .pick_chunk    (pick_chunk[5:4]),
    .issue         (issue[5:4]),
    .rd_data       (rd_data[5:4]),
    .copy_base     (copy_base),
    .abort_active  (abort_active),
    .abort_copy    (abort_copy),
    .release_slots (release_slots[5:4]),
    .abort_pending (abort_pending[10]),
    .fab_valid     (fab2_valid),
    .fab_addr      (fab2_addr),
    .fab_data      (fab2_data),
    .fab_ready     (fab2_ready),
    .accept_valid  (accept_valid[2]),
    .accept_copy   (accept_copy[2])
  );

  dce_drain u_drain3 (
    .clk           (clk),
    .rst_n         (drain_rst_n[3]),
    .scan_en       (scan_en),
    .pick_valid    (pick_valid[7:6]),
    .pick_row      (pick_row[7:6]),
    .pick_copy     (pick_copy[7:6]),
    .pick_chunk    (pick_chunk[7:6]),
    .issue         (issue[7:6]),
    .rd_data       (rd_data[7:6]),
    .copy_base     (copy_base),
    .abort_active  (abort_active),
    .abort_copy    (abort_copy),
    .release_slots (release_slots[7:6]),
    .abort_pending (abort_pending[11]),
    .fab_valid     (fab3_valid),
    .fab_addr      (fab3_addr),
    .fab_data      (fab3_data),
    .fab_ready     (fab3_ready),
    .accept_valid  (accept_valid[3]),
    .accept_copy   (accept_copy[3])
  );

  // ---------------------------------------------------------------------------
  // Completion
  // ---------------------------------------------------------------------------

  logic [31:0]        length_write;
  logic [16:0]        length_value;
  logic [31:0][21:0]  copy_remaining;
  logic [31:0]        copy_done;
  logic [31:0]        done_event;

  dce_completion u_completion (
    .clk          (clk),
    .rst_n        (completion_rst_n),
    .accept_valid (accept_valid),
    .accept_copy  (accept_copy),
    .length_write (length_write),
    .length_value (length_value),
    .remaining    (copy_remaining),
    .done         (copy_done),
    .done_event   (done_event)
  );

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------

  logic               request;
  logic [11:2]        request_addr_held;
  logic               request_write_held;
  logic [31:0]        request_wdata_held;
  logic               acknowledge;
  logic [31:0]        response_rdata_held;
  logic               irq_pending;

  dce_regfile u_regfile (
    .clk                 (clk),
    .rst_n               (regfile_rst_n),
    .scan_en             (scan_en),
    .request             (request),
    .request_addr_held   (request_addr_held),
    .request_write_held  (request_write_held),
    .request_wdata_held  (request_wdata_held),
    .acknowledge         (acknowledge),
    .response_rdata_held (response_rdata_held),
    .copy_base           (copy_base),
    .length_write        (length_write),
    .length_value        (length_value),
    .copy_remaining      (copy_remaining),
    .copy_done           (copy_done),
    .done_event          (done_event),
    .abort_active        (abort_active),
    .abort_copy          (abort_copy),
    .abort_pending       (abort_pending),
    .release_slots       (release_slots),
    .lane_lock           (status_lane_lock),
    .aligned             (status_aligned),
    .link_up             (status_link_up),
    .crc_err             (status_crc_err),
    .code_err            (status_code_err),
    .deskew_err          (status_deskew_err),
    .port_enable         (port_enable),
    .irq_pending         (irq_pending)
  );

  dce_ahb_slave u_ahb_slave (
    .hclk                (ahb_clk),
    .rst_n               (ahb_rst_n),
    .core_rst_n          (regfile_rst_n),
    .irq_pending         (irq_pending),
    .hsel                (hsel),
    .haddr               (haddr),
    .htrans              (htrans),
    .hwrite              (hwrite),
    .hsize               (hsize),
    .hwdata              (hwdata),
    .hready              (hready),
    .hrdata              (hrdata),
    .hreadyout           (hreadyout),
    .hresp               (hresp),
    .irq                 (irq),
    .request             (request),
    .request_addr_held   (request_addr_held),
    .request_write_held  (request_write_held),
    .request_wdata_held  (request_wdata_held),
    .acknowledge         (acknowledge),
    .response_rdata_held (response_rdata_held)
  );

endmodule
