// -----------------------------------------------------------------------------
// dce_staging.sv
// Staging buffer and port-side registers of one port
// -----------------------------------------------------------------------------

module dce_staging (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         stg_wr_en,
  input  logic [6:0]   stg_wr_row,
  input  logic [4:0]   stg_wr_copy,
  input  logic [15:0]  stg_wr_chunk,
  input  logic [255:0] stg_wr_data,

  output logic         pick_valid,
  output logic [6:0]   pick_row,
  output logic [4:0]   pick_copy,
  output logic [15:0]  pick_chunk,
  input  logic         issue,
  output logic [255:0] rd_data,

  output logic [3:0]   slot_free,

  input  logic         abort_active,
  input  logic [4:0]   abort_copy,
  input  logic [3:0]   release_slots,
  output logic         abort_pending,

  input  logic [1:0]   sts_lane_lock,
  input  logic         sts_aligned,
  input  logic         sts_link_up,
  input  logic         sts_crc_err,
  input  logic         sts_code_err,
  input  logic         sts_deskew_err,
  output logic [1:0]   status_lane_lock,
  output logic         status_aligned,
  output logic         status_link_up,
  output logic         status_crc_err,
  output logic         status_code_err,
  output logic         status_deskew_err,

  input  logic         enable,
  output logic         cfg_enable
);

  // ---------------------------------------------------------------------------
  // Staging SRAMs
  // ---------------------------------------------------------------------------

  // The partition's output register is the SRAM input register, so the write
  // pins are driven straight from stg_wr_* with no logic in between.
  dce_staging_ram u_ram0 (
    .clk     (clk),
    .wr_en   (stg_wr_en),
    .wr_row  (stg_wr_row),
    .wr_data (stg_wr_data[63:0]),
    .rd_en   (issue),
    .rd_row  (pick_row),
    .rd_data (rd_data[63:0])
  );

  dce_staging_ram u_ram1 (
    .clk     (clk),
    .wr_en   (stg_wr_en),
    .wr_row  (stg_wr_row),
    .wr_data (stg_wr_data[127:64]),
    .rd_en   (issue),
    .rd_row  (pick_row),
    .rd_data (rd_data[127:64])
  );

  dce_staging_ram u_ram2 (
    .clk     (clk),
    .wr_en   (stg_wr_en),
    .wr_row  (stg_wr_row),
    .wr_data (stg_wr_data[191:128]),
    .rd_en   (issue),
    .rd_row  (pick_row),
    .rd_data (rd_data[191:128])
  );

  dce_staging_ram u_ram3 (
    .clk     (clk),
    .wr_en   (stg_wr_en),
    .wr_row  (stg_wr_row),
    .wr_data (stg_wr_data[255:192]),
    .rd_en   (issue),
    .rd_row  (pick_row),
    .rd_data (rd_data[255:192])
  );

  // ---------------------------------------------------------------------------
  // Abort and release
  // ---------------------------------------------------------------------------

  logic       local_abort_active;
  logic [4:0] local_abort_copy;
  logic [3:0] local_release;

  dce_local_copy #(.WIDTH(10)) u_command (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({abort_active, abort_copy, release_slots}),
    .q     ({local_abort_active, local_abort_copy, local_release})
  );

  // ---------------------------------------------------------------------------
  // Row-valid bits and slots
  // ---------------------------------------------------------------------------

  dce_slots u_slots (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .write_valid   (stg_wr_en),
    .write_row     (stg_wr_row),
    .write_copy    (stg_wr_copy),
    .write_chunk   (stg_wr_chunk),
    .abort_active  (local_abort_active),
    .abort_copy    (local_abort_copy),
    .release_slots (local_release),
    .pick_valid    (pick_valid),
    .pick_row      (pick_row),
    .pick_copy     (pick_copy),
    .pick_chunk    (pick_chunk),
    .issue         (issue),
    .slot_free     (slot_free),
    .abort_pending (abort_pending)
  );

  // ---------------------------------------------------------------------------
  // Port status and control
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_lane_lock  <= '0;
      status_aligned    <= 1'b0;
      status_link_up    <= 1'b0;
      status_crc_err    <= 1'b0;
      status_code_err   <= 1'b0;
      status_deskew_err <= 1'b0;
      cfg_enable        <= 1'b1;
    end else begin
      status_lane_lock  <= sts_lane_lock;
      status_aligned    <= sts_aligned;
      status_link_up    <= sts_link_up;
      status_crc_err    <= sts_crc_err;
      status_code_err   <= sts_code_err;
      status_deskew_err <= sts_deskew_err;
      cfg_enable        <= enable;
    end
  end

endmodule
