// -----------------------------------------------------------------------------
// dce_spine_stage.sv
// Clock-gated drain register stage with beat drop
// -----------------------------------------------------------------------------

module dce_spine_stage #(
  parameter int WIDTH    = 256,
  parameter bit INVERTED = 1'b0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             hold,
  output logic             advance,

  input  logic             abort_active,
  input  logic [4:0]       abort_copy,
  input  logic [7:0]       release_mask,

  input  logic             in_valid,
  input  logic [7:0]       in_tag,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  output logic             out_abort,
  output logic             out_drop,
  output logic [7:0]       out_tag,
  output logic [WIDTH-1:0] out_data
);

  // Each stage registers its own copy of the output stage's hold, so the wire
  // from the fabric edge gets a whole cycle. The skid there covers the delay.
  logic stall;

  dce_local_copy #(.WIDTH(1)) u_stall (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (hold),
    .q     (stall)
  );

  assign advance = ~stall;

  // Tag: port of the pair, slot and copy ID
  assign out_abort = out_valid & abort_active & (out_tag[4:0] == abort_copy);
  assign out_drop  = out_abort | (out_valid & release_mask[out_tag[7:5]]);

  // A beat of an aborted copy or a released slot is dropped where it stands
  // while the spine is stalled. A moving one is dropped at the output.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (advance) begin
      out_valid <= in_valid;
    end else begin
      out_valid <= out_valid & ~out_drop;
    end
  end

  dce_gated_register #(.WIDTH(8 + WIDTH), .INVERTED(INVERTED)) u_beat (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (advance & in_valid),
    .d       ({in_tag, in_data}),
    .q       ({out_tag, out_data})
  );

endmodule
