// -----------------------------------------------------------------------------
// dce_drain.sv
// Drain channel of one port pair
// -----------------------------------------------------------------------------

module dce_drain (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic [1:0]          pick_valid,
  input  logic [1:0][6:0]     pick_row,
  input  logic [1:0][4:0]     pick_copy,
  input  logic [1:0][15:0]    pick_chunk,
  output logic [1:0]          issue,
  input  logic [1:0][255:0]   rd_data,

  input  logic [31:0][32:0]   copy_base,

  input  logic                abort_active,
  input  logic [4:0]          abort_copy,
  input  logic [1:0][3:0]     release_slots,
  output logic                abort_pending,

  output logic                fab_valid,
  output logic [42:0]         fab_addr,
  output logic [255:0]        fab_data,
  input  logic                fab_ready,

  output logic                accept_valid,
  output logic [4:0]          accept_copy
);

  logic hold;
  logic read_advance;
  logic spine_advance;

  // ---------------------------------------------------------------------------
  // Abort and release commands
  // ---------------------------------------------------------------------------

  logic       local_abort_active;
  logic [4:0] local_abort_copy;
  logic [7:0] release_mask;
  logic       output_abort_active;
  logic [4:0] output_abort_copy;
  logic [7:0] output_release_mask;

  // The read side and the output side each keep a copy of the commands and of
  // the release window, because the read stage and the output stage lie up to
  // 600 um apart. Both copies load at the same edges and always agree.
  logic [1:0]      side_abort_active;
  logic [1:0][4:0] side_abort_copy;
  logic [1:0][7:0] side_mask;

  for (genvar side = 0; side < 2; side++) begin : gen_command
    logic [7:0] release_copy;
    logic [7:0] window;
    logic [2:0] timer;

    dce_local_copy #(.WIDTH(14)) u_command (
      .clk   (clk),
      .rst_n (rst_n),
      .d     ({abort_active, abort_copy, release_slots}),
      .q     ({side_abort_active[side], side_abort_copy[side], release_copy})
    );

    // A released slot frees at the edge after the release command, and a row
    // of it may be read at that same edge. Beats of the slot are dropped for
    // five more cycles, which covers the read stage to the output. The slot
    // cannot refill that soon, because its credit must first reach the
    // transmitter.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        window <= '0;
        timer  <= '0;
      end else if (|release_copy) begin
        window <= window | release_copy;
        timer  <= 3'd5;
      end else if (timer != 3'd0) begin
        timer <= timer - 3'd1;
      end else begin
        window <= '0;
      end
    end

    assign side_mask[side] = window | release_copy;
  end

  assign local_abort_active  = side_abort_active[0];
  assign local_abort_copy    = side_abort_copy[0];
  assign release_mask        = side_mask[0];
  assign output_abort_active = side_abort_active[1];
  assign output_abort_copy   = side_abort_copy[1];
  assign output_release_mask = side_mask[1];

  // ---------------------------------------------------------------------------
  // Port pick and SRAM read
  // ---------------------------------------------------------------------------

  logic last_port;
  logic choose_odd;

  assign choose_odd = pick_valid[1] & (~pick_valid[0] | ~last_port);
  assign issue[1]   = read_advance & choose_odd;
  assign issue[0]   = read_advance & pick_valid[0] & ~choose_odd;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_port <= 1'b0;
    end else if (|issue) begin
      last_port <= choose_odd;
    end
  end

  // ---------------------------------------------------------------------------
  // Read stage: tag of the beat held at the SRAM output
  // ---------------------------------------------------------------------------

  logic        read_valid;
  logic        read_abort;
  logic        read_drop;
  logic        read_port;
  logic [1:0]  read_slot;
  logic [4:0]  read_copy;
  logic [15:0] read_chunk;
  logic [4:0]  read_row;
  logic [7:0]  read_tag;

  assign read_tag   = {read_port, read_slot, read_copy};
  assign read_abort = read_valid & local_abort_active & (read_copy == local_abort_copy);
  assign read_drop  = read_abort | (read_valid & release_mask[read_tag[7:5]]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else if (read_advance) begin
      read_valid <= |issue;
    end else begin
      read_valid <= read_valid & ~read_drop;
    end
  end

  logic [6:0]  chosen_row;
  logic [4:0]  chosen_copy;
  logic [15:0] chosen_chunk;

  assign chosen_row   = choose_odd ? pick_row[1] : pick_row[0];
  assign chosen_copy  = choose_odd ? pick_copy[1] : pick_copy[0];
  assign chosen_chunk = choose_odd ? pick_chunk[1] : pick_chunk[0];

  dce_gated_register #(.WIDTH(29)) u_read_tag (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (|issue),
    .d       ({choose_odd, chosen_row[6:5], chosen_copy, chosen_chunk, chosen_row[4:0]}),
    .q       ({read_port, read_slot, read_copy, read_chunk, read_row})
  );

  // The copy ID is also held decoded, one bit per copy, for the copy table
  // lookup below. Each port's copy ID is decoded before the pick, so that the
  // lookup's select comes straight from a register and its paths are as
  // short as the copy table's own into the same register.
  logic [1:0][31:0] pick_hot;
  logic [31:0]      read_hot;

  for (genvar side = 0; side < 2; side++) begin : gen_pick_hot
    assign pick_hot[side] = 32'd1 << pick_copy[side];
  end

  dce_gated_register #(.WIDTH(32)) u_read_hot (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (|issue),
    .d       (choose_odd ? pick_hot[1] : pick_hot[0]),
    .q       (read_hot)
  );

  // ---------------------------------------------------------------------------
  // SRAM output register and copy table lookup
  // ---------------------------------------------------------------------------

  // The beat register sits beside the SRAMs. Its tag is a separate register,
  // so that it can be placed by the copy table at the fabric end. Its copy of
  // the stall also serves the pick and the read stage.
  logic         sram_valid;
  logic         sram_abort;
  logic [7:0]   sram_tag;
  logic [255:0] sram_data;
  logic [32:0]  sram_base;
  logic [15:0]  sram_chunk;
  logic [4:0]   sram_row;

  dce_spine_stage #(.WIDTH(256)) u_sram_stage (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .hold         (hold),
    .advance      (read_advance),
    .abort_active (local_abort_active),
    .abort_copy   (local_abort_copy),
    .release_mask (release_mask),
    .in_valid     (read_valid),
    .in_tag       (read_tag),
    .in_data      (read_port ? rd_data[1] : rd_data[0]),
    .out_valid    (sram_valid),
    .out_abort    (sram_abort),
    .out_drop     (),
    .out_tag      (sram_tag),
    .out_data     (sram_data)
  );

  // The table is read as an AND-OR of the decoded copy ID, which maps to
  // fewer cells than a mux tree of this width.
  logic [32:0] lookup_base;

  always_comb begin
    lookup_base = '0;
    for (int i = 0; i < 32; i++) begin
      lookup_base = lookup_base | (copy_base[i] & {33{read_hot[i]}});
    end
  end

  dce_gated_register #(.WIDTH(54)) u_lookup (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (read_advance & read_valid),
    .d       ({lookup_base, read_chunk, read_row}),
    .q       ({sram_base, sram_chunk, sram_row})
  );

  // ---------------------------------------------------------------------------
  // Spine stage and fabric address
  // ---------------------------------------------------------------------------

  logic         spine_valid;
  logic         spine_abort;
  logic         spine_drop;
  logic [7:0]   spine_tag;
  logic [255:0] spine_data;
  logic [42:5]  spine_addr;

  // Stored inverted, so that the beat passes from the SRAM stage to the skid
  // without an inverter on each bit
  dce_spine_stage #(.WIDTH(256), .INVERTED(1)) u_spine_stage (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .hold         (hold),
    .advance      (spine_advance),
    .abort_active (output_abort_active),
    .abort_copy   (output_abort_copy),
    .release_mask (output_release_mask),
    .in_valid     (sram_valid),
    .in_tag       (sram_tag),
    .in_data      (sram_data),
    .out_valid    (spine_valid),
    .out_abort    (spine_abort),
    .out_drop     (spine_drop),
    .out_tag      (spine_tag),
    .out_data     (spine_data)
  );

  // Fabric address: base + chunk * 1024 + row * 32
  dce_gated_register #(.WIDTH(38)) u_address (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (spine_advance & sram_valid),
    .d       ({sram_base + {17'd0, sram_chunk}, sram_row}),
    .q       (spine_addr)
  );

  // ---------------------------------------------------------------------------
  // Output register and skid
  // ---------------------------------------------------------------------------

  logic output_pending;

  dce_drain_output u_output (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .abort_active  (output_abort_active),
    .abort_copy    (output_abort_copy),
    .release_mask  (output_release_mask),
    .abort_pending (output_pending),
    .beat_valid    (spine_valid),
    .beat_drop     (spine_drop),
    .beat_tag      (spine_tag),
    .beat_addr     (spine_addr),
    .beat_data     (spine_data),
    .hold          (hold),
    .fab_valid     (fab_valid),
    .fab_addr      (fab_addr),
    .fab_data      (fab_data),
    .fab_ready     (fab_ready),
    .accept_valid  (accept_valid),
    .accept_copy   (accept_copy)
  );

  // ---------------------------------------------------------------------------
  // Abort report
  // ---------------------------------------------------------------------------

  logic spine_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spine_pending <= 1'b0;
    end else begin
      spine_pending <= read_abort | sram_abort | spine_abort;
    end
  end

  assign abort_pending = spine_pending | output_pending;

endmodule
