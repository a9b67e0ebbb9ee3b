// -----------------------------------------------------------------------------
// dce_reset_leaf.sv
// Last stage of the core reset tree
// -----------------------------------------------------------------------------

// Every leaf samples the same root register, so flat synthesis would merge
// them into one flop. The kept hierarchy leaves one cell per instance, which
// the flow can place beside its own loads.
(* keep_hierarchy *)
module dce_reset_leaf (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_n_out
);

  always_ff @(posedge clk) begin
    rst_n_out <= rst_n_in;
  end

endmodule
