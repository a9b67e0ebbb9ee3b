// -----------------------------------------------------------------------------
// four_state_lane.sv
// Lane clock, reset and idle stream for the four-state run
// -----------------------------------------------------------------------------

`timescale 1ps/1fs

module four_state_lane #(
  parameter real PERIOD_PS = 1204.3,
  parameter real PHASE_PS  = 0.0
) (
  output logic        clk,
  output logic        rst_n,
  output logic        valid,
  output logic        ctrl,
  output logic [63:0] data
);

  localparam int RESET_CYCLES   = 16;
  localparam int MARKER_SPACING = 1024;

  int words = 0;

  initial begin
    clk   = 1'b0;
    rst_n = 1'b0;
    valid = 1'b0;
    ctrl  = 1'b0;
    data  = '0;
    #(PHASE_PS);
    forever begin
      #(PERIOD_PS / 2.0) clk = ~clk;
    end
  end

  // Minimum length, released away from the clock edge
  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    #(PERIOD_PS / 4.0) rst_n = 1'b1;
  end

  // Idle words with a marker every 1024 words
  always @(negedge clk) begin
    valid <= 1'b1;
    ctrl  <= 1'b1;
    data  <= (words % MARKER_SPACING == 0) ? 64'hA5 : 64'h3C;
    words <= words + 1;
  end

endmodule
