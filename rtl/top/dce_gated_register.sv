// -----------------------------------------------------------------------------
// dce_gated_register.sv
// Register loaded through a clock gate
// -----------------------------------------------------------------------------

module dce_gated_register #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             enable,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic gated_clk;

  dce_clock_gate u_gate (
    .clk       (clk),
    .enable    (enable),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    q <= d;
  end

endmodule
