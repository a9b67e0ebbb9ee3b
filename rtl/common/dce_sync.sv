// -----------------------------------------------------------------------------
// dce_sync.sv
// Two-stage synchronizer for level signals
// -----------------------------------------------------------------------------

module dce_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] meta;

  // No reset: the source is reset, so both stages settle in two cycles
  always_ff @(posedge clk) begin
    meta <= d;
    q    <= meta;
  end

endmodule
