// -----------------------------------------------------------------------------
// harness.sv
// Single-gate and sliced output registers for the SAT proof
// -----------------------------------------------------------------------------

module single_register (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         enable,
  input  logic [301:0] d,
  output logic [301:0] q
);

  dce_gated_register #(.WIDTH(302), .INVERTED(1)) u_register (.*);

endmodule

module sliced_register (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         enable,
  input  logic [301:0] d,
  output logic [301:0] q
);

  dce_sliced_register #(.WIDTH(302), .SLICE(38), .INVERTED(1)) u_register (.*);

endmodule
