// -----------------------------------------------------------------------------
// dce_drain_output.sv
// Fabric output register, skid register and drain stall
// -----------------------------------------------------------------------------

// Kept as its own module so that the flow can find every cell of the stage,
// gates included, and move the stage beside its fabric pins.
(* keep_hierarchy *)
module dce_drain_output (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         abort_active,
  input  logic [4:0]   abort_copy,
  input  logic [7:0]   release_mask,
  output logic         abort_pending,

  input  logic         beat_valid,
  input  logic         beat_drop,
  input  logic [7:0]   beat_tag,
  input  logic [42:5]  beat_addr,
  input  logic [255:0] beat_data,
  output logic         advance,

  output logic         fab_valid,
  output logic [42:0]  fab_addr,
  output logic [255:0] fab_data,
  input  logic         fab_ready,

  output logic         accept_valid,
  output logic [4:0]   accept_copy
);

  localparam int ENTRY = 8 + 38 + 256;

  logic [ENTRY-1:0] beat_entry;
  logic [ENTRY-1:0] skid_entry;
  logic [ENTRY-1:0] output_entry;
  logic [7:0]       skid_tag;
  logic [7:0]       output_tag;
  logic             skid_valid;
  logic             skid_abort;
  logic             skid_drop;
  logic             output_abort;
  logic             hold;
  logic             push;
  logic             output_load;
  logic             take_skid;
  logic             take_beat;
  logic             skid_write;
  logic             skid_valid_next;
  logic             fab_valid_next;

  // Tag: port of the pair, slot and copy ID
  assign beat_entry   = {beat_tag, beat_addr, beat_data};
  assign skid_tag     = skid_entry[ENTRY-1 -: 8];
  assign output_tag   = output_entry[ENTRY-1 -: 8];
  assign skid_abort   = abort_active & (skid_tag[4:0] == abort_copy);
  assign skid_drop    = skid_abort | release_mask[skid_tag[7:5]];
  assign output_abort = fab_valid & abort_active & (output_tag[4:0] == abort_copy);

  // ---------------------------------------------------------------------------
  // Queue control
  // ---------------------------------------------------------------------------

  // fab_ready goes from the pin into the output clock gate and the stall
  assign advance     = ~hold;
  assign push        = advance & beat_valid & ~beat_drop;
  assign output_load = ~fab_valid | fab_ready;
  assign take_skid   = output_load & skid_valid;
  assign take_beat   = output_load & ~skid_valid & push;
  assign skid_write  = push & ~take_beat;

  // A beat of an aborted copy or a released slot leaves the skid at once, but
  // a presented beat is never withdrawn
  assign skid_valid_next = skid_write | (skid_valid & ~take_skid & ~skid_drop);
  assign fab_valid_next  = output_load ? (take_skid ? ~skid_drop : take_beat) : fab_valid;

  // The stall is the registered state "output and skid both full", so the
  // spine stops one cycle before a further beat could arrive.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
      fab_valid  <= 1'b0;
      hold       <= 1'b0;
    end else begin
      skid_valid <= skid_valid_next;
      fab_valid  <= fab_valid_next;
      hold       <= skid_valid_next & fab_valid_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Skid and output registers
  // ---------------------------------------------------------------------------

  dce_gated_register #(.WIDTH(ENTRY)) u_skid (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (skid_write),
    .d       (beat_entry),
    .q       (skid_entry)
  );

  // The select is the skid's own valid bit, so fab_ready reaches only the gate
  dce_gated_register #(.WIDTH(ENTRY)) u_output (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (output_load),
    .d       (skid_valid ? skid_entry : beat_entry),
    .q       (output_entry)
  );

  assign fab_data = output_entry[255:0];
  assign fab_addr = {output_entry[293:256], 5'd0};

  // ---------------------------------------------------------------------------
  // Accepted beats and abort report
  // ---------------------------------------------------------------------------

  // A presented beat of the aborted copy keeps the abort busy until accepted

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accept_valid  <= 1'b0;
      accept_copy   <= '0;
      abort_pending <= 1'b0;
    end else begin
      accept_valid  <= fab_valid & fab_ready;
      accept_copy   <= output_tag[4:0];
      abort_pending <= (skid_valid & skid_abort) | output_abort;
    end
  end

endmodule
