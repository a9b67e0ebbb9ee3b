// -----------------------------------------------------------------------------
// dce_clock_gate.sv
// Integrated clock gate wrapper
// -----------------------------------------------------------------------------

module dce_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic rst_n,
  input  logic scan_en,
  output logic gated_clk
);

  logic cell_enable;

  // The clock runs while the domain is in reset, so that gated registers see it
  assign cell_enable = enable | ~rst_n;

  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (cell_enable),
    .SE   (scan_en),
    .GCLK (gated_clk)
  );

endmodule
