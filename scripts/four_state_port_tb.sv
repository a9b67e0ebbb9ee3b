// -----------------------------------------------------------------------------
// four_state_port_tb.sv
// Four-state reset harness of dce_port
// -----------------------------------------------------------------------------

`timescale 1ps/1fs

module four_state_port_tb;

  localparam real CORE_PERIOD_PS = 941.17;
  localparam real SCAN_PERIOD_PS = 10000.0;
  localparam int  RESET_CYCLES   = 16;
  localparam int  OUTPUT_COUNT   = 10;

  logic         lane_a_clk;
  logic         lane_a_rst_n;
  logic         lane_a_valid;
  logic         lane_a_ctrl;
  logic [63:0]  lane_a_data;
  logic         lane_b_clk;
  logic         lane_b_rst_n;
  logic         lane_b_valid;
  logic         lane_b_ctrl;
  logic [63:0]  lane_b_data;
  logic         core_clk;
  logic         core_rst_n;
  logic         scan_clk;
  logic [3:0]   scan_out;
  logic         stg_wr_en;
  logic [6:0]   stg_wr_row;
  logic [4:0]   stg_wr_copy;
  logic [15:0]  stg_wr_chunk;
  logic [255:0] stg_wr_data;
  logic         crd_flit;
  logic [3:0]   crd_slot;
  logic         crd_link_up;
  logic [1:0]   sts_lane_lock;
  logic         sts_aligned;
  logic         sts_crc_err;
  logic         sts_code_err;
  logic         sts_deskew_err;

  int           cycles;
  int           samples;
  int           unknown [OUTPUT_COUNT];
  realtime      first   [OUTPUT_COUNT];
  string        names   [OUTPUT_COUNT];

  // ---------------------------------------------------------------------------
  // Clocks and resets
  // ---------------------------------------------------------------------------

  // Lane a runs 300 ppm fast and lane b 300 ppm slow
  four_state_lane #(.PERIOD_PS(1203.94), .PHASE_PS(130.0)) u_lane_a (
    .clk   (lane_a_clk),
    .rst_n (lane_a_rst_n),
    .valid (lane_a_valid),
    .ctrl  (lane_a_ctrl),
    .data  (lane_a_data)
  );

  four_state_lane #(.PERIOD_PS(1204.66), .PHASE_PS(410.0)) u_lane_b (
    .clk   (lane_b_clk),
    .rst_n (lane_b_rst_n),
    .valid (lane_b_valid),
    .ctrl  (lane_b_ctrl),
    .data  (lane_b_data)
  );

  initial begin
    core_clk = 1'b0;
    forever #(CORE_PERIOD_PS / 2.0) core_clk = ~core_clk;
  end

  initial begin
    scan_clk = 1'b0;
    forever #(SCAN_PERIOD_PS / 2.0) scan_clk = ~scan_clk;
  end

  // The partition takes core_rst_n synchronous to core_clk, as the top's
  // reset pipeline drives it.
  initial begin
    core_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge core_clk);
    #(CORE_PERIOD_PS / 4.0) core_rst_n = 1'b1;
  end

  // ---------------------------------------------------------------------------
  // Design
  // ---------------------------------------------------------------------------

  dce_port dut (
    .lane_a_clk     (lane_a_clk),
    .lane_a_rst_n   (lane_a_rst_n),
    .lane_a_valid   (lane_a_valid),
    .lane_a_ctrl    (lane_a_ctrl),
    .lane_a_data    (lane_a_data),
    .lane_b_clk     (lane_b_clk),
    .lane_b_rst_n   (lane_b_rst_n),
    .lane_b_valid   (lane_b_valid),
    .lane_b_ctrl    (lane_b_ctrl),
    .lane_b_data    (lane_b_data),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .scan_clk       (scan_clk),
    .scan_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (4'd0),
    .scan_out       (scan_out),
    .stg_wr_en      (stg_wr_en),
    .stg_wr_row     (stg_wr_row),
    .stg_wr_copy    (stg_wr_copy),
    .stg_wr_chunk   (stg_wr_chunk),
    .stg_wr_data    (stg_wr_data),
    .slot_free      (4'd0),
    .crd_flit       (crd_flit),
    .crd_slot       (crd_slot),
    .crd_link_up    (crd_link_up),
    .sts_lane_lock  (sts_lane_lock),
    .sts_aligned    (sts_aligned),
    .sts_crc_err    (sts_crc_err),
    .sts_code_err   (sts_code_err),
    .sts_deskew_err (sts_deskew_err),
    .cfg_enable     (1'b1)
  );

  // ---------------------------------------------------------------------------
  // Control outputs after reset
  // ---------------------------------------------------------------------------

  // Narrower outputs are zero-extended, so only their own bits can be unknown
  task automatic sample(input int index, input string name, input logic [63:0] value);
    names[index] = name;
    if ($isunknown(value)) begin
      if (unknown[index] == 0) begin
        first[index] = $realtime;
      end
      unknown[index]++;
    end
  endtask

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      cycles = 3000;
    end
    foreach (unknown[index]) begin
      unknown[index] = 0;
      first[index]   = 0.0;
    end
    samples = 0;
    wait (core_rst_n && lane_a_rst_n && lane_b_rst_n);
    repeat (cycles) begin
      @(negedge core_clk);
      sample(0, "crd_flit",       crd_flit);
      sample(1, "crd_slot",       crd_slot);
      sample(2, "crd_link_up",    crd_link_up);
      sample(3, "stg_wr_en",      stg_wr_en);
      sample(4, "sts_lane_lock",  sts_lane_lock);
      sample(5, "sts_aligned",    sts_aligned);
      sample(6, "sts_crc_err",    sts_crc_err);
      sample(7, "sts_code_err",   sts_code_err);
      sample(8, "sts_deskew_err", sts_deskew_err);
      sample(9, "scan_out",       scan_out);
      samples++;
    end
    foreach (names[index]) begin
      $display("FOUR_STATE %s %0d %0d %0.0f", names[index], samples, unknown[index], first[index]);
    end
    $display("FOUR_STATE_DONE link_up %b lock %b aligned %b", crd_link_up, sts_lane_lock, sts_aligned);
    $finish;
  end

endmodule
