// -----------------------------------------------------------------------------
// dce_gated_register.sv
// Register loaded through a clock gate
// -----------------------------------------------------------------------------

module dce_gated_register #(
  parameter int WIDTH    = 32,
  parameter bit INVERTED = 1'b0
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

  // INVERTED stores the complement. The kit's flops have only a QN output, so
  // a chain of wide stages in alternate polarity needs no inverter per bit.
  if (INVERTED) begin : gen_inverted
    logic [WIDTH-1:0] q_n;

    always_ff @(posedge gated_clk) begin
      q_n <= ~d;
    end

    assign q = ~q_n;
  end else begin : gen_true
    always_ff @(posedge gated_clk) begin
      q <= d;
    end
  end

endmodule
