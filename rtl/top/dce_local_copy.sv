// -----------------------------------------------------------------------------
// dce_local_copy.sv
// Unit's own register copy of a broadcast command
// -----------------------------------------------------------------------------

// Units that copy the same broadcast hold identical registers, which flat
// synthesis would merge into one. The kept hierarchy leaves a copy in every
// unit, so that each is placed beside the logic that reads it.
(* keep_hierarchy *)
module dce_local_copy #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      q <= '0;
    end else begin
      q <= d;
    end
  end

endmodule
