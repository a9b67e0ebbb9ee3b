// -----------------------------------------------------------------------------
// four_state_top_tb.sv
// Four-state reset harness of dce_top
// -----------------------------------------------------------------------------

`timescale 1ps/1fs

module four_state_top_tb;

  localparam real CORE_PERIOD_PS = 941.17;
  localparam real HCLK_PERIOD_PS = 1600.0;
  localparam real SCAN_PERIOD_PS = 10000.0;
  localparam int  RESET_CYCLES   = 16;
  localparam int  OUTPUT_COUNT   = 8;

  logic [15:0]        lane_clk;
  logic [15:0]        lane_rst_n;
  logic [15:0]        lane_valid;
  logic [15:0]        lane_ctrl;
  logic [15:0][63:0]  lane_data;
  logic [7:0]         crd_flit;
  logic [7:0][3:0]    crd_slot;
  logic [7:0]         crd_link_up;
  logic [3:0]         fab_valid;
  logic [3:0][42:0]   fab_addr;
  logic [3:0][255:0]  fab_data;
  logic               core_clk;
  logic               core_rst_n;
  logic               hclk;
  logic               hresetn;
  logic               scan_clk;
  logic [31:0]        hrdata;
  logic               hreadyout;
  logic               hresp;
  logic               irq;
  logic [35:0]        scan_out;

  int                 cycles;
  int                 samples;
  int                 unknown [OUTPUT_COUNT];
  realtime            first   [OUTPUT_COUNT];
  string              names   [OUTPUT_COUNT];

  // ---------------------------------------------------------------------------
  // Clocks and resets
  // ---------------------------------------------------------------------------

  // Even lanes run 300 ppm fast and odd lanes 300 ppm slow, each on its own phase

  four_state_lane #(.PERIOD_PS(1203.939), .PHASE_PS(0.0)) u_lane0 (
    .clk   (lane_clk[0]),
    .rst_n (lane_rst_n[0]),
    .valid (lane_valid[0]),
    .ctrl  (lane_ctrl[0]),
    .data  (lane_data[0])
  );

  four_state_lane #(.PERIOD_PS(1204.661), .PHASE_PS(73.0)) u_lane1 (
    .clk   (lane_clk[1]),
    .rst_n (lane_rst_n[1]),
    .valid (lane_valid[1]),
    .ctrl  (lane_ctrl[1]),
    .data  (lane_data[1])
  );

  four_state_lane #(.PERIOD_PS(1203.939), .PHASE_PS(146.0)) u_lane2 (
    .clk   (lane_clk[2]),
    .rst_n (lane_rst_n[2]),
    .valid (lane_valid[2]),
    .ctrl  (lane_ctrl[2]),
    .data  (lane_data[2])
  );

  four_state_lane #(.PERIOD_PS(1204.661), .PHASE_PS(219.0)) u_lane3 (
    .clk   (lane_clk[3]),
    .rst_n (lane_rst_n[3]),
    .valid (lane_valid[3]),
    .ctrl  (lane_ctrl[3]),
    .data  (lane_data[3])
  );

  four_state_lane #(.PERIOD_PS(1203.939), .PHASE_PS(292.0)) u_lane4 (
    .clk   (lane_clk[4]),
    .rst_n (lane_rst_n[4]),
    .valid (lane_valid[4]),
    .ctrl  (lane_ctrl[4]),
    .data  (lane_data[4])
  );

  four_state_lane #(.PERIOD_PS(1204.661), .PHASE_PS(365.0)) u_lane5 (
    .clk   (lane_clk[5]),
    .rst_n (lane_rst_n[5]),
    .valid (lane_valid[5]),
    .ctrl  (lane_ctrl[5]),
    .data  (lane_data[5])
  );

  four_state_lane #(.PERIOD_PS(1203.939), .PHASE_PS(438.0)) u_lane6 (
    .clk   (lane_clk[6]),
    .rst_n (lane_rst_n[6]),
    .valid (lane_valid[6]),
    .ctrl  (lane_ctrl[6]),
    .data  (lane_data[6])
  );

  four_state_lane #(.PERIOD_PS(1204.661), .PHASE_PS(511.0)) u_lane7 (
    .clk   (lane_clk[7]),
    .rst_n (lane_rst_n[7]),
    .valid (lane_valid[7]),
    .ctrl  (lane_ctrl[7]),
    .data  (lane_data[7])
  );

  four_state_lane #(.PERIOD_PS(1203.939), .PHASE_PS(584.0)) u_lane8 (
    .clk   (lane_clk[8]),
    .rst_n (lane_rst_n[8]),
    .valid (lane_valid[8]),
    .ctrl  (lane_ctrl[8]),
    .data  (lane_data[8])
  );

  four_state_lane #(.PERIOD_PS(1204.661), .PHASE_PS(657.0)) u_lane9 (
    .clk   (lane_clk[9]),
    .rst_n (lane_rst_n[9]),
    .valid (lane_valid[9]),
    .ctrl  (lane_ctrl[9]),
    .data  (lane_data[9])
  );

  four_state_lane #(.PERIOD_PS(1203.939), .PHASE_PS(730.0)) u_lane10 (
    .clk   (lane_clk[10]),
    .rst_n (lane_rst_n[10]),
    .valid (lane_valid[10]),
    .ctrl  (lane_ctrl[10]),
    .data  (lane_data[10])
  );

  four_state_lane #(.PERIOD_PS(1204.661), .PHASE_PS(803.0)) u_lane11 (
    .clk   (lane_clk[11]),
    .rst_n (lane_rst_n[11]),
    .valid (lane_valid[11]),
    .ctrl  (lane_ctrl[11]),
    .data  (lane_data[11])
  );

  four_state_lane #(.PERIOD_PS(1203.939), .PHASE_PS(876.0)) u_lane12 (
    .clk   (lane_clk[12]),
    .rst_n (lane_rst_n[12]),
    .valid (lane_valid[12]),
    .ctrl  (lane_ctrl[12]),
    .data  (lane_data[12])
  );

  four_state_lane #(.PERIOD_PS(1204.661), .PHASE_PS(949.0)) u_lane13 (
    .clk   (lane_clk[13]),
    .rst_n (lane_rst_n[13]),
    .valid (lane_valid[13]),
    .ctrl  (lane_ctrl[13]),
    .data  (lane_data[13])
  );

  four_state_lane #(.PERIOD_PS(1203.939), .PHASE_PS(1022.0)) u_lane14 (
    .clk   (lane_clk[14]),
    .rst_n (lane_rst_n[14]),
    .valid (lane_valid[14]),
    .ctrl  (lane_ctrl[14]),
    .data  (lane_data[14])
  );

  four_state_lane #(.PERIOD_PS(1204.661), .PHASE_PS(1095.0)) u_lane15 (
    .clk   (lane_clk[15]),
    .rst_n (lane_rst_n[15]),
    .valid (lane_valid[15]),
    .ctrl  (lane_ctrl[15]),
    .data  (lane_data[15])
  );

  initial begin
    core_clk = 1'b0;
    forever #(CORE_PERIOD_PS / 2.0) core_clk = ~core_clk;
  end

  initial begin
    hclk = 1'b0;
    #(250.0);
    forever #(HCLK_PERIOD_PS / 2.0) hclk = ~hclk;
  end

  initial begin
    scan_clk = 1'b0;
    forever #(SCAN_PERIOD_PS / 2.0) scan_clk = ~scan_clk;
  end

  // Minimum lengths, released away from the clock edges
  initial begin
    core_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge core_clk);
    #(CORE_PERIOD_PS / 4.0) core_rst_n = 1'b1;
  end

  initial begin
    hresetn = 1'b0;
    repeat (RESET_CYCLES) @(posedge hclk);
    #(HCLK_PERIOD_PS / 4.0) hresetn = 1'b1;
  end

  // ---------------------------------------------------------------------------
  // Design
  // ---------------------------------------------------------------------------

  dce_top dut (
    .lane0_clk     (lane_clk[0]),
    .lane0_rst_n   (lane_rst_n[0]),
    .lane0_valid   (lane_valid[0]),
    .lane0_ctrl    (lane_ctrl[0]),
    .lane0_data    (lane_data[0]),
    .lane1_clk     (lane_clk[1]),
    .lane1_rst_n   (lane_rst_n[1]),
    .lane1_valid   (lane_valid[1]),
    .lane1_ctrl    (lane_ctrl[1]),
    .lane1_data    (lane_data[1]),
    .lane2_clk     (lane_clk[2]),
    .lane2_rst_n   (lane_rst_n[2]),
    .lane2_valid   (lane_valid[2]),
    .lane2_ctrl    (lane_ctrl[2]),
    .lane2_data    (lane_data[2]),
    .lane3_clk     (lane_clk[3]),
    .lane3_rst_n   (lane_rst_n[3]),
    .lane3_valid   (lane_valid[3]),
    .lane3_ctrl    (lane_ctrl[3]),
    .lane3_data    (lane_data[3]),
    .lane4_clk     (lane_clk[4]),
    .lane4_rst_n   (lane_rst_n[4]),
    .lane4_valid   (lane_valid[4]),
    .lane4_ctrl    (lane_ctrl[4]),
    .lane4_data    (lane_data[4]),
    .lane5_clk     (lane_clk[5]),
    .lane5_rst_n   (lane_rst_n[5]),
    .lane5_valid   (lane_valid[5]),
    .lane5_ctrl    (lane_ctrl[5]),
    .lane5_data    (lane_data[5]),
    .lane6_clk     (lane_clk[6]),
    .lane6_rst_n   (lane_rst_n[6]),
    .lane6_valid   (lane_valid[6]),
    .lane6_ctrl    (lane_ctrl[6]),
    .lane6_data    (lane_data[6]),
    .lane7_clk     (lane_clk[7]),
    .lane7_rst_n   (lane_rst_n[7]),
    .lane7_valid   (lane_valid[7]),
    .lane7_ctrl    (lane_ctrl[7]),
    .lane7_data    (lane_data[7]),
    .lane8_clk     (lane_clk[8]),
    .lane8_rst_n   (lane_rst_n[8]),
    .lane8_valid   (lane_valid[8]),
    .lane8_ctrl    (lane_ctrl[8]),
    .lane8_data    (lane_data[8]),
    .lane9_clk     (lane_clk[9]),
    .lane9_rst_n   (lane_rst_n[9]),
    .lane9_valid   (lane_valid[9]),
    .lane9_ctrl    (lane_ctrl[9]),
    .lane9_data    (lane_data[9]),
    .lane10_clk    (lane_clk[10]),
    .lane10_rst_n  (lane_rst_n[10]),
    .lane10_valid  (lane_valid[10]),
    .lane10_ctrl   (lane_ctrl[10]),
    .lane10_data   (lane_data[10]),
    .lane11_clk    (lane_clk[11]),
    .lane11_rst_n  (lane_rst_n[11]),
    .lane11_valid  (lane_valid[11]),
    .lane11_ctrl   (lane_ctrl[11]),
    .lane11_data   (lane_data[11]),
    .lane12_clk    (lane_clk[12]),
    .lane12_rst_n  (lane_rst_n[12]),
    .lane12_valid  (lane_valid[12]),
    .lane12_ctrl   (lane_ctrl[12]),
    .lane12_data   (lane_data[12]),
    .lane13_clk    (lane_clk[13]),
    .lane13_rst_n  (lane_rst_n[13]),
    .lane13_valid  (lane_valid[13]),
    .lane13_ctrl   (lane_ctrl[13]),
    .lane13_data   (lane_data[13]),
    .lane14_clk    (lane_clk[14]),
    .lane14_rst_n  (lane_rst_n[14]),
    .lane14_valid  (lane_valid[14]),
    .lane14_ctrl   (lane_ctrl[14]),
    .lane14_data   (lane_data[14]),
    .lane15_clk    (lane_clk[15]),
    .lane15_rst_n  (lane_rst_n[15]),
    .lane15_valid  (lane_valid[15]),
    .lane15_ctrl   (lane_ctrl[15]),
    .lane15_data   (lane_data[15]),
    .crd0_flit      (crd_flit[0]),
    .crd0_slot      (crd_slot[0]),
    .crd0_link_up   (crd_link_up[0]),
    .crd1_flit      (crd_flit[1]),
    .crd1_slot      (crd_slot[1]),
    .crd1_link_up   (crd_link_up[1]),
    .crd2_flit      (crd_flit[2]),
    .crd2_slot      (crd_slot[2]),
    .crd2_link_up   (crd_link_up[2]),
    .crd3_flit      (crd_flit[3]),
    .crd3_slot      (crd_slot[3]),
    .crd3_link_up   (crd_link_up[3]),
    .crd4_flit      (crd_flit[4]),
    .crd4_slot      (crd_slot[4]),
    .crd4_link_up   (crd_link_up[4]),
    .crd5_flit      (crd_flit[5]),
    .crd5_slot      (crd_slot[5]),
    .crd5_link_up   (crd_link_up[5]),
    .crd6_flit      (crd_flit[6]),
    .crd6_slot      (crd_slot[6]),
    .crd6_link_up   (crd_link_up[6]),
    .crd7_flit      (crd_flit[7]),
    .crd7_slot      (crd_slot[7]),
    .crd7_link_up   (crd_link_up[7]),
    .fab0_valid     (fab_valid[0]),
    .fab0_addr      (fab_addr[0]),
    .fab0_data      (fab_data[0]),
    .fab0_ready     (1'b1),
    .fab1_valid     (fab_valid[1]),
    .fab1_addr      (fab_addr[1]),
    .fab1_data      (fab_data[1]),
    .fab1_ready     (1'b1),
    .fab2_valid     (fab_valid[2]),
    .fab2_addr      (fab_addr[2]),
    .fab2_data      (fab_data[2]),
    .fab2_ready     (1'b1),
    .fab3_valid     (fab_valid[3]),
    .fab3_addr      (fab_addr[3]),
    .fab3_data      (fab_data[3]),
    .fab3_ready     (1'b1),
    .hclk           (hclk),
    .hresetn        (hresetn),
    .hsel           (1'b0),
    .haddr          (12'd0),
    .htrans         (2'd0),
    .hwrite         (1'b0),
    .hsize          (3'd2),
    .hwdata         (32'd0),
    .hready         (1'b1),
    .hrdata         (hrdata),
    .hreadyout      (hreadyout),
    .hresp          (hresp),
    .irq            (irq),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .scan_clk       (scan_clk),
    .scan_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (36'd0),
    .scan_out       (scan_out)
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
    wait (core_rst_n && hresetn && (&lane_rst_n));
    repeat (cycles) begin
      @(negedge core_clk);
      sample(0, "fab_valid",   fab_valid);
      sample(1, "crd_flit",    crd_flit);
      sample(2, "crd_slot",    crd_slot);
      sample(3, "crd_link_up", crd_link_up);
      sample(4, "hreadyout",   hreadyout);
      sample(5, "hresp",       hresp);
      sample(6, "irq",         irq);
      sample(7, "scan_out",    scan_out);
      samples++;
    end
    foreach (names[index]) begin
      $display("FOUR_STATE %s %0d %0d %0.0f", names[index], samples, unknown[index], first[index]);
    end
    $display("FOUR_STATE_DONE link_up %b", crd_link_up);
    $finish;
  end

endmodule
