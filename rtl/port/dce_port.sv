// -----------------------------------------------------------------------------
// dce_port.sv
// Port partition: two lanes to staging writes
// -----------------------------------------------------------------------------

module dce_port #(
  parameter int EB_DEPTH     = 12,
  parameter int FLIT_CREDITS = 11
) (
  input  logic         lane_a_clk,
  input  logic         lane_a_rst_n,
  input  logic         lane_a_valid,
  input  logic         lane_a_ctrl,
  input  logic [63:0]  lane_a_data,

  input  logic         lane_b_clk,
  input  logic         lane_b_rst_n,
  input  logic         lane_b_valid,
  input  logic         lane_b_ctrl,
  input  logic [63:0]  lane_b_data,

  input  logic         core_clk,
  input  logic         core_rst_n,

  input  logic         scan_clk,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,

  output logic         stg_wr_en,
  output logic [6:0]   stg_wr_row,
  output logic [4:0]   stg_wr_copy,
  output logic [15:0]  stg_wr_chunk,
  output logic [255:0] stg_wr_data,

  input  logic [3:0]   slot_free,
  output logic         crd_flit,
  output logic [3:0]   crd_slot,
  output logic         crd_link_up,

  output logic [1:0]   sts_lane_lock,
  output logic         sts_aligned,
  output logic         sts_crc_err,
  output logic         sts_code_err,
  output logic         sts_deskew_err,

  input  logic         cfg_enable
);

  // Chains are stitched in the flow
  assign scan_out = '0;

  // ---------------------------------------------------------------------------
  // Clock muxes
  // ---------------------------------------------------------------------------

  logic lane_a_clock;
  logic lane_b_clock;
  logic core_clock;

  dce_clock_mux u_lane_a_clock_mux (
    .func_clk  (lane_a_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (lane_a_clock)
  );

  dce_clock_mux u_lane_b_clock_mux (
    .func_clk  (lane_b_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (lane_b_clock)
  );

  dce_clock_mux u_core_clock_mux (
    .func_clk  (core_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (core_clock)
  );

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  // Each buffer side is held by the reset of the other side as well as its own
  logic lane_a_own_rst_n;
  logic lane_a_core_rst_n;
  logic lane_a_read_rst_n;
  logic lane_b_own_rst_n;
  logic lane_b_core_rst_n;
  logic lane_b_read_rst_n;
  logic lane_a_write_rst_n;
  logic lane_b_write_rst_n;
  logic lane_a_buffer_rst_n;
  logic lane_b_buffer_rst_n;
  logic deskew_rst_n;

  dce_reset_sync u_lane_a_rst_sync (
    .clk       (lane_a_clock),
    .rst_n_in  (lane_a_rst_n),
    .rst_n_out (lane_a_own_rst_n)
  );

  dce_reset_sync u_lane_a_core_rst_sync (
    .clk       (lane_a_clock),
    .rst_n_in  (core_rst_n),
    .rst_n_out (lane_a_core_rst_n)
  );

  dce_reset_sync u_lane_a_read_rst_sync (
    .clk       (core_clock),
    .rst_n_in  (lane_a_rst_n),
    .rst_n_out (lane_a_read_rst_n)
  );

  dce_reset_sync u_lane_b_rst_sync (
    .clk       (lane_b_clock),
    .rst_n_in  (lane_b_rst_n),
    .rst_n_out (lane_b_own_rst_n)
  );

  dce_reset_sync u_lane_b_core_rst_sync (
    .clk       (lane_b_clock),
    .rst_n_in  (core_rst_n),
    .rst_n_out (lane_b_core_rst_n)
  );

  dce_reset_sync u_lane_b_read_rst_sync (
    .clk       (core_clock),
    .rst_n_in  (lane_b_rst_n),
    .rst_n_out (lane_b_read_rst_n)
  );

  assign lane_a_write_rst_n  = lane_a_own_rst_n & lane_a_core_rst_n;
  assign lane_b_write_rst_n  = lane_b_own_rst_n & lane_b_core_rst_n;
  assign lane_a_buffer_rst_n = core_rst_n & lane_a_read_rst_n;
  assign lane_b_buffer_rst_n = core_rst_n & lane_b_read_rst_n;
  assign deskew_rst_n        = lane_a_buffer_rst_n & lane_b_read_rst_n;

  // ---------------------------------------------------------------------------
  // Lane a: L1 to L3
  // ---------------------------------------------------------------------------

  logic        lane_a_wr_en;
  logic [64:0] lane_a_wr_entry;
  logic        lane_a_overflow;
  logic        lane_a_locked;
  logic        lane_a_overflow_toggle;
  logic        lane_a_head_valid;
  logic        lane_a_overrun;
  logic [64:0] lane_a_head;
  logic        lane_a_pop;

  dce_marker_lock u_lane_a_lock (
    .clk             (lane_a_clock),
    .rst_n           (lane_a_write_rst_n),
    .lane_valid      (lane_a_valid),
    .lane_ctrl       (lane_a_ctrl),
    .lane_data       (lane_a_data),
    .overflow        (lane_a_overflow),
    .wr_en           (lane_a_wr_en),
    .wr_entry        (lane_a_wr_entry),
    .locked          (lane_a_locked),
    .overflow_toggle (lane_a_overflow_toggle)
  );

  dce_elastic_buffer #(.DEPTH(EB_DEPTH)) u_lane_a_buffer (
    .scan_en    (scan_en),
    .wr_clk     (lane_a_clock),
    .wr_rst_n   (lane_a_write_rst_n),
    .wr_en      (lane_a_wr_en),
    .wr_entry   (lane_a_wr_entry),
    .overflow   (lane_a_overflow),
    .rd_clk     (core_clock),
    .rd_rst_n   (lane_a_buffer_rst_n),
    .rd_pop     (lane_a_pop),
    .rd_valid   (lane_a_head_valid),
    .rd_overrun (lane_a_overrun),
    .rd_entry   (lane_a_head)
  );

  // ---------------------------------------------------------------------------
  // Lane b: L1 to L3
  // ---------------------------------------------------------------------------

  logic        lane_b_wr_en;
  logic [64:0] lane_b_wr_entry;
  logic        lane_b_overflow;
  logic        lane_b_locked;
  logic        lane_b_overflow_toggle;
  logic        lane_b_head_valid;
  logic        lane_b_overrun;
  logic [64:0] lane_b_head;
  logic        lane_b_pop;

  dce_marker_lock u_lane_b_lock (
    .clk             (lane_b_clock),
    .rst_n           (lane_b_write_rst_n),
    .lane_valid      (lane_b_valid),
    .lane_ctrl       (lane_b_ctrl),
    .lane_data       (lane_b_data),
    .overflow        (lane_b_overflow),
    .wr_en           (lane_b_wr_en),
    .wr_entry        (lane_b_wr_entry),
    .locked          (lane_b_locked),
    .overflow_toggle (lane_b_overflow_toggle)
  );

  dce_elastic_buffer #(.DEPTH(EB_DEPTH)) u_lane_b_buffer (
    .scan_en    (scan_en),
    .wr_clk     (lane_b_clock),
    .wr_rst_n   (lane_b_write_rst_n),
    .wr_en      (lane_b_wr_en),
    .wr_entry   (lane_b_wr_entry),
    .overflow   (lane_b_overflow),
    .rd_clk     (core_clock),
    .rd_rst_n   (lane_b_buffer_rst_n),
    .rd_pop     (lane_b_pop),
    .rd_valid   (lane_b_head_valid),
    .rd_overrun (lane_b_overrun),
    .rd_entry   (lane_b_head)
  );

  // ---------------------------------------------------------------------------
  // C1 and C2: deskew and beat register
  // ---------------------------------------------------------------------------

  logic [1:0]   lane_lock;
  logic         aligned;
  logic         marker_pair;
  logic         deskew_err;
  logic         pair_cut;
  logic         beat_valid;
  logic [1:0]   beat_index;
  logic [127:0] beat_data;

  dce_deskew #(.DEPTH(EB_DEPTH)) u_deskew (
    .clk                    (core_clock),
    .rst_n                  (deskew_rst_n),
    .scan_en                (scan_en),
    .lane_a_locked          (lane_a_locked),
    .lane_a_overflow_toggle (lane_a_overflow_toggle),
    .lane_a_valid           (lane_a_head_valid),
    .lane_a_overrun         (lane_a_overrun),
    .lane_a_entry           (lane_a_head),
    .lane_a_pop             (lane_a_pop),
    .lane_b_locked          (lane_b_locked),
    .lane_b_overflow_toggle (lane_b_overflow_toggle),
    .lane_b_valid           (lane_b_head_valid),
    .lane_b_overrun         (lane_b_overrun),
    .lane_b_entry           (lane_b_head),
    .lane_b_pop             (lane_b_pop),
    .lane_lock              (lane_lock),
    .aligned                (aligned),
    .marker_pair            (marker_pair),
    .deskew_err             (deskew_err),
    .flit_cut               (pair_cut),
    .beat_valid             (beat_valid),
    .beat_index             (beat_index),
    .beat_data              (beat_data)
  );

  // ---------------------------------------------------------------------------
  // C3 and C4: CRC check and flit assembly
  // ---------------------------------------------------------------------------

  logic         link_up;
  logic         flit_done;
  logic         flit_good;
  logic [511:0] flit_data;
  logic         flit_cut;
  logic         flit_store;
  logic         flit_drop;
  logic         flit_lost;

  dce_flit_check u_flit_check (
    .clk        (core_clock),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .link_up    (link_up),
    .beat_valid (beat_valid),
    .beat_index (beat_index),
    .beat_data  (beat_data),
    .pair_cut   (pair_cut),
    .flit_done  (flit_done),
    .flit_cut   (flit_cut),
    .flit_good  (flit_good),
    .flit_data  (flit_data)
  );

  assign flit_store = flit_done & flit_good;
  assign flit_drop  = flit_done & ~flit_good;
  assign flit_lost  = flit_drop | flit_cut;

  // ---------------------------------------------------------------------------
  // Flit FIFO
  // ---------------------------------------------------------------------------

  logic         flush;
  logic         fifo_valid;
  logic [511:0] fifo_flit;
  logic         fifo_lost;
  logic         fifo_lost_pending;
  logic         fifo_pop;

  assign flush = ~link_up;

  dce_flit_fifo #(.DEPTH(FLIT_CREDITS - 2)) u_flit_fifo (
    .clk          (core_clock),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .flush        (flush),
    .write        (flit_store),
    .drop         (flit_lost),
    .write_flit   (flit_data),
    .pop          (fifo_pop),
    .valid        (fifo_valid),
    .flit         (fifo_flit),
    .lost         (fifo_lost),
    .lost_pending (fifo_lost_pending)
  );

  // ---------------------------------------------------------------------------
  // Block path
  // ---------------------------------------------------------------------------

  logic flit_release;
  logic code_err;

  dce_block_path u_block_path (
    .clk               (core_clock),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .fifo_valid        (fifo_valid),
    .fifo_flit         (fifo_flit),
    .fifo_lost         (fifo_lost),
    .fifo_lost_pending (fifo_lost_pending),
    .fifo_pop          (fifo_pop),
    .flush             (flush),
    .flit_release      (flit_release),
    .code_err          (code_err),
    .stg_wr_en         (stg_wr_en),
    .stg_wr_row        (stg_wr_row),
    .stg_wr_copy       (stg_wr_copy),
    .stg_wr_chunk      (stg_wr_chunk),
    .stg_wr_data       (stg_wr_data)
  );

  // ---------------------------------------------------------------------------
  // Link state, credits and status
  // ---------------------------------------------------------------------------

  dce_link_control #(.FLIT_CREDITS(FLIT_CREDITS)) u_link_control (
    .clk            (core_clock),
    .rst_n          (core_rst_n),
    .cfg_enable     (cfg_enable),
    .slot_free      (slot_free),
    .lane_lock      (lane_lock),
    .aligned        (aligned),
    .marker_pair    (marker_pair),
    .deskew_err     (deskew_err),
    .flit_drop      (flit_drop),
    .flit_release   (flit_release),
    .code_err       (code_err),
    .link_up        (link_up),
    .crd_flit       (crd_flit),
    .crd_slot       (crd_slot),
    .sts_lane_lock  (sts_lane_lock),
    .sts_aligned    (sts_aligned),
    .sts_crc_err    (sts_crc_err),
    .sts_code_err   (sts_code_err),
    .sts_deskew_err (sts_deskew_err)
  );

  assign crd_link_up = link_up;

endmodule
