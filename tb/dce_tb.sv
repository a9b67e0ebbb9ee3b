// -----------------------------------------------------------------------------
// dce_tb.sv
// Self-checking top-level testbench of dce_top
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module dce_tb;

  import dce_tb_pkg::*;
  import dce_tb_env_pkg::*;

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------

  localparam logic [11:0] IRQ_STATUS   = 12'h200;
  localparam logic [11:0] IRQ_ENABLE   = 12'h204;
  localparam logic [11:0] ABORT        = 12'h208;
  localparam logic [11:0] ABORT_STATUS = 12'h20C;
  localparam logic [11:0] SLOT_RELEASE = 12'h210;
  localparam logic [11:0] PORT_STATUS  = 12'h300;
  localparam logic [11:0] PORT_CONTROL = 12'h320;

  localparam int BASE_LO = 0;
  localparam int BASE_HI = 1;
  localparam int LENGTH  = 2;
  localparam int STATUS  = 3;

  function automatic logic [11:0] copy_register(int copy, int field);
    return 12'(16 * copy + 4 * field);
  endfunction

  // ---------------------------------------------------------------------------
  // Pins
  // ---------------------------------------------------------------------------

  logic         core_clk   = 1'b0;
  logic         hclk       = 1'b0;
  logic         scan_clk   = 1'b0;
  logic [15:0]  lane_clk   = '0;
  logic         core_rst_n = 1'b0;
  logic         hresetn    = 1'b0;
  logic [15:0]  lane_rst_n = '0;

  logic [15:0]  lane_valid;
  logic [15:0]  lane_ctrl;
  logic [63:0]  lane_data [16];

  logic [7:0]   crd_flit;
  logic [3:0]   crd_slot [8];
  logic [7:0]   crd_link_up;

  logic [3:0]   fab_valid;
  logic [42:0]  fab_addr [4];
  logic [255:0] fab_data [4];
  logic [3:0]   fab_ready;

  logic         hsel;
  logic [11:0]  haddr;
  logic [1:0]   htrans;
  logic         hwrite;
  logic [2:0]   hsize;
  logic [31:0]  hwdata;
  logic         hready;
  logic [31:0]  hrdata;
  logic         hreadyout;
  logic         hresp;
  logic         irq;

  logic         scan_mode = 1'b0;
  logic         scan_en   = 1'b0;
  logic [35:0]  scan_in   = '0;
  logic [35:0]  scan_out;

  // Single slave on the bus
  assign hready = hreadyout;

  // The scan clock run stops every functional clock at the pins and runs the
  // bench on copies of scan_clk
  bit           scan_run = 1'b0;
  wire          dut_core_clk = core_clk & ~scan_run;
  wire          dut_hclk     = hclk & ~scan_run;
  wire  [15:0]  dut_lane_clk = lane_clk & {16{~scan_run}};

  // ---------------------------------------------------------------------------
  // Design
  // ---------------------------------------------------------------------------

  dce_top dut (
    .lane0_clk    (dut_lane_clk[0]),
    .lane0_rst_n  (lane_rst_n[0]),
    .lane0_valid  (lane_valid[0]),
    .lane0_ctrl   (lane_ctrl[0]),
    .lane0_data   (lane_data[0]),
    .lane1_clk    (dut_lane_clk[1]),
    .lane1_rst_n  (lane_rst_n[1]),
    .lane1_valid  (lane_valid[1]),
    .lane1_ctrl   (lane_ctrl[1]),
    .lane1_data   (lane_data[1]),
    .lane2_clk    (dut_lane_clk[2]),
    .lane2_rst_n  (lane_rst_n[2]),
    .lane2_valid  (lane_valid[2]),
    .lane2_ctrl   (lane_ctrl[2]),
    .lane2_data   (lane_data[2]),
    .lane3_clk    (dut_lane_clk[3]),
    .lane3_rst_n  (lane_rst_n[3]),
    .lane3_valid  (lane_valid[3]),
    .lane3_ctrl   (lane_ctrl[3]),
    .lane3_data   (lane_data[3]),
    .lane4_clk    (dut_lane_clk[4]),
    .lane4_rst_n  (lane_rst_n[4]),
    .lane4_valid  (lane_valid[4]),
    .lane4_ctrl   (lane_ctrl[4]),
    .lane4_data   (lane_data[4]),
    .lane5_clk    (dut_lane_clk[5]),
    .lane5_rst_n  (lane_rst_n[5]),
    .lane5_valid  (lane_valid[5]),
    .lane5_ctrl   (lane_ctrl[5]),
    .lane5_data   (lane_data[5]),
    .lane6_clk    (dut_lane_clk[6]),
    .lane6_rst_n  (lane_rst_n[6]),
    .lane6_valid  (lane_valid[6]),
    .lane6_ctrl   (lane_ctrl[6]),
    .lane6_data   (lane_data[6]),
    .lane7_clk    (dut_lane_clk[7]),
    .lane7_rst_n  (lane_rst_n[7]),
    .lane7_valid  (lane_valid[7]),
    .lane7_ctrl   (lane_ctrl[7]),
    .lane7_data   (lane_data[7]),
    .lane8_clk    (dut_lane_clk[8]),
    .lane8_rst_n  (lane_rst_n[8]),
    .lane8_valid  (lane_valid[8]),
    .lane8_ctrl   (lane_ctrl[8]),
    .lane8_data   (lane_data[8]),
    .lane9_clk    (dut_lane_clk[9]),
    .lane9_rst_n  (lane_rst_n[9]),
    .lane9_valid  (lane_valid[9]),
    .lane9_ctrl   (lane_ctrl[9]),
    .lane9_data   (lane_data[9]),
    .lane10_clk   (dut_lane_clk[10]),
    .lane10_rst_n (lane_rst_n[10]),
    .lane10_valid (lane_valid[10]),
    .lane10_ctrl  (lane_ctrl[10]),
    .lane10_data  (lane_data[10]),
    .lane11_clk   (dut_lane_clk[11]),
    .lane11_rst_n (lane_rst_n[11]),
    .lane11_valid (lane_valid[11]),
    .lane11_ctrl  (lane_ctrl[11]),
    .lane11_data  (lane_data[11]),
    .lane12_clk   (dut_lane_clk[12]),
    .lane12_rst_n (lane_rst_n[12]),
    .lane12_valid (lane_valid[12]),
    .lane12_ctrl  (lane_ctrl[12]),
    .lane12_data  (lane_data[12]),
    .lane13_clk   (dut_lane_clk[13]),
    .lane13_rst_n (lane_rst_n[13]),
    .lane13_valid (lane_valid[13]),
    .lane13_ctrl  (lane_ctrl[13]),
    .lane13_data  (lane_data[13]),
    .lane14_clk   (dut_lane_clk[14]),
    .lane14_rst_n (lane_rst_n[14]),
    .lane14_valid (lane_valid[14]),
    .lane14_ctrl  (lane_ctrl[14]),
    .lane14_data  (lane_data[14]),
    .lane15_clk   (dut_lane_clk[15]),
    .lane15_rst_n (lane_rst_n[15]),
    .lane15_valid (lane_valid[15]),
    .lane15_ctrl  (lane_ctrl[15]),
    .lane15_data  (lane_data[15]),
    .crd0_flit    (crd_flit[0]),
    .crd0_slot    (crd_slot[0]),
    .crd0_link_up (crd_link_up[0]),
    .crd1_flit    (crd_flit[1]),
    .crd1_slot    (crd_slot[1]),
    .crd1_link_up (crd_link_up[1]),
    .crd2_flit    (crd_flit[2]),
    .crd2_slot    (crd_slot[2]),
    .crd2_link_up (crd_link_up[2]),
    .crd3_flit    (crd_flit[3]),
    .crd3_slot    (crd_slot[3]),
    .crd3_link_up (crd_link_up[3]),
    .crd4_flit    (crd_flit[4]),
    .crd4_slot    (crd_slot[4]),
    .crd4_link_up (crd_link_up[4]),
    .crd5_flit    (crd_flit[5]),
    .crd5_slot    (crd_slot[5]),
    .crd5_link_up (crd_link_up[5]),
    .crd6_flit    (crd_flit[6]),
    .crd6_slot    (crd_slot[6]),
    .crd6_link_up (crd_link_up[6]),
    .crd7_flit    (crd_flit[7]),
    .crd7_slot    (crd_slot[7]),
    .crd7_link_up (crd_link_up[7]),
    .fab0_valid   (fab_valid[0]),
    .fab0_addr    (fab_addr[0]),
    .fab0_data    (fab_data[0]),
    .fab0_ready   (fab_ready[0]),
    .fab1_valid   (fab_valid[1]),
    .fab1_addr    (fab_addr[1]),
    .fab1_data    (fab_data[1]),
    .fab1_ready   (fab_ready[1]),
    .fab2_valid   (fab_valid[2]),
    .fab2_addr    (fab_addr[2]),
    .fab2_data    (fab_data[2]),
    .fab2_ready   (fab_ready[2]),
    .fab3_valid   (fab_valid[3]),
    .fab3_addr    (fab_addr[3]),
    .fab3_data    (fab_data[3]),
    .fab3_ready   (fab_ready[3]),
    .hclk         (dut_hclk),
    .hresetn      (hresetn),
    .hsel         (hsel),
    .haddr        (haddr),
    .htrans       (htrans),
    .hwrite       (hwrite),
    .hsize        (hsize),
    .hwdata       (hwdata),
    .hready       (hready),
    .hrdata       (hrdata),
    .hreadyout    (hreadyout),
    .hresp        (hresp),
    .irq          (irq),
    .core_clk     (dut_core_clk),
    .core_rst_n   (core_rst_n),
    .scan_clk     (scan_clk),
    .scan_mode    (scan_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Senders, fabric and bus master
  // ---------------------------------------------------------------------------

  for (genvar p = 0; p < PORTS; p++) begin : gen_sender
    dce_tb_sender u_sender (
      .index        (p),
      .core_clk     (core_clk),
      .lane_a_clk   (lane_clk[2*p]),
      .lane_b_clk   (lane_clk[2*p+1]),
      .lane_a_valid (lane_valid[2*p]),
      .lane_a_ctrl  (lane_ctrl[2*p]),
      .lane_a_data  (lane_data[2*p]),
      .lane_b_valid (lane_valid[2*p+1]),
      .lane_b_ctrl  (lane_ctrl[2*p+1]),
      .lane_b_data  (lane_data[2*p+1]),
      .crd_flit     (crd_flit[p]),
      .crd_slot     (crd_slot[p]),
      .crd_link_up  (crd_link_up[p])
    );
  end

  for (genvar c = 0; c < CHANNELS; c++) begin : gen_fabric
    dce_tb_fabric u_fabric (
      .index      (c),
      .clk        (core_clk),
      .core_rst_n (core_rst_n),
      .valid      (fab_valid[c]),
      .addr       (fab_addr[c]),
      .data       (fab_data[c]),
      .ready      (fab_ready[c])
    );
  end

  dce_tb_ahb u_ahb (
    .hclk      (hclk),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hwdata    (hwdata),
    .hrdata    (hrdata),
    .hreadyout (hreadyout),
    .hresp     (hresp)
  );

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  localparam real LANE_NS = 1.0 / 0.83008;
  localparam real HCLK_NS = 1.6;

  // Edges are placed on absolute times, so that a ppm offset below the time
  // precision still holds on average.
  initial begin
    real    start;
    longint edge_count;
    wait (clocks_go);
    start      = $realtime;
    edge_count = 0;
    while (!scan_run) begin
      edge_count++;
      #(start + edge_count * core_period_ns / 2.0 - $realtime);
      core_clk = ~core_clk;
    end
  end

  initial begin
    real    start;
    longint edge_count;
    wait (clocks_go);
    start      = $realtime + 0.3;
    edge_count = 0;
    while (!scan_run) begin
      edge_count++;
      #(start + edge_count * HCLK_NS / 2.0 - $realtime);
      hclk = ~hclk;
    end
  end

  for (genvar n = 0; n < 16; n++) begin : gen_lane_clock
    initial begin
      real    start;
      longint edge_count;
      wait (clocks_go);
      start      = $realtime + lane_phase_ns[n];
      edge_count = 0;
      while (!scan_run) begin
        edge_count++;
        #(start + edge_count * lane_period_ns[n] / 2.0 - $realtime);
        lane_clk[n] = ~lane_clk[n];
      end
    end
  end

  // scan_clk runs in every run, and must not reach the functional clocks
  // while scan_mode is 0
  localparam real SCAN_NS = 10.0;

  initial begin
    wait (clocks_go);
    #(0.37);
    forever begin
      #(SCAN_NS / 2.0);
      scan_clk = ~scan_clk;
      if (scan_run) begin
        core_clk = scan_clk;
        hclk     = scan_clk;
        lane_clk = {16{scan_clk}};
      end
    end
  end

  task automatic lane_offsets(int ppm_limit);
    int ppm;
    for (int n = 0; n < 16; n++) begin
      ppm = $urandom_range(2 * ppm_limit) - ppm_limit;
      lane_period_ns[n] = LANE_NS / (1.0 + real'(ppm) * 1.0e-6);
      lane_phase_ns[n]  = real'($urandom_range(1000)) * LANE_NS / 1000.0;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Run control
  // ---------------------------------------------------------------------------

  string test;
  string runs [$];
  string names;
  int    seed;
  real   deadline_ns = 30000.0;

  initial begin
    wait (clocks_go);
    while ($realtime < deadline_ns) begin
      #(deadline_ns - $realtime);
    end
    fail($sformatf("watchdog: run %s still going at %0.0f ns", test, $realtime));
  end

  // A plusarg of several runs separated by commas (+test=workload,uneven_pairs)
  // runs them in turn, each from every reset together
  function automatic void split_runs(string list);
    int start;
    start = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list[i] == ",") begin
        runs.push_back(list.substr(start, i - 1));
        start = i + 1;
      end
    end
  endfunction

  // reset_min relinks after each of its steps, and each relink may wait a
  // whole marker interval for the 64 cycles in which a link stays down
  function automatic real run_limit_ns(string name);
    case (name)
      "scan_clock":   return 40000.0;
      "workload":     return 30000.0;
      "uneven_pairs": return 30000.0;
      "reset_min":    return 20000.0;
      default:        return 15000.0;
    endcase
  endfunction

  // Each run is a process of its own, started by the main one. Each initial
  // block is built as one C++ function, whose compile time grows steeply
  // with its size, and more so inside a loop. The run sits inside a
  // condition because a process that the build splits at its top level
  // loses the joins of its forks.
  localparam int RUNS = 16;

  string run_names [RUNS] = '{"workload", "latency", "deskew", "lane_reset", "core_reset", "hclk_reset",
                              "reset_min", "crc_abort", "ready_random", "incompressible", "registers",
                              "scan_clock", "marker_pairs", "crc_last_flit", "cut_flit", "uneven_pairs"};
  bit    run_go [RUNS] = '{default: 0};
  bit    run_done      = 0;

  task automatic run_in_process(string name);
    int index;
    index = -1;
    foreach (run_names[r]) begin
      if (run_names[r] == name) begin
        index = r;
      end
    end
    if (index < 0) begin
      fail($sformatf("unknown run %s", name));
    end
    run_done      = 0;
    run_go[index] = 1;
    wait (run_done);
  endtask

  initial begin
    wait (run_go[0]);
    if (run_go[0]) begin
      run_workload();
    end
    run_done = 1;
  end

  initial begin
    wait (run_go[1]);
    if (run_go[1]) begin
      run_latency();
    end
    run_done = 1;
  end

  initial begin
    wait (run_go[2]);
    if (run_go[2]) begin
      run_deskew();
    end
    run_done = 1;
  end

  initial begin
    wait (run_go[3]);
    if (run_go[3]) begin
      run_lane_reset();
    end
    run_done = 1;
  end

  initial begin
    wait (run_go[4]);
    if (run_go[4]) begin
      run_core_reset();
    end
    run_done = 1;
  end

  initial begin
    wait (run_go[5]);
    if (run_go[5]) begin
      run_hclk_reset();
    end
    run_done = 1;
  end

  initial begin
    wait (run_go[6]);
    if (run_go[6]) begin
      run_reset_min();
    end
    run_done = 1;
  end

  initial begin
    wait (run_go[7]);
    if (run_go[7]) begin
      run_crc_abort();
    end
    run_done = 1;
  end

  initial begin
    wait (run_go[8]);
    if (run_go[8]) begin
      run_ready_random();
    end
    run_done = 1;
  end

  initial begin
    wait (run_go[9]);
    if (run_go[9]) begin
      run_incompressible();
    end
    run_done = 1;
  end

  initial begin
    wait (run_go[10]);
    if (run_go[10]) begin
      run_registers();
    end
    run_done = 1;
  end

  initial begin
    wait (run_go[11]);
    if (run_go[11]) begin
      run_scan_clock();
    end
    run_done = 1;
  end

  initial begin
    wait (run_go[12]);
    if (run_go[12]) begin
      run_marker_pairs();
    end
    run_done = 1;
  end

  initial begin
    wait (run_go[13]);
    if (run_go[13]) begin
      run_crc_last_flit();
    end
    run_done = 1;
  end

  initial begin
    wait (run_go[14]);
    if (run_go[14]) begin
      run_cut_flit();
    end
    run_done = 1;
  end

  initial begin
    wait (run_go[15]);
    if (run_go[15]) begin
      run_uneven_pairs();
    end
    run_done = 1;
  end

  initial begin
    real period;
    environment_new();
    if (!$value$plusargs("test=%s", names)) begin
      names = "workload";
    end
    split_runs(names);
    test = runs[0];
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if ($value$plusargs("period_ns=%f", period)) begin
      core_period_ns = period;
    end
    void'($urandom(seed));
    lane_offsets(300);
    check_model_vectors();

    deadline_ns     = run_limit_ns(test);
    scan_run        = (test == "scan_clock");
    scan_mode       = scan_run;
    pair_rise_check = !scan_run;
    clocks_go       = 1;

    foreach (runs[k]) begin
      test = runs[k];
      if (k == 0) begin
        reset_all();
      end else begin
        step($sformatf("run %s", test));
        restart_environment();
        deadline_ns = $realtime + run_limit_ns(test);
      end

      // Runs that reset, retrain or break a link let it fall
      if (test inside {"deskew", "lane_reset", "core_reset", "reset_min", "registers", "marker_pairs", "cut_flit"}) begin
        for (int p = 0; p < PORTS; p++) begin
          senders[p].falls_allowed = 1;
        end
      end

      run_in_process(test);
    end

    print_port_gbps();
    if (failures == 0) begin
      $display("BENCH PASS");
    end
    $finish;
  end

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  localparam int RESET_CYCLES = 16;

  // A marker that reaches the pins this many word times after a reset ends
  // must be taken. A lane reset passes one synchronizer, and the core reset
  // passes the top's, its two pipeline stages and the lane's own.
  localparam int LANE_GUARD_WORDS = 6;
  localparam int CORE_GUARD_WORDS = 8;

  // Outside functional operation the scan clock run has no such bound
  task automatic arm_rises(logic [7:0] ports, int guard_words);
    if (scan_run) begin
      return;
    end
    for (int p = 0; p < PORTS; p++) begin
      if (ports[p]) begin
        senders[p].arm_rise($realtime + real'(guard_words) * LANE_NS);
      end
    end
  endtask

  // All resets together, each for its minimum length in its own clock
  task automatic reset_all();
    core_rst_n = 1'b0;
    hresetn    = 1'b0;
    lane_rst_n = '0;
    fork
      begin
        repeat (5) @(posedge core_clk);
        outputs_live = 1;
        repeat (RESET_CYCLES - 5) @(posedge core_clk);
        #(real'($urandom_range(900)) / 1000.0);
        core_rst_n = 1'b1;
      end
      begin
        repeat (RESET_CYCLES) @(posedge hclk);
        #(real'($urandom_range(1500)) / 1000.0);
        hresetn = 1'b1;
      end
      begin
        repeat (RESET_CYCLES + 1) @(posedge lane_clk[15]);
        #(real'($urandom_range(1100)) / 1000.0);
        lane_rst_n = '1;
      end
    join
    arm_rises('1, CORE_GUARD_WORDS);

    // Transmitters start once every synchronizer has released its domain,
    // so that their first marker pair also aligns the lanes
    repeat (40) @(posedge hclk);
  endtask

  // Between the runs of a sequence every reset is asserted, and once the
  // outputs are low the bench starts again as at power-up. The links fall
  // with the core reset, so the old transmitters allow it.
  task automatic restart_environment();
    for (int p = 0; p < PORTS; p++) begin
      senders[p].falls_allowed = 1;
    end
    core_rst_n = 1'b0;
    hresetn    = 1'b0;
    lane_rst_n = '0;
    core_resets++;
    repeat (RESET_CYCLES) @(posedge core_clk);
    environment_new();
    reset_all();
  endtask

  // Bench side of a core reset: transmitters restart with their credits, the
  // copy table is gone and no earlier block may reach the fabric. Credits and
  // beats may still come for 4 cycles after the fall, so slots and blocks are
  // written off after 5.
  task automatic model_core_reset();
    for (int p = 0; p < PORTS; p++) begin
      senders[p].reset_all();
    end
    for (int i = 0; i < COPIES; i++) begin
      score.length[i]   = 0;
      score.accepted[i] = 0;
    end
    fork
      begin
        repeat (5) @(posedge core_clk);
        score.all_forbidden();
        for (int p = 0; p < PORTS; p++) begin
          senders[p].reset_slots();
        end
      end
    join_none
  endtask

  task automatic pulse_core_reset(int cycles);
    #(real'($urandom_range(900)) / 1000.0);
    core_rst_n = 1'b0;
    core_resets++;
    model_core_reset();
    repeat (cycles) @(posedge core_clk);
    #(real'($urandom_range(900)) / 1000.0);
    core_rst_n = 1'b1;
    arm_rises('1, CORE_GUARD_WORDS);
  endtask

  task automatic pulse_lane_reset(int lane, int cycles);
    #(real'($urandom_range(1100)) / 1000.0);
    lane_rst_n[lane] = 1'b0;
    repeat (cycles) @(posedge lane_clk[lane]);
    #(real'($urandom_range(1100)) / 1000.0);
    lane_rst_n[lane] = 1'b1;
    arm_rises(8'(1 << (lane / 2)), LANE_GUARD_WORDS);
  endtask

  task automatic pulse_hclk_reset(int cycles);
    #(real'($urandom_range(1500)) / 1000.0);
    hresetn = 1'b0;
    repeat (cycles) @(posedge hclk);
    #(real'($urandom_range(1500)) / 1000.0);
    hresetn = 1'b1;
  endtask

  // ---------------------------------------------------------------------------
  // Bus access
  // ---------------------------------------------------------------------------

  // Runs with a second thread on the bus take turns here, in order of asking
  int bus_next    = 0;
  int bus_serving = 0;

  task automatic bus(input bit write, input logic [11:0] address, input logic [2:0] size,
                     input logic [31:0] wdata, output logic [31:0] rdata, output bit error);
    int ticket;
    ticket = bus_next;
    bus_next++;
    while (ticket != bus_serving) begin
      @(posedge hclk);
    end
    @(posedge hclk);
    u_ahb.transfer(write, address, size, wdata, rdata, error);
    bus_serving++;
  endtask

  task automatic reg_write(logic [11:0] address, logic [31:0] value);
    logic [31:0] unused;
    bit          error;
    bus(1, address, 3'd2, value, unused, error);
    if (error) begin
      fail($sformatf("AHB: write of %h to %h got ERROR", value, address));
    end
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] value);
    bit error;
    bus(0, address, 3'd2, '0, value, error);
    if (error) begin
      fail($sformatf("AHB: read of %h got ERROR", address));
    end
  endtask

  task automatic expect_error(bit write, logic [11:0] address, logic [2:0] size);
    logic [31:0] unused;
    bit          error;
    bus(write, address, size, $urandom(), unused, error);
    if (!error) begin
      fail($sformatf("AHB: %s at %h size %0d got OKAY, expected ERROR", write ? "write" : "read", address, size));
    end
  endtask

  task automatic expect_read(logic [11:0] address, logic [31:0] expected, logic [31:0] mask);
    logic [31:0] value;
    reg_read(address, value);
    if ((value & mask) !== (expected & mask)) begin
      fail($sformatf("register %h reads %h, expected %h (mask %h)", address, value, expected, mask));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Copies and traffic
  // ---------------------------------------------------------------------------

  function automatic addr_t random_base(int copy);
    return {6'($urandom()), 5'(copy), 22'($urandom()), 10'd0};
  endfunction

  bit readback = 0;

  task automatic program_copy(int copy, int chunks);
    addr_t base;
    base = random_base(copy);
    score.base[copy]     = base;
    score.length[copy]   = chunks;
    score.accepted[copy] = 0;
    reg_write(copy_register(copy, BASE_LO), {base[31:10], 10'd0});
    reg_write(copy_register(copy, BASE_HI), {21'd0, base[42:32]});
    reg_write(copy_register(copy, LENGTH), 32'(chunks));
    if (readback) begin
      expect_read(copy_register(copy, BASE_LO), {base[31:10], 10'd0}, '1);
      expect_read(copy_register(copy, BASE_HI), {21'd0, base[42:32]}, '1);
      expect_read(copy_register(copy, LENGTH), 32'(chunks), '1);
      expect_read(copy_register(copy, STATUS), '0, '1);
    end
  endtask

  task automatic queue_chunk(dce_tb_chunk chunk);
    score.expect_chunk(chunk);
    senders[chunk.port].jobs.push_back(chunk);
  endtask

  task automatic start_senders(logic [7:0] ports);
    for (int p = 0; p < PORTS; p++) begin
      if (ports[p]) begin
        senders[p].hold = 0;
      end
    end
  endtask

  // Links come up while the copies are programmed, flits held back
  task automatic bring_up(logic [7:0] ports);
    for (int p = 0; p < PORTS; p++) begin
      if (ports[p]) begin
        senders[p].enable = 0;
        senders[p].hold   = 0;
      end
    end
  endtask

  task automatic enable_senders(logic [7:0] ports);
    for (int p = 0; p < PORTS; p++) begin
      if (ports[p]) begin
        senders[p].enable = 1;
      end
    end
  endtask

  task automatic wait_links(logic [7:0] ports, real timeout_ns);
    real limit;
    bit  up;
    limit = $realtime + timeout_ns;
    do begin
      @(posedge core_clk);
      up = 1;
      for (int p = 0; p < PORTS; p++) begin
        if (ports[p] && !senders[p].link_up) begin
          up = 0;
        end
      end
      if ($realtime > limit) begin
        fail($sformatf("links %b not up after %0.0f ns", ports, timeout_ns));
      end
    end while (!up);
  endtask

  function automatic bit senders_idle();
    for (int p = 0; p < PORTS; p++) begin
      if (!senders[p].idle()) begin
        return 0;
      end
    end
    return 1;
  endfunction

  // All queued chunks sent and every expected block accepted
  task automatic wait_drained(real timeout_ns);
    real limit;
    limit = $realtime + timeout_ns;
    while (!senders_idle() || score.pending != 0) begin
      @(posedge core_clk);
      if ($realtime > limit) begin
        for (int p = 0; p < PORTS; p++) begin
          $display("port %0d: link %0d, %0d chunks queued, %0d flit credits, %0d free slots", p,
                   senders[p].link_up, senders[p].jobs.size() + (senders[p].current != null),
                   senders[p].credits, senders[p].free_slots());
        end
        fail($sformatf("%0d blocks not accepted after %0.0f ns", score.pending, timeout_ns));
      end
    end
    repeat (20) @(posedge core_clk);
  endtask

  task automatic wait_credits_home(int port, real timeout_ns);
    real limit;
    limit = $realtime + timeout_ns;
    while (senders[port].link_up && senders[port].outstanding != 0) begin
      @(posedge core_clk);
      if ($realtime > limit) begin
        fail($sformatf("port %0d: %0d flit credits not back", port, senders[port].outstanding));
      end
    end
  endtask

  task automatic wait_abort_done(real timeout_ns);
    logic [31:0] value;
    real         limit;
    limit = $realtime + timeout_ns;
    do begin
      reg_read(ABORT_STATUS, value);
      if ($realtime > limit) begin
        fail("ABORT_STATUS busy does not clear");
      end
    end while (value[0]);
  endtask

  // Recovery of a copy: stop its senders, wait for their credits, abort,
  // then free the slots that no staging write of the copy reached. The
  // ports are those that carried the copy.
  task automatic recover_copy(int copy, logic [7:0] ports = '1);
    logic [3:0] leftover;
    real        limit;
    for (int p = 0; p < PORTS; p++) begin
      for (int k = senders[p].jobs.size() - 1; k >= 0; k--) begin
        if (senders[p].jobs[k].copy == copy) begin
          senders[p].jobs.delete(k);
        end
      end
    end

    // A chunk of the copy in flight is sent to its end, because a code cut
    // off inside the chunk would keep its flit's credit
    limit = $realtime + 2000.0;
    for (int p = 0; p < PORTS; p++) begin
      while (senders[p].current != null && senders[p].current.copy == copy) begin
        @(posedge core_clk);
        if ($realtime > limit) begin
          fail($sformatf("port %0d: chunk %0d of copy %0d not sent to its end", p,
                         senders[p].current.index, copy));
        end
      end
    end

    for (int p = 0; p < PORTS; p++) begin
      if (ports[p]) begin
        wait_credits_home(p, 2000.0);
      end
    end
    score.copy_optional(copy);
    reg_write(ABORT, 32'(copy));
    wait_abort_done(2000.0);
    score.copy_forbidden(copy);
    repeat (8) @(posedge core_clk);
    for (int p = 0; p < PORTS; p++) begin
      leftover = '0;
      if (!ports[p]) begin
        continue;
      end
      for (int s = 0; s < SLOTS; s++) begin
        if (senders[p].slot_busy[s] && senders[p].slot_copy[s] == copy &&
            !(senders[p].current != null && senders[p].current_slot == s)) begin
          leftover[s] = 1'b1;
        end
      end
      if (leftover != '0) begin
        reg_write(SLOT_RELEASE + 12'(4 * p), {28'd0, leftover});
        repeat (8) @(posedge core_clk);
        for (int s = 0; s < SLOTS; s++) begin
          if (leftover[s] && senders[p].slot_busy[s]) begin
            fail($sformatf("port %0d: released slot %0d not returned", p, s));
          end
        end
      end
    end
  endtask

  function automatic int total_slot_credits(int port);
    return senders[port].slot_credits;
  endfunction

  // Copy status against the accepted beats
  task automatic check_copy(int copy);
    logic [31:0] value;
    bit          done;
    reg_read(copy_register(copy, STATUS), value);
    done = (score.accepted[copy] == 32 * score.length[copy]);
    if (value[21:0] != 22'(score.accepted[copy]) || value[31] != done) begin
      fail($sformatf("copy %0d status %h, expected %0d blocks, done %0d",
                     copy, value, score.accepted[copy], done));
    end
  endtask

  task automatic check_interrupts(logic [31:0] enabled);
    logic [31:0] expected;
    logic [31:0] value;
    expected = '0;
    for (int i = 0; i < COPIES; i++) begin
      if (score.length[i] != 0 && score.accepted[i] == 32 * score.length[i]) begin
        expected[i] = 1'b1;
      end
    end
    reg_read(IRQ_STATUS, value);
    if (value !== expected) begin
      fail($sformatf("IRQ_STATUS %h, expected %h", value, expected));
    end
    repeat (8) @(posedge hclk);
    if (irq !== ((expected & enabled) != 0)) begin
      fail($sformatf("irq is %b with status %h and enable %h", irq, expected, enabled));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Model vectors
  // ---------------------------------------------------------------------------

  localparam int BLOCK_VECTORS = 64;
  localparam int CRC_VECTORS   = 16;

  word_t block_vectors [BLOCK_VECTORS * 17];
  word_t crc_vectors [CRC_VECTORS * 16];

  // The encoder and CRC of the bench against the reference model
  task automatic check_model_vectors();
    row_t  block;
    word_t words [9];
    word_t flit [16];
    int    length;
    $readmemh("tests/cases/block_codes.hex", block_vectors);
    $readmemh("tests/cases/flit_crc.hex", crc_vectors);
    for (int v = 0; v < BLOCK_VECTORS; v++) begin
      for (int j = 0; j < 8; j++) begin
        block[32*j +: 32] = block_vectors[17 * v + j];
      end
      encode_block(block, words, length);
      for (int j = 0; j < 9; j++) begin
        if (words[j] !== block_vectors[17 * v + 8 + j]) begin
          fail($sformatf("bench: block vector %0d code word %0d is %h, model %h",
                         v, j, words[j], block_vectors[17 * v + 8 + j]));
        end
      end
      if (decode_code(words) !== block) begin
        fail($sformatf("bench: block vector %0d does not decode", v));
      end
    end
    for (int v = 0; v < CRC_VECTORS; v++) begin
      for (int i = 0; i < 16; i++) begin
        flit[i] = crc_vectors[16 * v + i];
      end
      if (flit_crc(flit) !== flit[15]) begin
        fail($sformatf("bench: CRC vector %0d gives %h, model %h", v, flit_crc(flit), flit[15]));
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Run: workload
  // ---------------------------------------------------------------------------

  localparam int  WORKLOAD_CHUNKS = 175;
  localparam real WINDOW_NS       = 10000.0;
  localparam real GOAL_GBPS       = 106.0;

  // Lowest port data rate over the sustained workloads of the run, printed
  // once as the figure
  real lowest_gbps  = -1.0;
  bit  gbps_printed = 0;

  function automatic void note_port_gbps(real rate);
    if (lowest_gbps < 0.0 || rate < lowest_gbps) begin
      lowest_gbps = rate;
    end
  endfunction

  function automatic void print_port_gbps();
    if (lowest_gbps >= 0.0 && !gbps_printed) begin
      $display("FIGURE port_gbps %0.3f", lowest_gbps);
      gbps_printed = 1;
    end
  endfunction

  task automatic run_workload();
    int          copy [PORTS];
    int          pattern [5] = '{13, 13, 13, 13, 12};
    int          phase;
    logic [31:0] enabled;
    dce_tb_chunk chunk;
    real         lowest;

    // Copies, one per port
    for (int p = 0; p < PORTS; p++) begin
      senders[p].skew = $urandom_range(6) - 3;
    end
    bring_up('1);
    enabled = '0;
    for (int p = 0; p < PORTS; p++) begin
      copy[p] = 3 * p + 1;
      program_copy(copy[p], WORKLOAD_CHUNKS);
      enabled[copy[p]] = 1'b1;
    end
    reg_write(IRQ_ENABLE, enabled);

    // Mean expansion 1024 / (12.8 * 64) = 1.25 on every port
    for (int p = 0; p < PORTS; p++) begin
      phase = $urandom_range(4);
      for (int k = 0; k < WORKLOAD_CHUNKS; k++) begin
        chunk = mixed_chunk(p, copy[p], k, pattern[(k + phase) % 5]);
        if (chunk.flits != pattern[(k + phase) % 5]) begin
          fail($sformatf("bench: chunk of %0d flits, wanted %0d", chunk.flits, pattern[(k + phase) % 5]));
        end
        queue_chunk(chunk);
      end
    end

    sustained_window(copy, enabled, lowest);
    note_port_gbps(lowest);
  endtask

  // Window of the sustained workload over the queued copies, one per port,
  // with the lowest port data rate
  task automatic sustained_window(int copy [PORTS], logic [31:0] enabled, output real lowest);
    real first_empty;
    real limit;

    score.window_length = WINDOW_NS;
    enable_senders('1);
    wait_links('1, 4000.0);

    // Senders must stay busy over the whole window
    first_empty = -1.0;
    limit       = $realtime + 25000.0;
    while (!senders_idle() || score.pending != 0) begin
      @(posedge core_clk);
      for (int p = 0; p < PORTS; p++) begin
        if (first_empty < 0.0 && senders[p].jobs.size() == 0) begin
          first_empty = $realtime;
        end
      end
      if ($realtime > limit) begin
        fail($sformatf("%s: %0d blocks not accepted", test, score.pending));
      end
    end
    if (score.window_start < 0.0 || first_empty < score.window_end) begin
      fail($sformatf("bench: a sender ran dry at %0.0f ns, inside the window", first_empty));
    end

    lowest = 1.0e9;
    for (int p = 0; p < PORTS; p++) begin
      $display("port %0d: %0d flits in the window, %0.3f Gb/s (fit %0.3f), lanes %0.1f and %0.1f ppm, idles for credit %0d, slot %0d",
               p, score.window_flits[p], score.port_gbps_count(p), score.port_gbps(p),
               (LANE_NS / lane_period_ns[2 * p] - 1.0) * 1.0e6, (LANE_NS / lane_period_ns[2 * p + 1] - 1.0) * 1.0e6,
               senders[p].idle_credit, senders[p].idle_slot);
      if (score.port_gbps_count(p) < lowest) begin
        lowest = score.port_gbps_count(p);
      end
    end
    $display("window %0.1f to %0.1f ns", score.window_start, score.window_end);

    repeat (20) @(posedge core_clk);
    for (int p = 0; p < PORTS; p++) begin
      check_copy(copy[p]);
    end
    check_interrupts(enabled);
  endtask

  // ---------------------------------------------------------------------------
  // Run: latency
  // ---------------------------------------------------------------------------

  localparam int LATENCY_ROUNDS = 12;

  task automatic run_latency();
    logic [2:0]  kinds [6] = '{ZERO, ZRUN, B8D1, B8D2, B8D4, RAW};
    dce_tb_chunk chunk;
    int          port;

    for (int p = 0; p < PORTS; p++) begin
      senders[p].skew          = $urandom_range(6) - 3;
      senders[p].track_latency = 1;
    end
    bring_up('1);
    for (int p = 0; p < PORTS; p++) begin
      program_copy(p, LATENCY_ROUNDS / 2);
    end
    enable_senders('1);
    wait_links('1, 4000.0);

    // One port of each channel at a time, each flit after the last has drained
    for (int round = 0; round < LATENCY_ROUNDS; round++) begin
      for (int c = 0; c < CHANNELS; c++) begin
        port  = 2 * c + round % 2;
        chunk = single_flit_chunk(port, port, round / 2, kinds[(round + c) % 6]);
        queue_chunk(chunk);
      end
      wait_drained(2000.0);
      repeat ($urandom_range(20)) @(posedge core_clk);
    end

    if (score.latency_samples != LATENCY_ROUNDS * CHANNELS) begin
      fail($sformatf("latency: %0d samples, expected %0d", score.latency_samples, LATENCY_ROUNDS * CHANNELS));
    end
    $display("FIGURE latency_cycles %0.2f", score.latency_worst);
    for (int p = 0; p < PORTS; p++) begin
      check_copy(p);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Directed streams from the model
  // ---------------------------------------------------------------------------

  localparam int STREAM_WORDS = 4096;

  word_t stream_words [STREAM_WORDS];
  int    stream_crc_errors;
  int    stream_code_errors;

  // Flits go to the port as directed chunks, grouped by copy and chunk
  task automatic load_stream(string file, int port);
    int          flits;
    int          records;
    int          base;
    word_t       key;
    row_t        value;
    dce_tb_chunk chunk;
    logic [20:0] tag;
    for (int i = 0; i < STREAM_WORDS; i++) begin
      stream_words[i] = 'x;
    end
    $readmemh(file, stream_words);
    flits              = int'(stream_words[0]);
    records            = int'(stream_words[1]);
    stream_crc_errors  = int'(stream_words[2]);
    stream_code_errors = int'(stream_words[3]);
    if ($isunknown(stream_words[3]) || 4 + 16 * flits + 9 * records > STREAM_WORDS) begin
      fail($sformatf("bench: %s is not a stream file", file));
    end
    chunk = null;
    for (int f = 0; f < flits; f++) begin
      base = 4 + 16 * f;
      if (chunk == null || tag != stream_words[base][20:0]) begin
        tag   = stream_words[base][20:0];
        chunk = new(port, int'(tag[4:0]), int'(tag[20:5]));
        chunk.directed = 1;
        chunk.flits    = 0;
        senders[port].jobs.push_back(chunk);
      end
      for (int i = 0; i < 16; i++) begin
        chunk.flit_words.push_back(stream_words[base + i]);
      end
      chunk.flits++;
    end
    for (int r = 0; r < records; r++) begin
      base = 4 + 16 * flits + 9 * r;
      key  = stream_words[base];
      for (int j = 0; j < 8; j++) begin
        value[32*j +: 32] = stream_words[base + 1 + j];
      end
      score.expect_block(port, int'(key[25:21]), int'(key[20:5]), int'(key[4:0]), value,
                         (key[31:28] == 4'd1) ? PENDING : (key[31:28] == 4'd2) ? OPTIONAL : FORBIDDEN);
    end
  endtask

  // Random chunks of a copy on a port
  task automatic queue_copy(int port, int copy, int chunks, int zero, int d1, int d2, int d4, int raw);
    for (int k = 0; k < chunks; k++) begin
      queue_chunk(weighted_chunk(port, copy, k, zero, d1, d2, d4, raw));
    end
  endtask

  task automatic check_port_status(int port, logic [31:0] expected, logic [31:0] mask);
    expect_read(PORT_STATUS + 12'(4 * port), expected, mask);
  endtask

  // ---------------------------------------------------------------------------
  // Run: deskew
  // ---------------------------------------------------------------------------

  task automatic run_deskew();
    localparam int SKEW = EB_DEPTH - 4;

    // Lane a leads every port by the largest skew, then lane b
    for (int side = 0; side < 2; side++) begin
      if (side == 0) begin
        for (int p = 0; p < PORTS; p++) begin
          senders[p].skew = SKEW;
        end
        bring_up('1);
      end else begin
        wait_regular_markers(2000.0);
        toggle_enables(-SKEW);
      end
      for (int p = 0; p < PORTS; p++) begin
        program_copy(p + 8 * side + 8, 8);
        queue_copy(p, p + 8 * side + 8, 8, 2, 3, 3, 2, 3);
      end
      enable_senders('1);
      wait_links('1, 4000.0);
      wait_drained(4000.0);
      for (int p = 0; p < PORTS; p++) begin
        check_copy(p + 8 * side + 8);
        check_port_status(p, 32'h0000000F, 32'hFFFFFF0F);
      end
    end

    wait_regular_markers(2000.0);
    lane_overflow(0, 24);
  endtask

  // Every port passes a marker at its regular spacing, which clears the
  // misses of the early pairs after restarts and rises
  task automatic wait_regular_markers(real timeout_ns);
    int  seen [PORTS];
    bit  all;
    real limit;
    limit = $realtime + timeout_ns;
    for (int p = 0; p < PORTS; p++) begin
      seen[p] = senders[p].regular_markers;
    end
    do begin
      @(posedge core_clk);
      all = 1;
      for (int p = 0; p < PORTS; p++) begin
        if (senders[p].regular_markers == seen[p]) begin
          all = 0;
        end
      end
      if ($realtime > limit) begin
        fail("bench: no regular marker on every port");
      end
    end while (!all);
  endtask

  // Enable of each port written to 0 and back to 1. The transmitters restart
  // with the given skew once the 64 cycles in which the links must stay down
  // have passed, so that their marker pairs bring the links up at once.
  task automatic toggle_enables(int skew);
    for (int p = 0; p < PORTS; p++) begin
      reg_write(PORT_CONTROL + 12'(4 * p), 32'h0);
      repeat (9) @(posedge core_clk);
      if (crd_link_up[p]) begin
        fail($sformatf("enable: link of port %0d still up with enable 0", p));
      end
      senders[p].hold = 1;
      senders[p].skew = skew;
      reg_write(PORT_CONTROL + 12'(4 * p), 32'h1);
    end
    repeat (70) @(posedge core_clk);
    for (int p = 0; p < PORTS; p++) begin
      senders[p].hold = 0;
    end
    wait_links('1, 2100.0 * LANE_NS * 1.001);
  endtask

  // One lane of every port falls silent after alignment while the other keeps
  // sending flits, so the buffer of the sending lane overflows. A marker due
  // in the meantime is left out, because it would lock the lane again.
  task automatic lane_overflow(bit silent_lane_a, int first_copy);
    logic [31:0] value;
    int          falls [PORTS];
    bit          down [PORTS];
    bit          all_down;
    real         limit;

    // Counts cleared once the links are up, since the relink may count errors
    for (int p = 0; p < PORTS; p++) begin
      reg_write(PORT_STATUS + 12'(4 * p), '1);
      program_copy(first_copy + p, 1);
    end
    for (int p = 0; p < PORTS; p++) begin
      senders[p].skew = silent_lane_a ? -(EB_DEPTH - 4) : EB_DEPTH - 4;
      queue_copy(p, first_copy + p, 1, 0, 0, 0, 0, 1);
      falls[p] = senders[p].link_falls;
      down[p]  = 0;
    end

    // The sending lane leads by the largest skew before the other stops, so
    // that its buffer passes the overflow level before the link falls
    repeat (60) @(posedge core_clk);
    for (int p = 0; p < PORTS; p++) begin
      senders[p].skip_markers = 1;
      senders[p].silent_a     = silent_lane_a;
      senders[p].silent_b     = !silent_lane_a;
    end

    // Transmitter silent too once its link is down
    limit = $realtime + 1000.0;
    do begin
      @(posedge core_clk);
      all_down = 1;
      for (int p = 0; p < PORTS; p++) begin
        if (!down[p] && senders[p].link_falls != falls[p]) begin
          down[p]         = 1;
          senders[p].hold = 1;
        end
        all_down &= down[p];
      end
      if ($realtime > limit) begin
        fail($sformatf("overflow: a link is still up with lane %s silent", silent_lane_a ? "a" : "b"));
      end
    end while (!all_down);

    for (int p = 0; p < PORTS; p++) begin
      reg_read(PORT_STATUS + 12'(4 * p), value);
      if (value[silent_lane_a ? 1 : 0] || !value[silent_lane_a ? 0 : 1] || value[3] || value[31:24] == 8'd0) begin
        fail($sformatf("overflow: PORT_STATUS of port %0d reads %h, expected lane %s unlocked, the other locked, link down and a deskew error",
                       p, value, silent_lane_a ? "b" : "a"));
      end
    end

    // Both lanes back, then the links
    for (int p = 0; p < PORTS; p++) begin
      senders[p].skip_markers = 0;
      senders[p].silent_a     = 0;
      senders[p].silent_b     = 0;
      senders[p].hold         = 0;
    end
    wait_links('1, 2100.0 * LANE_NS * 1.001);
  endtask

  // ---------------------------------------------------------------------------
  // Run: lane_reset
  // ---------------------------------------------------------------------------

  // Lane 6 (port 3, lane a) is reset alone while port 3 holds flits
  task automatic run_lane_reset();
    localparam int PORT = 3;
    localparam int LANE = 6;
    logic [31:0] value;
    bit          error;
    real         rise;
    int          rises;

    bring_up('1);
    for (int p = 0; p < PORTS; p++) begin
      program_copy(p, 24);
      queue_copy(p, p, 24, 2, 3, 3, 2, 3);
    end
    enable_senders('1);
    wait_links('1, 4000.0);
    repeat (400 + $urandom_range(100)) @(posedge core_clk);
    if (senders[PORT].outstanding == 0) begin
      fail("lane_reset: port 3 holds no flit at the reset");
    end

    // Reset at its minimum length, the transmitter sending until it sees the fall
    rises = senders[PORT].link_rises;
    fork
      pulse_lane_reset(LANE, RESET_CYCLES);
      begin
        repeat (9) @(posedge core_clk);
        if (crd_link_up[PORT]) begin
          fail("lane_reset: crd3_link_up still high 8 cycles into the lane reset");
        end
      end
    join
    rise = $realtime;

    // Register access at the first hclk edge after the release
    @(posedge hclk);
    u_ahb.transfer(0, PORT_STATUS + 12'(4 * PORT), 3'd2, '0, value, error);
    if (error || value[3]) begin
      fail($sformatf("lane_reset: PORT_STATUS reads %h (error %0d) right after the lane reset", value, error));
    end
    if (senders[PORT].link_rises != rises) begin
      fail("lane_reset: link rose during the lane reset");
    end

    // Relock within 2,100 word times, then recover and resend copy 3
    while (!senders[PORT].link_up) begin
      @(posedge core_clk);
      if ($realtime > rise + 2100.0 * LANE_NS * 1.001) begin
        fail("lane_reset: port 3 did not relock");
      end
    end
    recover_copy(PORT);
    program_copy(PORT, 2);
    queue_copy(PORT, PORT, 2, 2, 3, 3, 2, 3);
    enable_senders(8'(1 << PORT));
    wait_drained(6000.0);

    for (int p = 0; p < PORTS; p++) begin
      check_copy(p);
    end
    check_port_status(PORT, 32'h0000000F, 32'h0000000F);
  endtask

  // Slots held by chunks whose flits a link loss discarded never complete.
  // Once the drain has taken every staged row, each port releases them.
  task automatic release_lost_slots();
    logic [3:0] held;
    repeat (60) @(posedge core_clk);
    for (int p = 0; p < PORTS; p++) begin
      held = '0;
      for (int s = 0; s < SLOTS; s++) begin
        held[s] = senders[p].slot_busy[s];
      end
      if (held != '0) begin
        reg_write(SLOT_RELEASE + 12'(4 * p), {28'd0, held});
      end
    end
    repeat (8) @(posedge core_clk);
    for (int p = 0; p < PORTS; p++) begin
      if (senders[p].free_slots() != SLOTS) begin
        fail($sformatf("port %0d: released slots not returned", p));
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Run: core_reset
  // ---------------------------------------------------------------------------

  task automatic run_core_reset();
    logic [31:0] value;
    bit          error;
    int          falls [PORTS];

    bring_up('1);
    for (int p = 0; p < PORTS; p++) begin
      program_copy(p, 30);
      queue_copy(p, p, 30, 2, 3, 3, 2, 3);
    end
    enable_senders('1);
    wait_links('1, 4000.0);

    // Every port parks with both write pointers just past their wrap and a
    // few positions short of a marker written before it. A read pointer that
    // the reset misses reads that stale marker again on its way to the reset
    // write pointer. The fabric stops at the first parking marker, so that
    // beats are presented at the reset.
    park_senders(2000.0, 1);

    // Enable of port 7 written to 0, to be restored by the reset
    reg_write(PORT_CONTROL + 12'(4 * 7), 32'h0);
    repeat (60) @(posedge core_clk);
    if (fab_valid != '1) begin
      fail($sformatf("core_reset: channels %b hold no beat before the reset", ~fab_valid));
    end
    fork
      pulse_core_reset(4 * RESET_CYCLES);
      begin
        repeat (8) @(posedge hclk);
        expect_error(0, copy_register(0, BASE_LO), 3'd2);
        expect_error(1, copy_register(0, BASE_LO), 3'd2);
        if (u_ahb.last_cycles != 2) begin
          fail($sformatf("core_reset: ERROR took %0d cycles", u_ahb.last_cycles));
        end
      end
    join
    if (crd_link_up != '0) begin
      fail("core_reset: a link is up during the core reset");
    end

    // Access at the first hclk edge after the release: ERROR and no effect
    @(posedge hclk);
    u_ahb.transfer(1, copy_register(1, BASE_LO), 3'd2, 32'hFFFFFC00, value, error);
    if (!error) begin
      fail("core_reset: write at the first edge after the release got OKAY");
    end
    repeat (8) @(posedge hclk);
    expect_read(copy_register(1, BASE_LO), '0, '1);
    for (int p = 0; p < PORTS; p++) begin
      expect_read(copy_register(p, STATUS), '0, '1);
    end

    // Locks and counts cleared, enable back at 1, transmitters still silent
    for (int p = 0; p < PORTS; p++) begin
      check_port_status(p, '0, '1);
    end
    expect_read(PORT_CONTROL + 12'(4 * 7), 32'h1, '1);

    // No old beat with ready still low, nor after it rises
    repeat (40) @(posedge core_clk);
    if (fab_valid != '0) begin
      fail("core_reset: a beat is presented after the release");
    end
    for (int c = 0; c < CHANNELS; c++) begin
      ready_policy[c] = READY_HIGH;
    end
    repeat (40) @(posedge core_clk);
    if (score.beats_channel[0] + score.beats_channel[1] + score.beats_channel[2] + score.beats_channel[3] != score.beats) begin
      fail("bench: beat counts differ");
    end

    // Register write caught by a core reset, with the transmitters still held
    write_reset_sweep();

    // Transmitters restart, copies again, with no error and no link loss
    bring_up('1);
    for (int p = 0; p < PORTS; p++) begin
      falls[p] = senders[p].link_falls;
      program_copy(p, 2);
      queue_copy(p, p, 2, 2, 3, 3, 2, 3);
    end
    enable_senders('1);
    wait_links('1, 4000.0);
    wait_drained(4000.0);
    for (int p = 0; p < PORTS; p++) begin
      check_copy(p);
      check_port_status(p, 32'h0000000F, 32'hFFFFFF0F);
      if (senders[p].link_falls != falls[p]) begin
        fail($sformatf("core_reset: link of port %0d fell %0d times after the reset",
                       p, senders[p].link_falls - falls[p]));
      end
    end
  endtask

  // Rising edges of hclk strictly after a given time
  task automatic hclk_edges_after(real since, int count);
    int seen;
    seen = 0;
    while (seen < count) begin
      @(posedge hclk);
      if ($realtime > since) begin
        seen++;
      end
    end
  endtask

  // Write sweep settings
  localparam logic [11:0] SWEEP_REGISTER  = 12'h1F0;
  localparam logic [31:0] SWEEP_MASK      = 32'hFFFFFC00;
  localparam logic [31:0] SWEEP_WRITTEN   = 32'hFFFFFC00;
  localparam logic [31:0] SWEEP_LATER     = 32'hA5A5A400;
  localparam int          SWEEP_LEAD      = 4;
  localparam int          SWEEP_TAIL      = 4;
  localparam real         SWEEP_DRIVE_NS  = 0.2;

  // The slave acts on its hclk view of the core reset by the sixth hclk edge
  // after the fall, because an address phase at the fifth may still raise its
  // request. The view takes 2 core edges through the root and leaf stages,
  // 941 ps of crossing and the 2 edges of the hclk synchronizer, 6.0 ns in
  // all. A waiting write then drops its request and takes the two-cycle
  // ERROR, so its data phase ends by the eighth edge.
  localparam int VIEW_EDGES = 5;
  localparam int END_EDGES  = VIEW_EDGES + 3;

  // Transfers from the eighth edge after the rise get OKAY
  localparam int READY_EDGES = 8;

  // One write to COPY_BASE_LO of copy 31 with core_rst_n falling the given
  // number of core cycles after the sweep's start edge. The address phase is
  // at the fifth hclk edge after that start, so the lowest offsets put the
  // fall ahead of the whole access. The reset is held four times its minimum,
  // far beyond the 16 cycles that a transfer may wait.
  task automatic write_at_reset(int offset, output bit error, output int cycles);
    logic [31:0] value;
    bit          response;
    bit          ended;
    real         fall;
    real         rise;
    string       label;

    label = $sformatf("core_reset: write at reset offset %0d", offset);
    ended = 0;
    @(posedge hclk);
    u_ahb.monitor_label = label;
    fork
      begin
        repeat (SWEEP_LEAD) @(posedge hclk);
        u_ahb.transfer(1, SWEEP_REGISTER, 3'd2, SWEEP_WRITTEN, value, error);
        cycles = u_ahb.last_cycles;
        ended  = 1;
      end
      begin
        repeat (offset + 1) @(posedge core_clk);
        #(SWEEP_DRIVE_NS);
        core_rst_n = 1'b0;
        fall = $realtime;
        core_resets++;
        model_core_reset();
        fork
          begin
            hclk_edges_after(fall, END_EDGES);
            #(SWEEP_DRIVE_NS);
            if (!ended) begin
              fail($sformatf("%s: data phase still open %0d hclk edges after the fall", label, END_EDGES));
            end
          end
          repeat (4 * RESET_CYCLES) @(posedge core_clk);
        join
        #(SWEEP_DRIVE_NS);
        core_rst_n = 1'b1;
        rise = $realtime;
        arm_rises('1, CORE_GUARD_WORDS);
      end
    join

    // First access with OKAY assured reads the reset value
    hclk_edges_after(rise, READY_EDGES - 1);
    u_ahb.transfer(0, SWEEP_REGISTER, 3'd2, '0, value, response);
    if (response) begin
      fail($sformatf("%s: read at hclk edge %0d after the release got ERROR", label, READY_EDGES));
    end
    if ((value & SWEEP_MASK) !== '0) begin
      fail($sformatf("%s: register reads %h after the release, expected its reset value 0", label, value));
    end

    // Normal write and read back
    u_ahb.transfer(1, SWEEP_REGISTER, 3'd2, SWEEP_LATER, value, response);
    if (response) begin
      fail($sformatf("%s: write after the release got ERROR", label));
    end
    u_ahb.transfer(0, SWEEP_REGISTER, 3'd2, '0, value, response);
    if (response || (value & SWEEP_MASK) !== (SWEEP_LATER & SWEEP_MASK)) begin
      fail($sformatf("%s: read back %h (ERROR %b) after the release, expected %h",
                     label, value, response, SWEEP_LATER & SWEEP_MASK));
    end
    u_ahb.monitor_label = "";
  endtask

  // Offsets run from ahead of the address phase to SWEEP_TAIL core cycles
  // past the end of an undisturbed write, one core cycle apart, so that the
  // hclk view of the reset lands in every cycle of the access
  task automatic write_reset_sweep();
    logic [31:0] value;
    bit          error;
    int          cycles;
    int          offsets;
    int          errors;
    int          longest;

    @(posedge hclk);
    u_ahb.transfer(1, SWEEP_REGISTER, 3'd2, SWEEP_WRITTEN, value, error);
    if (error) begin
      fail("core_reset: undisturbed write before the sweep got ERROR");
    end
    offsets = int'($ceil(real'(SWEEP_LEAD + 1 + u_ahb.last_cycles) * HCLK_NS / core_period_ns)) + SWEEP_TAIL;
    step($sformatf("core reset over a register write, %0d offsets, data phase of %0d cycles",
                   offsets, u_ahb.last_cycles));

    errors  = 0;
    longest = 0;
    for (int offset = 0; offset < offsets; offset++) begin
      write_at_reset(offset, error, cycles);
      errors += error;
      longest = (cycles > longest) ? cycles : longest;
    end
    step($sformatf("core reset over a register write: %0d ERROR, %0d OKAY, longest data phase %0d cycles",
                   errors, offsets - errors, longest));
  endtask

  // Each sender sends its flits up to its next marker, and after it only as
  // many as take both write pointers past the wrap of their 2 * EB_DEPTH
  // positions without reaching that marker again. Then it sends idles.
  task automatic park_senders(real timeout_ns, bit stop_fabric);
    real limit;
    bit  all;
    bit  stopped;
    limit   = $realtime + timeout_ns;
    stopped = 0;
    for (int p = 0; p < PORTS; p++) begin
      senders[p].park          = 1;
      senders[p].park_position = -1;
    end
    do begin
      @(posedge core_clk);
      all = 1;
      for (int p = 0; p < PORTS; p++) begin
        if (senders[p].park_position >= 0 && stop_fabric && !stopped) begin
          stopped = 1;
          for (int c = 0; c < CHANNELS; c++) begin
            ready_policy[c] = READY_LOW;
          end
        end
        all &= senders[p].parked;
      end
      if ($realtime > limit) begin
        fail("bench: a sender did not park");
      end
    end while (!all);
  endtask

  // ---------------------------------------------------------------------------
  // Run: hclk_reset
  // ---------------------------------------------------------------------------

  task automatic run_hclk_reset();
    logic [31:0] value;
    logic [31:0] enabled;
    bit          error;
    int          offset;

    bring_up('1);
    enabled = '0;
    for (int p = 0; p < PORTS; p++) begin
      program_copy(2 * p, 10);
      queue_copy(p, 2 * p, 10, 2, 3, 3, 2, 3);
      enabled[2 * p] = 1'b1;
    end
    reg_write(IRQ_ENABLE, enabled);
    enable_senders('1);
    wait_links('1, 4000.0);
    repeat (200) @(posedge core_clk);

    // Reset during a write of IRQ_ENABLE, which may or may not take effect
    offset = $urandom_range(5);
    fork
      bus(1, IRQ_ENABLE, 3'd2, enabled, value, error);
      begin
        repeat (offset + 1) @(posedge hclk);
        pulse_hclk_reset(RESET_CYCLES);
      end
    join

    // Transfers at the first two edges after the release are ignored
    @(posedge hclk);
    u_ahb.transfer(1, copy_register(1, BASE_LO), 3'd2, 32'hFFFFFC00, value, error);
    if (error) begin
      fail("hclk_reset: transfer at the first edge after the release got ERROR");
    end
    repeat (4) @(posedge hclk);
    expect_read(copy_register(1, BASE_LO), '0, '1);

    // Registers of the core domain kept their values
    for (int p = 0; p < PORTS; p++) begin
      expect_read(copy_register(2 * p, BASE_HI), {21'd0, score.base[2 * p][42:32]}, '1);
    end
    reg_write(IRQ_ENABLE, enabled);
    wait_drained(6000.0);
    for (int p = 0; p < PORTS; p++) begin
      check_copy(2 * p);
    end
    check_interrupts(enabled);
  endtask

  // ---------------------------------------------------------------------------
  // Run: reset_min
  // ---------------------------------------------------------------------------

  task automatic step(string what);
    $display("%0.1f ns: %s", $realtime, what);
  endtask

  int swept [PORTS] = '{0, 1, 2, 3, 4, 5, 6, 7};

  // A lane of the port is reset the given number of lane cycles after the
  // port holds three flits
  task automatic sweep_lane_reset(int port, int offset);
    int  lane;
    int  falls;
    real limit;
    lane  = 2 * port + $urandom_range(1);
    falls = senders[port].link_falls;
    while (senders[port].outstanding <= 2) begin
      @(posedge core_clk);
    end
    repeat (offset) @(posedge lane_clk[lane]);
    pulse_lane_reset(lane, RESET_CYCLES);
    limit = $realtime + 2100.0 * LANE_NS * 1.001;
    while (senders[port].link_falls == falls || !senders[port].link_up) begin
      @(posedge core_clk);
      if ($realtime > limit) begin
        fail($sformatf("reset_min: port %0d not up again after the reset of lane %0d", port, lane));
      end
    end
  endtask

  // Each transmitter leaves its hold after its own number of lane a cycles,
  // so that its restart marker pair reaches the pins right then
  task automatic release_holds(int offset [PORTS]);
    bit held;
    for (int p = 0; p < PORTS; p++) begin
      senders[p].release_after = offset[p];
    end
    do begin
      @(posedge core_clk);
      held = 0;
      for (int p = 0; p < PORTS; p++) begin
        held |= senders[p].hold;
      end
    end while (held);
  endtask

  // Credits of every flit sent are back within 300 cycles of the last word
  // of the last flit once the transmitters stop at the end of a chunk
  localparam int CREDIT_RETURN_CYCLES = 300;

  task automatic wait_credits_prompt(logic [7:0] ports);
    real limit;
    limit = $realtime + 3000.0;
    while (!senders_idle()) begin
      @(posedge core_clk);
      if ($realtime > limit) begin
        fail("bench: senders still busy");
      end
    end

    // The last flit leaves lane b up to its skew and four words after it starts
    limit = $realtime + CREDIT_RETURN_CYCLES * core_period_ns + real'(EB_DEPTH) * LANE_NS;
    for (int p = 0; p < PORTS; p++) begin
      while (ports[p] && senders[p].link_up && senders[p].outstanding != 0) begin
        @(posedge core_clk);
        if ($realtime > limit) begin
          fail($sformatf("port %0d: %0d flit credits not back %0d cycles after the last flit",
                         p, senders[p].outstanding, CREDIT_RETURN_CYCLES));
        end
      end
    end
  endtask

  // First cycles after a reset. Each link comes up at its first marker pair,
  // which the senders check, and counts only the errors that the mask
  // leaves out. A chunk per port then arrives whole with its credits back in
  // time, and no link falls.
  task automatic check_after_reset(logic [7:0] ports, logic [31:0] mask, int first_copy);
    logic [31:0] value;
    int          falls [PORTS];
    wait_links(ports, 2100.0 * LANE_NS * 1.001);
    for (int p = 0; p < PORTS; p++) begin
      if (ports[p]) begin
        falls[p] = senders[p].link_falls;
        check_port_status(p, 32'h0000000F, mask);
        program_copy(first_copy + p, 1);
        queue_copy(p, first_copy + p, 1, 2, 3, 3, 2, 3);
      end
    end
    enable_senders(ports);
    wait_credits_prompt(ports);
    wait_drained(3000.0);
    for (int p = 0; p < PORTS; p++) begin
      if (ports[p]) begin
        check_copy(first_copy + p);
        if (senders[p].link_falls != falls[p]) begin
          reg_read(PORT_STATUS + 12'(4 * p), value);
          fail($sformatf("reset_min: link of port %0d fell after it came up (PORT_STATUS %h)", p, value));
        end
      end
    end
  endtask

  localparam int LONG_RESET_WORDS = 120;
  localparam int FLIT_LEAD_WORDS  = 24;

  // One lane of a port reset for LONG_RESET_WORDS and released the given
  // number of word times before the port's next regular marker. The chunk
  // of the copy starts shortly before, so that the reset meets its flits.
  task automatic lane_reset_at_marker(int port, int side, int offset, int copy);
    logic [31:0] value;
    int          lane;
    int          lead;
    real         start;
    lane = 2 * port + side;
    lead = LONG_RESET_WORDS + offset;
    while (MARKER_GAP - 1 - senders[port].since_marker <= lead + FLIT_LEAD_WORDS) begin
      @(posedge core_clk);
    end
    while (MARKER_GAP - 1 - senders[port].since_marker > lead + FLIT_LEAD_WORDS) begin
      @(posedge core_clk);
    end
    queue_chunk(weighted_chunk(port, copy, 0, 2, 3, 3, 2, 3));
    while (MARKER_GAP - 1 - senders[port].since_marker > lead) begin
      @(posedge core_clk);
    end

    // Lock bit, aligned and link clear during the reset
    lane_rst_n[lane] = 1'b0;
    start = $realtime;
    repeat (10) @(posedge core_clk);
    reg_read(PORT_STATUS + 12'(4 * port), value);
    if (value[side] || value[3:2] != 2'b00) begin
      fail($sformatf("reset_min: PORT_STATUS of port %0d reads %h in the reset of lane %0d", port, value, lane));
    end
    while ($realtime < start + real'(LONG_RESET_WORDS) * LANE_NS) begin
      @(posedge core_clk);
    end
    lane_rst_n[lane] = 1'b1;
    arm_rises(8'(1 << port), LANE_GUARD_WORDS);
  endtask

  task automatic run_reset_min();
    logic [31:0] value;
    bit          error;
    int          offset [PORTS];

    // Started from random register contents and reset_all at the minimum
    // lengths; a short copy per port shows the design came out clean
    bring_up('1);
    for (int p = 0; p < PORTS; p++) begin
      program_copy(p, 2);
      queue_copy(p, p, 2, 2, 3, 3, 2, 3);
    end
    enable_senders('1);
    wait_links('1, 4000.0);
    wait_drained(4000.0);
    for (int p = 0; p < PORTS; p++) begin
      check_copy(p);
    end

    step("hresetn sweep");
    // hresetn alone, its start swept over the cycles of a register read
    for (int k = 0; k < 10; k++) begin
      fork
        bus(0, copy_register(3, BASE_HI), 3'd2, '0, value, error);
        begin
          repeat (k + 1) @(posedge hclk);
          pulse_hclk_reset(RESET_CYCLES);
        end
      join
      repeat (3) @(posedge hclk);
      expect_read(copy_register(3, BASE_HI), {21'd0, score.base[3][42:32]}, '1);
    end

    step("core reset sweep");
    // Every enable written to 0 before the first reset, which sets it back
    for (int p = 0; p < PORTS; p++) begin
      reg_write(PORT_CONTROL + 12'(4 * p), 32'h0);
    end

    // Core reset alone, its start swept over the cycles of a register read
    for (int k = 0; k < 10; k++) begin
      fork
        bus(0, copy_register(4, BASE_HI), 3'd2, '0, value, error);
        begin
          repeat (k + 1) @(posedge hclk);
          pulse_core_reset(RESET_CYCLES);
        end
      join
      repeat (9) @(posedge hclk);
      expect_read(copy_register(4, BASE_HI), '0, '1);
      if (k == 0) begin
        for (int p = 0; p < PORTS; p++) begin
          expect_read(PORT_CONTROL + 12'(4 * p), 32'h1, '1);
        end
      end
      program_copy(4, 1);
    end

    step("core reset, marker pairs right after the release");
    // Core reset at its minimum length with flits in flight on every port.
    // The transmitters restart 8 to 15 word times after the release.
    bring_up('1);
    for (int p = 0; p < PORTS; p++) begin
      program_copy(24 + p, 4);
      queue_copy(p, 24 + p, 4, 2, 3, 3, 2, 3);
    end
    enable_senders('1);
    wait_links('1, 4000.0);
    repeat (60 + $urandom_range(20)) @(posedge core_clk);

    // Two marker misses on every lane, which the reset clears with the
    // lock. Kept, they would make the restart pair the third miss.
    fork
      two_misses(0);
      two_misses(1);
      two_misses(2);
      two_misses(3);
      two_misses(4);
      two_misses(5);
      two_misses(6);
      two_misses(7);
    join
    for (int p = 0; p < PORTS; p++) begin
      offset[p] = CORE_GUARD_WORDS + (3 * p) % 8;
    end
    pulse_core_reset(RESET_CYCLES);
    release_holds(offset);
    check_after_reset('1, '1, 8);

    step("lane resets before a marker");
    // Lane a of every port, then lane b, with flits in flight and held until
    // the link has been down for its 64 cycles. Each reset ends 6 to 13 word
    // times before the port's next regular marker pair, which must bring the
    // link up.
    for (int side = 0; side < 2; side++) begin
      for (int p = 0; p < PORTS; p++) begin
        program_copy(24 + p, 1);
      end
      fork
        lane_reset_at_marker(0, side, LANE_GUARD_WORDS + (3 * side + 0) % 8, 24);
        lane_reset_at_marker(1, side, LANE_GUARD_WORDS + (3 * side + 1) % 8, 25);
        lane_reset_at_marker(2, side, LANE_GUARD_WORDS + (3 * side + 2) % 8, 26);
        lane_reset_at_marker(3, side, LANE_GUARD_WORDS + (3 * side + 3) % 8, 27);
        lane_reset_at_marker(4, side, LANE_GUARD_WORDS + (3 * side + 4) % 8, 28);
        lane_reset_at_marker(5, side, LANE_GUARD_WORDS + (3 * side + 5) % 8, 29);
        lane_reset_at_marker(6, side, LANE_GUARD_WORDS + (3 * side + 6) % 8, 30);
        lane_reset_at_marker(7, side, LANE_GUARD_WORDS + (3 * side + 7) % 8, 31);
      join
      check_after_reset('1, 32'h00FFFF0F, 8);
      release_lost_slots();
    end

    step("lane reset sweep");
    // Lane reset alone on four ports at once, its start swept over the four
    // words of a flit. The transmitters keep sending, so the lanes lock again
    // at the next regular marker.
    bring_up('1);
    enable_senders('1);
    wait_links('1, 4000.0);
    swept.shuffle();
    for (int k = 0; k < 4; k++) begin
      program_copy(swept[k], 1);
    end
    for (int k = 0; k < 4; k++) begin
      queue_copy(swept[k], swept[k], 1, 0, 1, 1, 2, 6);
    end
    fork
      sweep_lane_reset(swept[0], 0);
      sweep_lane_reset(swept[1], 1);
      sweep_lane_reset(swept[2], 2);
      sweep_lane_reset(swept[3], 3);
    join
    release_lost_slots();
    for (int k = 0; k < 4; k++) begin
      program_copy(swept[k] + 8, 1);
      queue_copy(swept[k], swept[k] + 8, 1, 2, 3, 3, 2, 3);
    end
    wait_drained(3000.0);
    for (int k = 0; k < 4; k++) begin
      check_copy(swept[k]);
      check_copy(swept[k] + 8);
      check_port_status(swept[k], 32'h0000000F, 32'h00FFFF0F);
    end

    step("all resets together");
    // Every reset together at its minimum length in mid-traffic
    for (int p = 0; p < PORTS; p++) begin
      program_copy(p + 16, 3);
      queue_copy(p, p + 16, 3, 2, 3, 3, 2, 3);
    end
    repeat (200) @(posedge core_clk);
    // One lane clock more than the minimum covers the phases of the others
    fork
      pulse_core_reset(RESET_CYCLES);
      pulse_hclk_reset(RESET_CYCLES);
      begin
        lane_rst_n = '0;
        repeat (RESET_CYCLES + 1) @(posedge lane_clk[0]);
        lane_rst_n = '1;
      end
    join
    arm_rises('1, CORE_GUARD_WORDS);
    for (int p = 0; p < PORTS; p++) begin
      offset[p] = CORE_GUARD_WORDS + (5 * p) % 8;
    end
    release_holds(offset);
    check_after_reset('1, '1, 0);
  endtask

  // ---------------------------------------------------------------------------
  // Run: crc_abort
  // ---------------------------------------------------------------------------

  task automatic run_crc_abort();
    localparam int PORT = 2;
    dce_tb_chunk chunk;
    logic [31:0] value;
    int          credits;
    int          held;
    int          slot;
    int          cut;

    bring_up('1);
    program_copy(20, 1);
    program_copy(21, 2);
    program_copy(22, 1);
    load_stream("tests/cases/crc_abort.hex", PORT);
    enable_senders('1);
    wait_links('1, 4000.0);
    wait_drained(4000.0);
    wait_credits_home(PORT, 2000.0);
    repeat (50) @(posedge core_clk);

    // Errors counted, then cleared by a write
    check_port_status(PORT, {8'd0, 8'(stream_code_errors), 8'(stream_crc_errors), 8'h0F}, '1);
    reg_write(PORT_STATUS + 12'(4 * PORT), '1);
    check_port_status(PORT, 32'h0000000F, '1);

    // Copies 20 and 21 by ABORT, copy 22 by SLOT_RELEASE of slot 3 unless
    // its zero run wrote the last rows of the slot before the error
    credits = total_slot_credits(PORT);
    held    = SLOTS - senders[PORT].free_slots();
    recover_copy(20);
    expect_read(copy_register(20, STATUS), {1'b0, 1'b1, 8'd0, 22'(score.accepted[20])}, '1);
    recover_copy(21);
    if (senders[PORT].slot_busy[3]) begin
      reg_write(SLOT_RELEASE + 12'(4 * PORT), 32'h8);
      repeat (8) @(posedge core_clk);
    end
    score.copy_forbidden(22);
    if (total_slot_credits(PORT) != credits + held || senders[PORT].free_slots() != SLOTS) begin
      fail($sformatf("crc_abort: %0d slot credits for %0d slots", total_slot_credits(PORT) - credits, held));
    end

    // Freed slots reused
    program_copy(23, 4);
    queue_copy(PORT, 23, 4, 2, 3, 3, 2, 3);
    wait_drained(4000.0);
    check_copy(23);

    // Every flit of a chunk corrupted: no row is written, so only a release
    // frees its slot
    program_copy(3, 1);
    chunk = weighted_chunk(4, 3, 0, 1, 1, 1, 1, 1);
    chunk.corrupt = 1;
    senders[4].jobs.push_back(chunk);
    for (int b = 0; b < CHUNK_BLOCKS; b++) begin
      score.expect_block(4, 3, 0, b, chunk.blocks[b], FORBIDDEN);
    end
    repeat (20) @(posedge core_clk);
    wait_drained(2000.0);
    wait_credits_home(4, 2000.0);
    credits = total_slot_credits(4);
    recover_copy(3);
    if (total_slot_credits(4) != credits + 1 || senders[4].free_slots() != SLOTS) begin
      fail("crc_abort: slot of the corrupted chunk not freed once");
    end

    // Abort right after the last credit of a chunk cut short at a flit that
    // ends on a code boundary
    program_copy(1, 1);
    do begin
      chunk = weighted_chunk(0, 1, 0, 4, 2, 1, 1, 1);
      cut   = 0;
      for (int f = chunk.flits - 1; f > 0 && cut == 0; f--) begin
        if (chunk.continuation[f] == 0) begin
          cut = f;
        end
      end
    end while (cut == 0);
    queue_chunk(chunk);
    senders[0].flit_budget = cut;
    while (senders[0].flit_budget != 0) begin
      @(posedge core_clk);
    end
    wait_credits_home(0, 2000.0);
    credits = total_slot_credits(0);
    senders[0].current     = null;
    senders[0].flit_budget = -1;
    score.copy_optional(1);
    reg_write(ABORT, 32'd1);
    wait_abort_done(2000.0);
    score.copy_forbidden(1);
    repeat (40) @(posedge core_clk);
    if (total_slot_credits(0) != credits + 1 || senders[0].free_slots() != SLOTS) begin
      fail("crc_abort: slot of the cut chunk not freed once by ABORT");
    end

    // ABORT swept over the drain of a chunk, from the credit of its last flit
    // on, so that it meets the last rows in each stage of the drain
    for (int k = 0; k < 8; k++) begin
      program_copy(2, 1);
      chunk = weighted_chunk(2, 2, 0, 6, 1, 1, 0, 0);
      queue_chunk(chunk);
      wait_drained_sent(2, 2000.0);
      credits = total_slot_credits(2);
      repeat (k) @(posedge core_clk);
      score.copy_optional(2);
      reg_write(ABORT, 32'd2);
      wait_abort_done(2000.0);
      score.copy_forbidden(2);
      wait_credits_home(2, 2000.0);
      repeat (40) @(posedge core_clk);
      if (senders[2].free_slots() != SLOTS) begin
        reg_write(SLOT_RELEASE + 12'(4 * 2), {28'd0, senders[2].slot_busy[3], senders[2].slot_busy[2],
                                              senders[2].slot_busy[1], senders[2].slot_busy[0]});
        repeat (8) @(posedge core_clk);
      end
      if (total_slot_credits(2) != credits + 1) begin
        fail($sformatf("crc_abort: abort %0d cycles after the last flit gave %0d slot credits",
                       k, total_slot_credits(2) - credits));
      end
    end

    // Abort of copy 4 while one of its beats is presented on channel 1
    ready_policy[1] = READY_LOW;
    program_copy(4, 1);
    queue_chunk(weighted_chunk(3, 4, 0, 1, 1, 1, 1, 1));
    wait_drained_sent(3, 2000.0);
    repeat (40) @(posedge core_clk);
    if (!fab_valid[1]) begin
      fail("crc_abort: no beat of copy 4 presented");
    end
    score.copy_optional(4);
    reg_write(ABORT, 32'd4);
    repeat (20) @(posedge core_clk);
    ready_policy[1] = READY_HIGH;
    wait_abort_done(2000.0);
    score.copy_forbidden(4);
    repeat (20) @(posedge core_clk);
    if (score.accepted[4] != 1) begin
      fail($sformatf("crc_abort: %0d beats of copy 4 accepted after its abort, expected the presented one", score.accepted[4]));
    end
    expect_read(copy_register(4, STATUS), {1'b0, 1'b1, 8'd0, 22'd1}, '1);

    // Release of a tagged slot that is still draining on port 5
    ready_policy[2] = READY_LOW;
    program_copy(5, 1);
    queue_chunk(weighted_chunk(5, 5, 0, 1, 1, 1, 1, 1));
    wait_drained_sent(5, 2000.0);
    repeat (40) @(posedge core_clk);
    slot    = senders[5].slot_copy[0] == 5 && senders[5].slot_busy[0] ? 0 : -1;
    credits = total_slot_credits(5);
    for (int s = 0; s < SLOTS; s++) begin
      if (senders[5].slot_busy[s] && senders[5].slot_copy[s] == 5) begin
        slot = s;
      end
    end
    if (slot < 0) begin
      fail("crc_abort: the slot of copy 5 is already free");
    end
    score.copy_optional(5);
    reg_write(SLOT_RELEASE + 12'(4 * 5), 32'(1 << slot));
    repeat (20) @(posedge core_clk);
    ready_policy[2] = READY_HIGH;
    repeat (40) @(posedge core_clk);
    score.copy_forbidden(5);
    if (total_slot_credits(5) != credits + 1 || score.accepted[5] > 1) begin
      fail($sformatf("crc_abort: release gave %0d slot credits and %0d beats",
                     total_slot_credits(5) - credits, score.accepted[5]));
    end

    // Aborts and releases at the output hand-off
    abort_handoff();
  endtask

  // The sender of a port has sent everything and holds all its credits
  task automatic wait_drained_sent(int port, real timeout_ns);
    real limit;
    limit = $realtime + timeout_ns;
    while (!senders[port].idle()) begin
      @(posedge core_clk);
      if ($realtime > limit) begin
        fail($sformatf("port %0d: sender still busy", port));
      end
    end
    wait_credits_home(port, timeout_ns);
  endtask

  // ---------------------------------------------------------------------------
  // Aborts and releases at the output hand-off
  // ---------------------------------------------------------------------------

  // Per channel and core edge, the copy of the beat accepted and of the beat
  // first presented (-1 for none), and per slot the edge of its last credit
  localparam int EDGE_RING = 512;

  bit         edge_log  = 0;
  longint     core_edge = 0;
  logic [3:0] fab_held  = '0;
  int         accepted_copy [CHANNELS][EDGE_RING];
  int         presented_copy [CHANNELS][EDGE_RING];
  longint     slot_edge [PORTS][SLOTS];

  function automatic int beat_copy(addr_t where);
    return score.copy_of.exists(where) ? score.copy_of[where] : -1;
  endfunction

  always @(posedge core_clk) begin
    if (edge_log) begin
      core_edge++;
      for (int c = 0; c < CHANNELS; c++) begin
        accepted_copy[c][core_edge % EDGE_RING]  = (fab_valid[c] && fab_ready[c]) ? beat_copy(fab_addr[c]) : -1;
        presented_copy[c][core_edge % EDGE_RING] = (fab_valid[c] && !fab_held[c]) ? beat_copy(fab_addr[c]) : -1;
        fab_held[c] = fab_valid[c] && !fab_ready[c];
      end
      for (int p = 0; p < PORTS; p++) begin
        for (int s = 0; s < SLOTS; s++) begin
          if (crd_slot[p][s]) begin
            slot_edge[p][s] = core_edge;
          end
        end
      end
    end
  end

  function automatic int accepted_at(int channel, longint at);
    return accepted_copy[channel][at % EDGE_RING];
  endfunction

  // Edges from the effect of an abort or release at the output stage to its
  // slot credit, by kind (0 abort, 1 release) and channel. The effect edge
  // is not visible at the pins, so it is measured once on a backlog drained
  // at one beat per cycle, where the last beat accepted marks it.
  int effect_latency [2][CHANNELS];

  task automatic measure_effect(bit by_release, int copy);
    localparam int CHUNKS = 2;
    string      kind;
    longint     asked [CHANNELS];
    longint     last;
    longint     credit;
    logic [3:0] held [CHANNELS];
    int         port;
    int         taken;

    // Two chunks staged on one port of every channel
    for (int c = 0; c < CHANNELS; c++) begin
      ready_policy[c] = READY_LOW;
    end
    program_copy(copy, CHANNELS * CHUNKS);
    for (int c = 0; c < CHANNELS; c++) begin
      for (int k = 0; k < CHUNKS; k++) begin
        queue_chunk(weighted_chunk(2 * c + by_release, copy, CHUNKS * c + k, 2, 2, 2, 1, 1));
      end
    end
    for (int c = 0; c < CHANNELS; c++) begin
      wait_drained_sent(2 * c + by_release, 4000.0);
      for (int s = 0; s < SLOTS; s++) begin
        held[c][s] = senders[2 * c + by_release].slot_busy[s];
      end
    end
    repeat (10) @(posedge core_clk);

    // Full-rate drain, cut by the abort on every channel at once or by a
    // release on each channel in turn
    score.copy_optional(copy);
    kind = "abort";
    if (by_release) begin
      kind = "release";
      for (int c = 0; c < CHANNELS; c++) begin
        ready_policy[c] = READY_HIGH;
        repeat (16) @(posedge core_clk);
        asked[c] = core_edge;
        reg_write(SLOT_RELEASE + 12'(4 * (2 * c + 1)), {28'd0, held[c]});
      end
    end else begin
      for (int c = 0; c < CHANNELS; c++) begin
        ready_policy[c] = READY_HIGH;
      end
      repeat (16) @(posedge core_clk);
      for (int c = 0; c < CHANNELS; c++) begin
        asked[c] = core_edge;
      end
      reg_write(ABORT, 32'(copy));
      wait_abort_done(2000.0);
    end
    repeat (40) @(posedge core_clk);
    score.copy_forbidden(copy);

    // Last beat accepted and the slot credits
    for (int c = 0; c < CHANNELS; c++) begin
      port  = 2 * c + by_release;
      last  = core_edge;
      taken = 0;
      while (last > asked[c] && accepted_at(c, last) != copy) begin
        last--;
      end
      for (int e = 0; e < 3; e++) begin
        taken += (accepted_at(c, last - e) == copy) ? 1 : 0;
      end
      credit = -1;
      for (int s = 0; s < SLOTS; s++) begin
        if (held[c][s] && (credit < 0 || slot_edge[port][s] < credit)) begin
          credit = slot_edge[port][s];
        end
      end
      if (taken != 3 || credit <= asked[c] || senders[port].free_slots() != SLOTS ||
          score.accepted[copy] >= CHANNELS * CHUNKS * CHUNK_BLOCKS) begin
        fail($sformatf("bench: %s on channel %0d cut no full-rate drain (%0d of the last 3 edges, credit at %0d)",
                       kind, c, taken, credit - asked[c]));
      end
      effect_latency[by_release][c] = int'(credit - last);
    end
  endtask

  // Each channel carries a long copy on one port and, on the other, short
  // copies that are aborted or released at a random cycle while their rows
  // drain, so that beats of the two ports alternate in the skid. The fabric
  // raises ready only after valid, and rarely, so the skid is full most of
  // the time.
  localparam int HANDOFF_ROUNDS    = 24;
  localparam int HANDOFF_READY     = 30;
  localparam int HANDOFF_MIN_EDGES = 4;
  localparam int STEADY_COPY       = 24;
  localparam int STEADY_CHUNKS     = 24;
  localparam int VICTIM_CHUNKS     = 2;
  localparam int STALL_CYCLES      = 200;
  localparam int UNREAD_ROWS       = 8;
  localparam int RELEASE_ROWS      = 18;

  int abort_owner      = -1;
  int handoff_aborts   = 0;
  int handoff_releases = 0;
  int handoff_edges    = 0;
  int handoff_crossed  = 0;
  int handoff_unknown  = 0;

  function automatic int steady_port(int channel);
    return 2 * channel + channel % 2;
  endfunction

  function automatic int victim_port(int channel);
    return 2 * channel + 1 - channel % 2;
  endfunction

  // With a fabric that waits for valid, a channel whose output stage waits
  // for ready stays silent for good
  task automatic watch_stall(int channel);
    int steady;
    int silent;
    steady = STEADY_COPY + channel;
    silent = 0;
    while (score.accepted[steady] < CHUNK_BLOCKS * STEADY_CHUNKS) begin
      @(posedge core_clk);
      silent = fab_valid[channel] ? 0 : silent + 1;
      if (silent > STALL_CYCLES) begin
        fail($sformatf("channel %0d: deadlock, valid low for %0d cycles with %0d blocks of copy %0d still due and a fabric that waits for valid",
                       channel, silent, CHUNK_BLOCKS * STEADY_CHUNKS - score.accepted[steady], steady));
      end
    end
  endtask

  function automatic int chunk_accepted(int copy, int chunk);
    int count;
    count = 0;
    for (int b = 0; b < CHUNK_BLOCKS; b++) begin
      count += (score.state[score.address(copy, chunk, b)] == ACCEPTED) ? 1 : 0;
    end
    return count;
  endfunction

  // A copy used again with its base kept. Writing COPY_LEN clears its count,
  // done and aborted bits.
  task automatic restart_copy(int copy, int chunks);
    score.length[copy]   = chunks;
    score.accepted[copy] = 0;
    reg_write(copy_register(copy, LENGTH), 32'(chunks));
  endtask

  // Victims get chunk indices from their round, so that a copy ID used again
  // gets new addresses under its old base
  task automatic queue_victim(int channel, int round);
    int victim;
    victim = 2 * channel + round % 2;
    if (round < 2) begin
      program_copy(victim, VICTIM_CHUNKS);
    end else begin
      restart_copy(victim, VICTIM_CHUNKS);
    end
    for (int k = 0; k < VICTIM_CHUNKS; k++) begin
      queue_chunk(weighted_chunk(victim_port(channel), victim, VICTIM_CHUNKS * round + k, 2, 2, 2, 1, 1));
    end
  endtask

  task automatic handoff_rounds(int channel);
    string      kind;
    longint     asked;
    longint     credit;
    longint     effect;
    real        limit;
    logic [3:0] held;
    int         steady;
    int         victim;
    int         port;
    int         handed;
    int         round;
    bit         by_release;
    bit         returned;
    bit         more;

    steady = STEADY_COPY + channel;
    port   = victim_port(channel);
    round  = 0;
    queue_victim(channel, 0);
    do begin
      victim = 2 * channel + round % 2;

      // Victim fully decoded, the next one already on the link while the
      // long copy has chunks to come
      wait_drained_sent(port, 2000.0);
      more = (round + 1 < HANDOFF_ROUNDS) && (senders[steady_port(channel)].jobs.size() > 1);
      if (more) begin
        queue_victim(channel, round + 1);
      end
      repeat ($urandom_range(40)) @(posedge core_clk);

      // Abort or release while most rows of the victim still wait. A release
      // is only sent while every chunk of the victim has rows to spare, so
      // that its slots are still held when the write has waited for the bus.
      for (int s = 0; s < SLOTS; s++) begin
        held[s] = senders[port].slot_busy[s] && senders[port].slot_copy[s] == victim;
      end
      by_release = (held != '0) && ($urandom_range(1) == 1);
      for (int k = 0; k < VICTIM_CHUNKS; k++) begin
        by_release &= (chunk_accepted(victim, VICTIM_CHUNKS * round + k) <= RELEASE_ROWS);
      end
      kind = "abort";
      score.copy_optional(victim);
      asked = core_edge;
      if (by_release) begin
        kind = "release";
        handoff_releases++;
        reg_write(SLOT_RELEASE + 12'(4 * port), {28'd0, held});

        // A presented victim beat stays until it is taken
        while (fab_valid[channel] && beat_copy(fab_addr[channel]) == victim) begin
          @(posedge core_clk);
        end
      end else begin
        handoff_aborts++;

        // A write to ABORT while an abort is busy is ignored, so the
        // channels take turns
        while (abort_owner >= 0) begin
          @(posedge core_clk);
        end
        abort_owner = channel;
        reg_write(ABORT, 32'(victim));
        wait_abort_done(2000.0);
        abort_owner = -1;
      end

      // Slot credits, then every later victim beat is forbidden. The sender
      // can take a returned slot again at once, so the credits are seen in
      // the edge log and not in its slot state.
      limit = $realtime + 200.0;
      do begin
        @(posedge core_clk);
        returned = 1;
        for (int s = 0; s < SLOTS; s++) begin
          returned &= !held[s] || slot_edge[port][s] >= asked;
        end
        if ($realtime > limit) begin
          fail($sformatf("port %0d: slots %b of copy %0d not returned after its %s", port, held, victim, kind));
        end
      end while (!returned);
      score.copy_forbidden(victim);

      // The last credit marks the effect edge only if a slot still held
      // unread rows, which the rows never accepted show. Past that edge no
      // beat of the victim may be loaded.
      credit = -1;
      for (int s = 0; s < SLOTS; s++) begin
        if (held[s] && slot_edge[port][s] > credit) begin
          credit = slot_edge[port][s];
        end
      end
      if (held == '0 || score.accepted[victim] > VICTIM_CHUNKS * CHUNK_BLOCKS - UNREAD_ROWS) begin
        handoff_unknown++;
      end else begin
        effect = credit - effect_latency[by_release][channel];
        if (credit < asked || core_edge - effect >= EDGE_RING) begin
          fail($sformatf("bench: no slot credit of the %s of copy %0d in the edge log", kind, victim));
        end
        for (longint e = effect + 1; e <= core_edge; e++) begin
          if (presented_copy[channel][e % EDGE_RING] == victim) begin
            fail($sformatf("channel %0d: beat of copy %0d loaded %0d cycles after its %s took effect (hand-off at that edge %0d)",
                           channel, victim, e - effect - 1, kind, accepted_at(channel, effect) >= 0));
          end
        end
        handed = accepted_at(channel, effect);
        handoff_edges   += (handed >= 0) ? 1 : 0;
        handoff_crossed += (handed == steady) ? 1 : 0;
      end
      expect_read(copy_register(victim, STATUS),
                  {score.accepted[victim] == VICTIM_CHUNKS * CHUNK_BLOCKS, !by_release, 8'd0,
                   22'(score.accepted[victim])}, '1);
      round++;
    end while (more);

    // Rest of the long copy
    ready_percent[channel] = 100;
    limit = $realtime + 4000.0;
    while (score.accepted[steady] < CHUNK_BLOCKS * STEADY_CHUNKS) begin
      @(posedge core_clk);
      if ($realtime > limit) begin
        fail($sformatf("channel %0d: copy %0d not drained 4000 ns after the last round", channel, steady));
      end
    end
  endtask

  task automatic handoff_channel(int channel);
    fork
      handoff_rounds(channel);
      watch_stall(channel);
    join
  endtask

  task automatic abort_handoff();
    for (int p = 0; p < PORTS; p++) begin
      for (int s = 0; s < SLOTS; s++) begin
        slot_edge[p][s] = -1;
      end
    end
    edge_log = 1;
    measure_effect(0, 28);
    measure_effect(1, 29);
    for (int c = 0; c < CHANNELS; c++) begin
      $display("channel %0d: slot credit %0d edges after an abort and %0d after a release at the output stage",
               c, effect_latency[0][c], effect_latency[1][c]);
    end

    // Long copies under a fabric that waits for valid
    for (int c = 0; c < CHANNELS; c++) begin
      ready_policy[c]  = READY_AFTER_VALID;
      ready_percent[c] = HANDOFF_READY;
      program_copy(STEADY_COPY + c, STEADY_CHUNKS);
      queue_copy(steady_port(c), STEADY_COPY + c, STEADY_CHUNKS, 2, 2, 2, 1, 1);
    end
    fork
      handoff_channel(0);
      handoff_channel(1);
      handoff_channel(2);
      handoff_channel(3);
    join
    wait_drained(2000.0);
    for (int c = 0; c < CHANNELS; c++) begin
      check_copy(STEADY_COPY + c);
      ready_policy[c] = READY_HIGH;
    end
    edge_log = 0;

    $display("handoff: %0d aborts and %0d releases, %0d at a hand-off edge, %0d of them handing off the long copy's beat, %0d without a slot credit",
             handoff_aborts, handoff_releases, handoff_edges, handoff_crossed, handoff_unknown);
    if (handoff_edges < HANDOFF_MIN_EDGES || handoff_crossed == 0) begin
      fail($sformatf("bench: %0d aborts and releases at a hand-off edge, %0d of them handing off the long copy's beat",
                     handoff_edges, handoff_crossed));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Run: ready_random
  // ---------------------------------------------------------------------------

  task automatic run_ready_random();
    int credits;

    // All channels held low for 64 cycles at the start of the traffic
    for (int c = 0; c < CHANNELS; c++) begin
      ready_policy[c] = READY_LOW;
    end
    bring_up('1);
    for (int p = 0; p < PORTS; p++) begin
      program_copy(p, 10);
      queue_copy(p, p, 10, 2, 3, 3, 2, 3);
    end
    enable_senders('1);
    wait_links('1, 4000.0);
    repeat (64) @(posedge core_clk);
    ready_policy[0]  = READY_RANDOM;
    ready_percent[0] = 50;
    ready_policy[1]  = READY_RANDOM;
    ready_percent[1] = 80;
    ready_policy[2]  = READY_AFTER_VALID;
    ready_percent[2] = 70;
    ready_policy[3]  = READY_RANDOM;
    ready_percent[3] = 25;

    // Counts seen with the fabric stopped match the accepted beats exactly
    repeat (800) @(posedge core_clk);
    for (int c = 0; c < CHANNELS; c++) begin
      ready_policy[c] = READY_LOW;
    end
    repeat (10) @(posedge core_clk);
    for (int p = 0; p < PORTS; p++) begin
      check_copy(p);
    end
    ready_policy[0] = READY_RANDOM;
    ready_policy[1] = READY_AFTER_VALID;
    ready_policy[2] = READY_RANDOM;
    ready_policy[3] = READY_AFTER_VALID;
    wait_drained(10000.0);
    for (int p = 0; p < PORTS; p++) begin
      check_copy(p);
    end

    // A slot refilled right after its credit, its old rows still in the drain
    ready_policy[0] = READY_LOW;
    program_copy(9, 1);
    program_copy(10, 1);
    queue_chunk(weighted_chunk(0, 9, 0, 1, 1, 1, 1, 1));
    wait_drained_sent(0, 2000.0);
    credits = total_slot_credits(0);
    ready_policy[0] = READY_HIGH;
    while (total_slot_credits(0) == credits) begin
      @(posedge core_clk);
    end
    queue_chunk(weighted_chunk(0, 10, 0, 1, 1, 1, 1, 1));
    wait_drained(3000.0);
    check_copy(9);
    check_copy(10);

    drain_backlog(16);
  endtask

  // With every slot staged, each channel drains a backlog under random ready,
  // and the fabric model checks every edge against the output stage. Checks
  // stop PIPELINE_ROWS short of the end, because the pick then runs dry.
  localparam int PIPELINE_ROWS = 6;
  localparam int BACKLOG_ROWS  = 2 * SLOTS * CHUNK_BLOCKS - PIPELINE_ROWS;

  task automatic drain_backlog(int first_copy);
    int  percent [CHANNELS] = '{30, 45, 60, 75};
    bit  waiting;
    real limit;

    // Every slot of every port staged with the fabric stopped
    for (int c = 0; c < CHANNELS; c++) begin
      ready_policy[c] = READY_LOW;
    end
    for (int p = 0; p < PORTS; p++) begin
      program_copy(first_copy + p, SLOTS);
      queue_copy(p, first_copy + p, SLOTS, 1, 1, 1, 1, 1);
    end
    for (int p = 0; p < PORTS; p++) begin
      wait_drained_sent(p, 4000.0);
    end
    repeat (20) @(posedge core_clk);

    // Random ready on every channel
    for (int c = 0; c < CHANNELS; c++) begin
      backlog_edges[c]   = 0;
      backlog_checked[c] = 0;
      backlog[c]         = BACKLOG_ROWS;
      ready_policy[c]    = READY_RANDOM;
      ready_percent[c]   = percent[c];
    end
    limit = $realtime + 4000.0;
    do begin
      @(posedge core_clk);
      waiting = 0;
      for (int c = 0; c < CHANNELS; c++) begin
        waiting |= (backlog[c] > 0);
      end
      if ($realtime > limit) begin
        fail("backlog: rows still waiting after 4000 ns");
      end
    end while (waiting);
    for (int c = 0; c < CHANNELS; c++) begin
      $display("channel %0d: %0d beats in %0d edges with ready at %0d%%, %0d edges checked",
               c, BACKLOG_ROWS, backlog_edges[c], percent[c], backlog_checked[c]);
      if (backlog_checked[c] < BACKLOG_ROWS / 2) begin
        fail($sformatf("bench: output stage of channel %0d checked at %0d edges only", c, backlog_checked[c]));
      end
    end

    for (int c = 0; c < CHANNELS; c++) begin
      ready_policy[c] = READY_HIGH;
    end
    wait_drained(3000.0);
    for (int p = 0; p < PORTS; p++) begin
      check_copy(first_copy + p);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Run: incompressible
  // ---------------------------------------------------------------------------

  task automatic run_incompressible();
    for (int i = 24; i < 28; i++) begin
      program_copy(i, 1);
    end
    bring_up('1);
    load_stream("tests/cases/incompressible.hex", 1);
    for (int p = 0; p < PORTS; p++) begin
      program_copy(p, 6);
      queue_copy(p, p, 6, 0, 0, 0, 1, 9);
    end

    // Rows pile up on channel 0, then drain while RAW rows keep arriving
    ready_policy[0] = READY_LOW;
    enable_senders('1);
    wait_links('1, 4000.0);
    repeat (150) @(posedge core_clk);
    ready_policy[0] = READY_HIGH;
    wait_drained(6000.0);
    for (int i = 24; i < 28; i++) begin
      check_copy(i);
    end
    for (int p = 0; p < PORTS; p++) begin
      check_copy(p);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Run: scan_clock
  // ---------------------------------------------------------------------------

  // With scan_mode at 1 every register runs on scan_clk, so each port locks,
  // aligns and delivers a chunk with the functional clocks stopped
  task automatic run_scan_clock();
    bring_up('1);
    for (int p = 0; p < PORTS; p++) begin
      program_copy(p, 1);
      queue_copy(p, p, 1, 2, 3, 3, 2, 3);
    end
    enable_senders('1);
    wait_links('1, 1.1 * MARKER_GAP * SCAN_NS);
    wait_drained(8000.0);
    for (int p = 0; p < PORTS; p++) begin
      check_copy(p);
      check_port_status(p, 32'h0000000F, 32'hFFFFFF0F);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Run: registers
  // ---------------------------------------------------------------------------

  bit misses_done = 0;

  task automatic run_registers();
    logic [31:0] pattern;
    logic [11:0] unmapped [5] = '{12'h230, 12'h2FC, 12'h340, 12'h800, 12'hFFC};
    int          sample [6] = '{0, 1, 7, 18, 30, 31};

    // Reset values, before any link is up
    for (int p = 0; p < PORTS; p++) begin
      expect_read(PORT_STATUS + 12'(4 * p), '0, '1);
    end
    fork
      marker_misses(1);
    join_none
    bring_up(8'hFD);
    foreach (sample[k]) begin
      for (int field = 0; field < 4; field++) begin
        expect_read(copy_register(sample[k], field), '0, '1);
      end
    end
    expect_read(IRQ_STATUS, '0, '1);
    expect_read(IRQ_ENABLE, '0, '1);
    expect_read(ABORT, '0, '1);
    expect_read(ABORT_STATUS, '0, '1);
    for (int p = 0; p < PORTS; p++) begin
      expect_read(SLOT_RELEASE + 12'(4 * p), '0, '1);
      expect_read(PORT_CONTROL + 12'(4 * p), 32'h1, '1);
    end

    // No copy done once its length is written, before any traffic
    for (int i = 0; i < COPIES; i++) begin
      reg_write(copy_register(i, LENGTH), 32'($urandom_range(65536, 1)));
    end
    for (int i = 0; i < COPIES; i++) begin
      expect_read(copy_register(i, STATUS), '0, '1);
    end
    expect_read(IRQ_STATUS, '0, '1);

    // Read-write fields and their reserved bits
    foreach (sample[k]) begin
      pattern = $urandom();
      reg_write(copy_register(sample[k], BASE_LO), pattern);
      expect_read(copy_register(sample[k], BASE_LO), pattern & 32'hFFFFFC00, '1);
      pattern = $urandom();
      reg_write(copy_register(sample[k], BASE_HI), pattern);
      expect_read(copy_register(sample[k], BASE_HI), pattern & 32'h000007FF, '1);
      pattern = $urandom();
      reg_write(copy_register(sample[k], LENGTH), pattern);
      expect_read(copy_register(sample[k], LENGTH), pattern & 32'h0001FFFF, '1);
      reg_write(copy_register(sample[k], STATUS), '1);
      expect_read(copy_register(sample[k], STATUS), '0, '1);
    end
    pattern = $urandom();
    reg_write(IRQ_ENABLE, pattern);
    expect_read(IRQ_ENABLE, pattern, '1);
    reg_write(IRQ_ENABLE, '0);
    reg_write(ABORT_STATUS, '1);
    expect_read(ABORT_STATUS, '0, '1);
    reg_write(PORT_CONTROL + 12'(4 * 5), 32'hFFFFFFFE);
    expect_read(PORT_CONTROL + 12'(4 * 5), '0, '1);
    reg_write(PORT_CONTROL + 12'(4 * 5), 32'h1);

    // Unmapped addresses read 0 and ignore writes
    foreach (unmapped[k]) begin
      reg_write(unmapped[k], '1);
      expect_read(unmapped[k], '0, '1);
    end

    // Illegal sizes and misaligned words get ERROR and change nothing
    pattern = 32'h12345C00;
    reg_write(copy_register(7, BASE_LO), pattern);
    for (int size = 0; size < 8; size++) begin
      if (size != 2) begin
        expect_error(1, copy_register(7, BASE_LO), 3'(size));
        expect_error(0, copy_register(7, BASE_LO), 3'(size));
      end
    end
    for (int offset = 1; offset < 4; offset++) begin
      expect_error(1, copy_register(7, BASE_LO) + 12'(offset), 3'd2);
      expect_error(0, copy_register(7, BASE_LO) + 12'(offset), 3'd2);
    end
    if (u_ahb.last_cycles != 2) begin
      fail($sformatf("registers: ERROR took %0d cycles", u_ahb.last_cycles));
    end
    expect_read(copy_register(7, BASE_LO), pattern, '1);

    // Interrupt of copy 5 (enabled) and copy 6 (not enabled) on port 0
    program_copy(5, 1);
    program_copy(6, 1);
    reg_write(IRQ_ENABLE, 32'(1 << 5));
    wait_links(8'h01, 4000.0);

    // Nothing done before a beat is accepted
    expect_read(copy_register(5, STATUS), '0, '1);
    expect_read(copy_register(6, STATUS), '0, '1);
    expect_read(IRQ_STATUS, '0, '1);
    if (irq !== 1'b0) begin
      fail("registers: irq high before any copy is done");
    end
    queue_copy(0, 5, 1, 2, 3, 3, 2, 3);
    enable_senders(8'h01);
    wait_drained(3000.0);
    check_copy(5);
    check_interrupts(32'(1 << 5));
    queue_copy(0, 6, 1, 2, 3, 3, 2, 3);
    wait_drained(3000.0);
    check_interrupts(32'(1 << 5));
    reg_write(IRQ_STATUS, 32'(1 << 6));
    expect_read(IRQ_STATUS, 32'(1 << 5), '1);
    reg_write(IRQ_STATUS, 32'(1 << 5));
    repeat (6) @(posedge hclk);
    if (irq !== 1'b0) begin
      fail("registers: irq high after IRQ_STATUS clear");
    end
    reg_write(IRQ_ENABLE, 32'(1 << 6));
    expect_read(IRQ_STATUS, '0, '1);
    repeat (6) @(posedge hclk);
    if (irq !== 1'b0) begin
      fail("registers: irq high with no status bit");
    end

    // COPY_LEN write clears count and done
    reg_write(copy_register(5, LENGTH), 32'd1);
    expect_read(copy_register(5, STATUS), '0, '1);

    // Enable bit of PORT_CONTROL takes the link down on every port but the
    // one that misses markers. The transmitter restarts while the enable is
    // 0, so its marker pair comes back within the 64 cycles in which the link
    // must stay down.
    wait_links(8'hFD, 2100.0 * LANE_NS * 1.001);
    for (int p = 0; p < PORTS; p++) begin
      if (p != 1) begin
        reg_write(PORT_CONTROL + 12'(4 * p), 32'h0);
        repeat (9) @(posedge core_clk);
        if (crd_link_up[p]) begin
          fail($sformatf("registers: link of port %0d still up with enable 0", p));
        end
        senders[p].hold = 1;
        reg_write(PORT_CONTROL + 12'(4 * p), 32'h1);
        senders[p].hold = 0;
        check_port_status(p, 32'h0, 32'h8);
      end
    end
    repeat (70) @(posedge core_clk);
    while (!misses_done) begin
      @(posedge core_clk);
    end
  endtask

  // A marker left out and then two early markers on both lanes of a port:
  // two misses in a row keep the lock, the third drops it
  task automatic marker_misses(int port);
    int  falls;
    real limit;

    bring_up(8'(1 << port));
    wait_links(8'(1 << port), 4000.0);

    // A regular marker first, because the pair after the rise counts as a miss
    while (senders[port].marker_entry_b < 3) begin
      @(posedge core_clk);
    end

    // The left-out marker is a miss at word 1027, and the early one that
    // follows is the second
    falls = senders[port].link_falls;
    senders[port].skip_markers = 1;
    while (senders[port].skip_markers != 0) begin
      @(posedge core_clk);
    end
    repeat (40) @(posedge core_clk);
    early_marker(port);
    repeat (40) @(posedge core_clk);
    if (senders[port].link_falls != falls || !crd_link_up[port]) begin
      fail($sformatf("markers: link of port %0d lost after two missed markers", port));
    end

    early_marker(port);
    limit = $realtime + 100.0;
    while (senders[port].link_falls == falls) begin
      @(posedge core_clk);
      if ($realtime > limit) begin
        fail($sformatf("markers: link of port %0d still up after three missed markers", port));
      end
    end
    check_port_status(port, 32'h0, 32'h0000000B);
    misses_done = 1;
  endtask

  // A marker left out, which is a miss at word 1027, and an early marker
  // pair after it, the second miss. The next regular marker would clear them.
  task automatic two_misses(int port);
    senders[port].skip_markers = 1;
    while (senders[port].skip_markers != 0) begin
      @(posedge core_clk);
    end
    repeat (40) @(posedge core_clk);
    early_marker(port);
  endtask

  // A marker pair at the next flit boundary, out of its spacing
  task automatic early_marker(int port);
    longint entry;
    entry = senders[port].marker_entry_b;
    senders[port].marker_due = 1;
    while (senders[port].marker_entry_b == entry) begin
      @(posedge core_clk);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Run: marker_pairs
  // ---------------------------------------------------------------------------

  localparam int PAIR_CHUNKS = 30;

  // Word times from a lane reset's release or a fault's link fall to the
  // rise of the link, for a stream that keeps the rules
  localparam real RELINK_NS = 2100.0 * LANE_NS * 1.001;

  // A write to ABORT while an abort is busy is ignored, so recoveries that
  // run side by side take turns
  task automatic recover_in_turn(int copy, logic [7:0] ports);
    while (abort_owner >= 0) begin
      @(posedge core_clk);
    end
    abort_owner = copy;
    recover_copy(copy, ports);
    abort_owner = -1;
  endtask

  task automatic wait_copy_done(int copy, real timeout_ns);
    real limit;
    limit = $realtime + timeout_ns;
    while (score.accepted[copy] < CHUNK_BLOCKS * score.length[copy]) begin
      @(posedge core_clk);
      if ($realtime > limit) begin
        fail($sformatf("%s: copy %0d has %0d of %0d blocks %0.0f ns after it was sent", test, copy,
                       score.accepted[copy], CHUNK_BLOCKS * score.length[copy], timeout_ns));
      end
    end
  endtask

  // First edge of a lane clock at which the pins carry a marker
  task automatic wait_pin_marker(int lane);
    do begin
      @(posedge lane_clk[lane]);
      #(0.2);
    end while (!(lane_valid[lane] && lane_ctrl[lane] && lane_data[lane][7:0] == MARKER));
  endtask

  // The fault of each port, all side by side:
  //   0, 1  lane 0 or lane 3 held in reset for 1.8 to 2.6 us
  //   2, 3  reset of 16 lane cycles of lane 4 or 7 from the edge at which
  //         the other lane's marker reaches the pins, lanes in step
  //   4     lane 8 held in reset for 2 to 3 us
  //   5     control bit error on a lane a data word whose bits 7:0 are
  //         0xA5, every flit header of copy 5 at chunk 8k + 5 being one
  //   6     extra marker on lane a alone
  //   7     power-up with lane b ahead by the largest skew, lane a out of
  //         reset before its first marker and lane b just after its own
  // The link must come back on the first true pair, which the senders check,
  // within RELINK_NS. The copy that the fault cut is then recovered, and the
  // next copy arrives whole with no link loss and no new error.
  task automatic pair_case(int port);
    localparam int FAULT_FIRST = 200;
    localparam int FAULT_LAST  = 600;
    logic [31:0] at_rise;
    logic [31:0] at_end;
    int          lane;
    int          copy;
    int          falls;
    int          low_ns;
    int          deskew_errors;
    real         since;
    real         limit;

    lane          = 2 * port + ((port == 1 || port == 3) ? 1 : 0);
    copy          = (port == 7) ? port : port + 8;
    deskew_errors = (port == 5 || port == 6) ? 1 : -1;

    if (port == 7) begin
      // Skewed power-up
      lane_rst_n[lane]     = 1'b0;
      lane_rst_n[lane + 1] = 1'b0;
      senders[port].skew   = -(EB_DEPTH - 4);
      repeat (RESET_CYCLES + 4) @(posedge lane_clk[lane]);
      lane_rst_n[lane] = 1'b1;
      program_copy(copy, 2);
      queue_copy(port, copy, 2, 2, 3, 3, 2, 3);
      bring_up(8'(1 << port));
      enable_senders(8'(1 << port));
      wait_pin_marker(lane + 1);
      repeat (2) @(posedge lane_clk[lane + 1]);
      lane_rst_n[lane + 1] = 1'b1;
      since = $realtime;

      // Checked from the first pair after lane a's first marker
      while (senders[port].marker_entry_a < 0) begin
        @(posedge core_clk);
      end
      senders[port].arm_rise($realtime);
    end else begin
      // Link up and a copy in flight
      if (port == 2 || port == 3) begin
        senders[port].skew = 0;
      end
      bring_up(8'(1 << port));
      program_copy(port, PAIR_CHUNKS);
      for (int k = 0; k < PAIR_CHUNKS; k++) begin
        queue_chunk(weighted_chunk(port, port, (port == 5) ? 8 * k + 5 : k, 2, 3, 3, 2, 3));
      end
      enable_senders(8'(1 << port));
      wait_links(8'(1 << port), 4000.0);
      if (deskew_errors >= 0) begin
        reg_write(PORT_STATUS + 12'(4 * port), '1);
      end
      repeat (300 + $urandom_range(100)) @(posedge core_clk);

      case (port)
        2, 3: begin
          wait_pin_marker(lane ^ 1);
          lane_rst_n[lane] = 1'b0;
          repeat (RESET_CYCLES) @(posedge lane_clk[lane]);
          #(real'($urandom_range(1100)) / 1000.0);
          lane_rst_n[lane] = 1'b1;
          since = $realtime;
          arm_rises(8'(1 << port), LANE_GUARD_WORDS);
        end
        5, 6: begin
          while (senders[port].since_marker < FAULT_FIRST || senders[port].since_marker > FAULT_LAST) begin
            @(posedge core_clk);
          end
          falls = senders[port].link_falls;
          if (port == 6) begin
            senders[port].extra_marker_a = 1;
          end else begin
            senders[port].flip_ctrl_a = 1;
          end
          limit = $realtime + 200.0;
          while (senders[port].link_falls == falls) begin
            @(posedge core_clk);
            if ($realtime > limit) begin
              fail($sformatf("marker_pairs: link of port %0d still up after a lone marker on lane a", port));
            end
          end
          since = $realtime;
          senders[port].arm_rise(since);
        end
        default: begin
          low_ns = (port == 4) ? 2000 + $urandom_range(1000) : 1800 + $urandom_range(800);
          lane_rst_n[lane] = 1'b0;
          repeat (9) @(posedge core_clk);
          if (crd_link_up[port]) begin
            fail($sformatf("marker_pairs: link of port %0d up 8 cycles into the reset of lane %0d", port, lane));
          end
          #(real'(low_ns) - 9.0 * core_period_ns);
          lane_rst_n[lane] = 1'b1;
          since = $realtime;
          arm_rises(8'(1 << port), LANE_GUARD_WORDS);
        end
      endcase
    end
    step($sformatf("port %0d: fault over, lane %0d", port, lane));

    // Relink
    while (!senders[port].link_up) begin
      @(posedge core_clk);
      if ($realtime > since + RELINK_NS) begin
        fail($sformatf("marker_pairs: link of port %0d not up %0.0f ns after its fault", port, RELINK_NS));
      end
    end
    falls = senders[port].link_falls;
    reg_read(PORT_STATUS + 12'(4 * port), at_rise);
    if (at_rise[3:0] != 4'hF || (deskew_errors >= 0 && at_rise[31:8] != {8'(deskew_errors), 16'd0})) begin
      fail($sformatf("marker_pairs: PORT_STATUS of port %0d reads %h after the relink, expected %0s0F",
                     port, at_rise, (deskew_errors >= 0) ? "010000" : "xx0000"));
    end

    // Lost copy recovered, then the next copy with the link up throughout
    if (port != 7) begin
      recover_in_turn(port, 8'(1 << port));
      program_copy(copy, (port == 4) ? 4 : 2);
      queue_copy(port, copy, (port == 4) ? 4 : 2, 2, 3, 3, 2, 3);
    end
    limit = $realtime + 4000.0;
    while (score.accepted[copy] < CHUNK_BLOCKS * score.length[copy]) begin
      @(posedge core_clk);
      if (senders[port].link_falls != falls || $realtime > limit) begin
        reg_read(PORT_STATUS + 12'(4 * port), at_end);
        fail($sformatf("marker_pairs: port %0d, copy %0d has %0d of %0d blocks with %0d link falls since the relink, PORT_STATUS %h (%h at the relink)",
                       port, copy, score.accepted[copy], CHUNK_BLOCKS * score.length[copy],
                       senders[port].link_falls - falls, at_end, at_rise));
      end
    end
    check_copy(copy);
    reg_read(PORT_STATUS + 12'(4 * port), at_end);
    if (at_end[3:0] != 4'hF || at_end[31:8] != at_rise[31:8] || senders[port].link_falls != falls) begin
      fail($sformatf("marker_pairs: port %0d after the relink: PORT_STATUS %h, %h at the relink, %0d link falls",
                     port, at_end, at_rise, senders[port].link_falls - falls));
    end
  endtask

  // One process per port
  bit         pair_go       = 0;
  logic [7:0] pair_finished = '0;

  for (genvar p = 0; p < PORTS; p++) begin : gen_pair_case
    initial begin
      wait (pair_go);
      if (pair_go) begin
        pair_case(p);
      end
      pair_finished[p] = 1'b1;
    end
  end

  task automatic run_marker_pairs();
    pair_go = 1;
    wait (pair_finished == '1);
  endtask

  // ---------------------------------------------------------------------------
  // Run: crc_last_flit
  // ---------------------------------------------------------------------------

  // The code that flit f - 1 leaves unfinished, or -1
  function automatic int continued_code(dce_tb_chunk chunk, int f);
    int boundary;
    boundary = f * CODE_SLOTS;
    for (int code = 0; code < chunk.code_start.size(); code++) begin
      if (chunk.code_start[code] < boundary && chunk.code_start[code] + chunk.code_length(code) > boundary) begin
        return code;
      end
    end
    return -1;
  endfunction

  // A chunk whose second-to-last flit ends inside a RAW. With further
  // codes, the last flit also starts another code and ends with PAD.
  function automatic bit raw_into_last(dce_tb_chunk chunk, bit further);
    int last;
    int code;
    last = chunk.flits - 1;
    code = continued_code(chunk, last);
    if (last < 1 || code < 0 || chunk.stream[chunk.code_start[code]][2:0] != RAW) begin
      return 0;
    end
    return !further || (code + 1 < chunk.code_start.size() && chunk.stream.size() < CODE_SLOTS * chunk.flits);
  endfunction

  // Credits of every flit sent on the port are back within 300 cycles of
  // the last word of its last flit
  task automatic port_credits_prompt(int port);
    real limit;
    limit = $realtime + 3000.0;
    while (!senders[port].idle()) begin
      @(posedge core_clk);
      if ($realtime > limit) begin
        fail($sformatf("port %0d: sender still busy", port));
      end
    end
    limit = $realtime + CREDIT_RETURN_CYCLES * core_period_ns + real'(EB_DEPTH) * LANE_NS;
    while (senders[port].link_up && senders[port].outstanding != 0) begin
      @(posedge core_clk);
      if ($realtime > limit) begin
        fail($sformatf("port %0d: %0d flit credits not back %0d cycles after the last flit, whose CRC failed",
                       port, senders[port].outstanding, CREDIT_RETURN_CYCLES));
      end
    end
  endtask

  // One chunk whose last flit fails its CRC, after which the transmitter
  // stops. The blocks of the earlier flits arrive, and software then
  // recovers the copy and sends another.
  task automatic last_flit_drop(int port, bit all_raw);
    dce_tb_chunk chunk;
    int          members [$];
    bit          lost [CHUNK_BLOCKS];
    int          expected;
    int          attempts;
    real         limit;
    attempts = 0;
    do begin
      chunk = all_raw ? weighted_chunk(port, port, 0, 0, 0, 0, 0, 1) : weighted_chunk(port, port, 0, 2, 3, 3, 2, 3);
      attempts++;
      if (attempts > 1000) begin
        fail("bench: no chunk with a RAW continued into its last flit");
      end
    end while (!raw_into_last(chunk, !all_raw));
    chunk.corrupt_flit = chunk.flits - 1;
    chunk.flit_members(chunk.flits - 1, members);
    foreach (members[i]) begin
      lost[members[i]] = 1;
    end
    bring_up(8'(1 << port));
    program_copy(port, 1);
    expected = 0;
    for (int b = 0; b < CHUNK_BLOCKS; b++) begin
      score.expect_block(port, port, 0, b, chunk.blocks[b], lost[b] ? FORBIDDEN : PENDING);
      expected += lost[b] ? 0 : 1;
    end
    senders[port].jobs.push_back(chunk);
    enable_senders(8'(1 << port));
    wait_links(8'(1 << port), 4000.0);
    step($sformatf("port %0d: %0d flits, continuation %0d in the last, %0d blocks lost",
                   port, chunk.flits, chunk.continuation[chunk.flits - 1], CHUNK_BLOCKS - expected));
    port_credits_prompt(port);

    // Earlier blocks written, one CRC error, and no row of the lost flit
    limit = $realtime + 1000.0;
    while (score.accepted[port] < expected) begin
      @(posedge core_clk);
      if ($realtime > limit) begin
        fail($sformatf("crc_last_flit: copy %0d has %0d of the %0d blocks before the dropped flit",
                       port, score.accepted[port], expected));
      end
    end
    repeat (50) @(posedge core_clk);
    check_port_status(port, 32'h0000010F, '1);
    expect_read(copy_register(port, STATUS), 32'(expected), '1);

    recover_in_turn(port, 8'(1 << port));
    program_copy(port + 8, 2);
    queue_copy(port, port + 8, 2, 2, 3, 3, 2, 3);
    wait_copy_done(port + 8, 3000.0);
    check_copy(port + 8);
    check_port_status(port, 32'h0000010F, '1);
  endtask

  // A chunk of 32 RAW blocks on port 0, and mixed chunks whose last flit
  // also starts further codes on ports 3, 4 and 6, one process per port
  localparam logic [7:0] DROP_PORTS = 8'b0101_1001;

  bit         drop_go       = 0;
  logic [7:0] drop_finished = '0;

  for (genvar p = 0; p < PORTS; p++) begin : gen_last_flit_drop
    if (DROP_PORTS[p]) begin : gen_port
      initial begin
        wait (drop_go);
        if (drop_go) begin
          last_flit_drop(p, p == 0);
        end
        drop_finished[p] = 1'b1;
      end
    end
  end

  task automatic run_crc_last_flit();
    drop_go = 1;
    wait (drop_finished == DROP_PORTS);
  endtask

  // ---------------------------------------------------------------------------
  // Run: cut_flit
  // ---------------------------------------------------------------------------

  // Flit A (copy 2, chunk 5, row 0x20) holds a ZRUN of 29 blocks, two B8D1
  // codes and a RAW for block 31 up to its fourth payload word. Flit F (row
  // 0x3F, continuation 4) finishes the RAW, but only its beats 0 and 1 are
  // sent before the regular marker pair cuts it. Flit G (copy 7, chunk 9,
  // row 0x40) holds a ZERO. Row 0x3F must not be written, so chunk 5 never
  // completes, and software recovers copy 2 after a link restart.
  task automatic run_cut_flit();
    localparam int PORT = 0;
    int          cut_copies [2] = '{2, 7};
    dce_tb_chunk first;
    dce_tb_chunk second;
    word_t       words [16];
    word_t       code [9];
    row_t        delta [2];
    row_t        raw;
    int          length;
    logic [31:0] value;

    delta[0] = random_block(B8D1);
    delta[1] = random_block(B8D1);
    raw      = random_block(RAW);

    // Flit A
    words = '{default: '0};
    words[0] = flit_header(2, 5, 7'h20, 0);
    words[1] = code_header(ZRUN, 29);
    encode_block(delta[0], code, length);
    for (int j = 0; j < 4; j++) begin
      words[2 + j] = code[j];
    end
    encode_block(delta[1], code, length);
    for (int j = 0; j < 4; j++) begin
      words[6 + j] = code[j];
    end
    encode_block(raw, code, length);
    for (int j = 0; j < 5; j++) begin
      words[10 + j] = code[j];
    end
    words[15] = flit_crc(words);
    first = new(PORT, 2, 5);
    first.directed = 1;
    first.flits    = 2;
    first.cut_flit = 1;
    for (int i = 0; i < 16; i++) begin
      first.flit_words.push_back(words[i]);
    end

    // Flit F
    words = '{default: '0};
    words[0] = flit_header(2, 5, 7'h3F, 4);
    for (int j = 0; j < 4; j++) begin
      words[1 + j] = code[5 + j];
    end
    words[15] = flit_crc(words);
    for (int i = 0; i < 16; i++) begin
      first.flit_words.push_back(words[i]);
    end

    // Flit G
    words = '{default: '0};
    words[0] = flit_header(7, 9, 7'h40, 0);
    words[1] = code_header(ZERO, 1);
    words[15] = flit_crc(words);
    second = new(PORT, 7, 9);
    second.directed = 1;
    second.flits    = 1;
    for (int i = 0; i < 16; i++) begin
      second.flit_words.push_back(words[i]);
    end

    // Blocks 0 to 30 of chunk 5 arrive, and G's zero block may
    bring_up(8'(1 << PORT));
    program_copy(2, 1);
    program_copy(7, 1);
    for (int b = 0; b < 29; b++) begin
      score.expect_block(PORT, 2, 5, b, '0, PENDING);
    end
    score.expect_block(PORT, 2, 5, 29, delta[0], PENDING);
    score.expect_block(PORT, 2, 5, 30, delta[1], PENDING);
    score.expect_block(PORT, 2, 5, 31, raw, FORBIDDEN);
    score.expect_block(PORT, 7, 9, 0, '0, OPTIONAL);
    senders[PORT].jobs.push_back(first);
    senders[PORT].jobs.push_back(second);
    enable_senders(8'(1 << PORT));
    wait_links(8'(1 << PORT), 4000.0);
    wait_drained(3000.0);
    repeat (CREDIT_RETURN_CYCLES) @(posedge core_clk);

    // Chunk 5 short of its last row, its slot held, no error counted, and
    // every credit back but F's
    expect_read(copy_register(2, STATUS), 32'd31, '1);
    if (!senders[PORT].slot_busy[1]) begin
      fail("cut_flit: slot 1 returned although row 0x3F was never written");
    end
    check_port_status(PORT, 32'h0000000F, '1);
    if (senders[PORT].outstanding != 1) begin
      fail($sformatf("cut_flit: %0d flit credits missing, expected only that of the cut flit",
                     senders[PORT].outstanding));
    end

    // Link restart, since the cut flit's credit never returns, then ABORT
    // of both copies and a new copy 2
    reg_write(PORT_CONTROL + 12'(4 * PORT), 32'h0);
    repeat (9) @(posedge core_clk);
    if (crd_link_up[PORT]) begin
      fail("cut_flit: link still up with enable 0");
    end
    senders[PORT].hold = 1;
    reg_write(PORT_CONTROL + 12'(4 * PORT), 32'h1);
    repeat (70) @(posedge core_clk);
    senders[PORT].hold = 0;
    wait_links(8'(1 << PORT), RELINK_NS);
    foreach (cut_copies[k]) begin
      recover_copy(cut_copies[k], 8'(1 << PORT));
    end
    reg_read(copy_register(2, STATUS), value);
    if (value[31] || value[21:0] != 22'd31) begin
      fail($sformatf("cut_flit: copy 2 status %h after its recovery", value));
    end
    if (senders[PORT].free_slots() != SLOTS) begin
      fail("cut_flit: slots still held after the recovery");
    end
    program_copy(2, 1);
    queue_copy(PORT, 2, 1, 2, 3, 3, 2, 3);
    wait_copy_done(2, 3000.0);
    check_copy(2);
    check_port_status(PORT, 32'h0000000F, '1);
  endtask

  // ---------------------------------------------------------------------------
  // Run: uneven_pairs
  // ---------------------------------------------------------------------------

  // Blocks per flit of each port in tenths, each pair at a mean of 2.5:
  // 4.0 and 1.0, 1.6 and 3.4, 3.0 and 2.0, 2.2 and 2.8
  localparam int UNEVEN_FLITS = 2300;

  int uneven_split [PORTS] = '{40, 10, 16, 34, 30, 20, 22, 28};

  // Flits of chunk k at the given blocks per flit, spread so that the mean
  // is exact
  function automatic int chunk_flits(int tenths, int k);
    return ((k + 1) * 320 + tenths / 2) / tenths - (k * 320 + tenths / 2) / tenths;
  endfunction

  // The sustained workload with each pair split unevenly. A port at 1.0
  // sends one RAW block per flit with PAD, and the others pack mixed codes
  // with continuation into the number of flits of each chunk.
  task automatic run_uneven_pairs();
    int          copy [PORTS];
    int          chunks;
    int          flits;
    logic [31:0] enabled;
    dce_tb_chunk chunk;
    real         lowest;
    string       slow;

    for (int p = 0; p < PORTS; p++) begin
      senders[p].skew = $urandom_range(6) - 3;
    end
    bring_up('1);
    enabled = '0;
    for (int p = 0; p < PORTS; p++) begin
      copy[p] = 3 * p + 1;
      chunks  = (UNEVEN_FLITS * uneven_split[p] + 319) / 320;
      program_copy(copy[p], chunks);
      enabled[copy[p]] = 1'b1;
      for (int k = 0; k < chunks; k++) begin
        if (uneven_split[p] == 10) begin
          chunk = padded_chunk(p, copy[p], k, RAW);
          flits = CHUNK_BLOCKS;
        end else begin
          flits = chunk_flits(uneven_split[p], k);
          chunk = mixed_chunk(p, copy[p], k, flits, 1);
        end
        if (chunk.flits != flits) begin
          fail($sformatf("bench: chunk of %0d flits, wanted %0d", chunk.flits, flits));
        end
        queue_chunk(chunk);
      end
    end
    reg_write(IRQ_ENABLE, enabled);

    sustained_window(copy, enabled, lowest);
    note_port_gbps(lowest);
    slow = "";
    for (int p = 0; p < PORTS; p++) begin
      $display("port %0d: %0d.%0d blocks per flit, %0.3f Gb/s", p, uneven_split[p] / 10, uneven_split[p] % 10,
               score.port_gbps_count(p));
      if (score.port_gbps_count(p) < GOAL_GBPS) begin
        slow = {slow, $sformatf(" port %0d at %0.3f (%0d.%0d blocks per flit)", p, score.port_gbps_count(p),
                                uneven_split[p] / 10, uneven_split[p] % 10)};
      end
    end
    if (slow != "") begin
      print_port_gbps();
      fail($sformatf("uneven_pairs: below %0.1f Gb/s:%s", GOAL_GBPS, slow));
    end
  endtask

endmodule
