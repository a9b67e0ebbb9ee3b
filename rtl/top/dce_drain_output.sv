// -----------------------------------------------------------------------------
// dce_drain_output.sv
// Fabric output register, two-entry skid and drain stall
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
  output logic         hold,

  output logic         fab_valid,
  output logic [42:0]  fab_addr,
  output logic [255:0] fab_data,
  input  logic         fab_ready,

  output logic         accept_valid,
  output logic [4:0]   accept_copy
);

  localparam int ENTRY = 8 + 38 + 256;

  logic [ENTRY-1:0]      beat_entry;
  logic [1:0][ENTRY-1:0] skid_entry;
  logic [ENTRY-1:0]      output_entry;
  logic [1:0]            skid_live;
  logic                  skid_head;
  logic [1:0]            skid_abort;
  logic [1:0]            skid_drop;
  logic [4:0]            output_copy;
  logic                  output_abort;
  logic                  stall;

  // Tag: port of the pair, slot and copy ID
  assign beat_entry   = {beat_tag, beat_addr, beat_data};
  assign output_copy  = output_entry[ENTRY-4 -: 5];
  assign output_abort = fab_valid & abort_active & (output_copy == abort_copy);

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      skid_abort[k] = abort_active & (skid_entry[k][ENTRY-4 -: 5] == abort_copy);
      skid_drop[k]  = skid_abort[k] | release_mask[skid_entry[k][ENTRY-1 -: 3]];
    end
  end

  // ---------------------------------------------------------------------------
  // Queue control
  // ---------------------------------------------------------------------------

  // The spine stages upstream stall on registered copies of hold, one cycle
  // after it is set, so the stage keeps the same delayed copy to know when they
  // moved. The skid then takes two beats after hold rises.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stall <= 1'b0;
    end else begin
      stall <= hold;
    end
  end

  logic       older;
  logic       newer;
  logic       older_live;
  logic       newer_live;
  logic       arrive;
  logic       push;
  logic       output_load;
  logic       take_skid;
  logic       take_beat;
  logic       skid_write;
  logic       write_slot;
  logic       older_stays;
  logic       newer_stays;
  logic [1:0] skid_live_next;
  logic       skid_head_next;
  logic       fab_valid_next;

  assign older      = skid_head;
  assign newer      = ~skid_head;
  assign older_live = skid_live[older];
  assign newer_live = skid_live[newer];

  // fab_ready goes from the pin into the output clock gate and the valid bits
  assign arrive      = ~stall & beat_valid;
  assign push        = arrive & ~beat_drop;
  assign output_load = ~fab_valid | fab_ready;
  assign take_skid   = output_load & older_live;
  assign take_beat   = output_load & ~older_live & push;
  assign skid_write  = push & ~take_beat;

  // The older entry is live whenever the newer one is. A beat is written into
  // the newer slot behind a live older entry, else into the older slot, which
  // is empty or leaves at this edge, because hold leaves room for two beats.
  assign write_slot  = (older_live & ~newer_live) ? newer : older;
  assign older_stays = older_live & ~take_skid & ~skid_drop[older];
  assign newer_stays = newer_live & ~skid_drop[newer];

  // A beat of an aborted copy or a released slot leaves the skid at once, but
  // a presented beat is never withdrawn
  always_comb begin
    skid_live_next        = '0;
    skid_live_next[older] = older_stays | (skid_write & (write_slot == older));
    skid_live_next[newer] = newer_stays | (skid_write & (write_slot == newer));
    if (older_stays) begin
      skid_head_next = older;
    end else if (newer_stays) begin
      skid_head_next = newer;
    end else begin
      skid_head_next = write_slot;
    end
  end

  assign fab_valid_next = output_load ? (take_skid ? ~skid_drop[older] : take_beat) : fab_valid;

  // Stall count
  logic [3:0] count_bits;
  logic       arrive_output;

  // The stall counts an arriving beat and every skid entry as live without
  // their drop compares, which lie on the long wire from the spine stage. A
  // dropped beat can only stall the spine one cycle longer.
  assign arrive_output = output_load & ~older_live & arrive;
  assign count_bits[0] = output_load ? (take_skid | arrive_output) : fab_valid;
  assign count_bits[1] = older_live & ~take_skid;
  assign count_bits[2] = newer_live;
  assign count_bits[3] = arrive & ~arrive_output;

  // Two or more of the output register and the two skid entries full
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_live <= '0;
      skid_head <= 1'b0;
      fab_valid <= 1'b0;
      hold      <= 1'b0;
    end else begin
      skid_live <= skid_live_next;
      skid_head <= skid_head_next;
      fab_valid <= fab_valid_next;
      hold      <= (count_bits[0] & (count_bits[1] | count_bits[2] | count_bits[3]))
                 | (count_bits[1] & (count_bits[2] | count_bits[3]))
                 | (count_bits[2] & count_bits[3]);
    end
  end

  // ---------------------------------------------------------------------------
  // Skid and output registers
  // ---------------------------------------------------------------------------

  // The skid enables leave out the drop and fab_ready, which only decide
  // whether the written entry is live. A write into a free slot is harmless.
  for (genvar k = 0; k < 2; k++) begin : gen_skid
    dce_gated_register #(.WIDTH(ENTRY)) u_skid (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .enable  (arrive & (write_slot == 1'(k))),
      .d       (beat_entry),
      .q       (skid_entry[k])
    );
  end

  // The select comes from registered state, so fab_ready reaches only the
  // gates, one for every 38 bits. The register is stored inverted, so that the
  // fabric pins need no inverter.
  dce_sliced_register #(.WIDTH(ENTRY), .SLICE(38), .INVERTED(1)) u_output (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (output_load),
    .d       (older_live ? skid_entry[older] : beat_entry),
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
      accept_copy   <= output_copy;
      abort_pending <= (skid_live[0] & skid_abort[0]) | (skid_live[1] & skid_abort[1]) | output_abort;
    end
  end

endmodule
