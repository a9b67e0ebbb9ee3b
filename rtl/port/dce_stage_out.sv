// -----------------------------------------------------------------------------
// dce_stage_out.sv
// Staging write output registers
// -----------------------------------------------------------------------------

module dce_stage_out (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         flush,

  input  logic         d2_valid,
  input  logic [6:0]   d2_row,
  input  logic [4:0]   d2_copy,
  input  logic [15:0]  d2_chunk,
  input  logic [255:0] d2_data,

  output logic         stg_wr_en,
  output logic [6:0]   stg_wr_row,
  output logic [4:0]   stg_wr_copy,
  output logic [15:0]  stg_wr_chunk,
  output logic [255:0] stg_wr_data
);

  logic write;
  logic write_clk;

  assign write = d2_valid & ~flush;

  dce_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (write),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  // Row, copy and chunk are reset so that the top sees known tags after reset
  always_ff @(posedge write_clk) begin
    if (~rst_n) begin
      stg_wr_row   <= 7'd0;
      stg_wr_copy  <= 5'd0;
      stg_wr_chunk <= 16'd0;
    end else begin
      stg_wr_row   <= d2_row;
      stg_wr_copy  <= d2_copy;
      stg_wr_chunk <= d2_chunk;
    end
  end

  always_ff @(posedge write_clk) begin
    stg_wr_data <= d2_data;
  end

  always_ff @(posedge clk) begin
    if (~rst_n) begin
      stg_wr_en <= 1'b0;
    end else begin
      stg_wr_en <= write;
    end
  end

endmodule
