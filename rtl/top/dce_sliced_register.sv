// -----------------------------------------------------------------------------
// dce_sliced_register.sv
// Wide register loaded through one clock gate per slice
// -----------------------------------------------------------------------------

// A wide register behind one clock gate takes the gate's clock a whole
// subtree ahead of its flops, which leaves a late enable little time. Here
// every SLICE bits have their own gate, so each gate's subtree is shallow and
// its clock comes close to that of its flops. The gates share the enable.
module dce_sliced_register #(
  parameter int WIDTH    = 256,
  parameter int SLICE    = 32,
  parameter bit INVERTED = 1'b0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             enable,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  localparam int GATES = (WIDTH + SLICE - 1) / SLICE;

  for (genvar g = 0; g < GATES; g++) begin : gen_slice
    localparam int LOW  = g * SLICE;
    localparam int BITS = (WIDTH - LOW < SLICE) ? WIDTH - LOW : SLICE;

    dce_gated_register #(.WIDTH(BITS), .INVERTED(INVERTED)) u_slice (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .enable  (enable),
      .d       (d[LOW +: BITS]),
      .q       (q[LOW +: BITS])
    );
  end

endmodule
