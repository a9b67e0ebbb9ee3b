// -----------------------------------------------------------------------------
// load_enable.sv
// Gated register modelled as a load enable
// -----------------------------------------------------------------------------

// The clock gate passes the edge while enable, reset or scan enable is high,
// which a load enable on the free clock models for SAT.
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

  logic [WIDTH-1:0] stored;

  always_ff @(posedge clk) begin
    if (enable | ~rst_n | scan_en) begin
      stored <= INVERTED ? ~d : d;
    end
  end

  assign q = INVERTED ? ~stored : stored;

endmodule
