// -----------------------------------------------------------------------------
// dce_staging_ram.sv
// Staging SRAM wrapper, 128 rows of 64 bits
// -----------------------------------------------------------------------------

module dce_staging_ram (
  input  logic        clk,
  input  logic        wr_en,
  input  logic [6:0]  wr_row,
  input  logic [63:0] wr_data,
  input  logic        rd_en,
  input  logic [6:0]  rd_row,
  output logic [63:0] rd_data
);

  fakeregfile_128x64 u_ram (
    .wclk      (clk),
    .wen_in    (wr_en),
    .waddr_in  (wr_row),
    .wdata_in  (wr_data),
    .wmask_in  ({64{1'b1}}),
    .rclk      (clk),
    .ren_in    (rd_en),
    .raddr_in  (rd_row),
    .rdata_out (rd_data)
  );

endmodule
