// -----------------------------------------------------------------------------
// dce_slots.sv
// Row-valid bits, slot tags and row pick of one port
// -----------------------------------------------------------------------------

module dce_slots (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        write_valid,
  input  logic [6:0]  write_row,
  input  logic [4:0]  write_copy,
  input  logic [15:0] write_chunk,

  input  logic        abort_active,
  input  logic [4:0]  abort_copy,
  input  logic [3:0]  release_slots,

  output logic        pick_valid,
  output logic [6:0]  pick_row,
  output logic [4:0]  pick_copy,
  output logic [15:0] pick_chunk,
  input  logic        issue,

  output logic [3:0]  slot_free,
  output logic        abort_pending
);

  // ---------------------------------------------------------------------------
  // Lowest set bit of a slot
  // ---------------------------------------------------------------------------

  function automatic logic [4:0] lowest_index(input logic [31:0] bits);
    logic [4:0] index;
    index = '0;
    for (int i = 31; i >= 0; i--) begin
      if (bits[i]) begin
        index = 5'(i);
      end
    end
    return index;
  endfunction

  logic [3:0][31:0] row_valid;
  logic [3:0]       tag_valid;
  logic [3:0][4:0]  tag_copy;
  logic [3:0][15:0] tag_chunk;
  logic [3:0][4:0]  issued;
  logic [1:0]       last_slot;

  // ---------------------------------------------------------------------------
  // Row pick
  // ---------------------------------------------------------------------------

  logic [3:0]       slot_any;
  logic [3:0][4:0]  slot_index;
  logic [1:0]       pick_slot;
  logic [3:0]       slot_grant;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      slot_any[s]   = |row_valid[s];
      slot_index[s] = lowest_index(row_valid[s]);
    end
  end

  always_comb begin
    logic       found;
    logic [1:0] candidate;
    found     = 1'b0;
    pick_slot = last_slot;
    for (int k = 1; k <= 4; k++) begin
      candidate = last_slot + 2'(k);
      if (!found && slot_any[candidate]) begin
        found     = 1'b1;
        pick_slot = candidate;
      end
    end
  end

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      slot_grant[s] = pick_slot == 2'(s);
    end
  end

  assign pick_valid = |slot_any;
  assign pick_row   = {pick_slot, slot_index[pick_slot]};
  assign pick_copy  = tag_copy[pick_slot];
  assign pick_chunk = tag_chunk[pick_slot];

  // ---------------------------------------------------------------------------
  // Slot tags
  // ---------------------------------------------------------------------------

  logic       write_keep;
  logic [3:0] tag_load;

  // Writes of a copy under abort still reach the SRAM but never set a row-valid bit
  assign write_keep = write_valid & ~(abort_active & write_copy == abort_copy);

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      tag_load[s] = write_keep & (write_row[6:5] == 2'(s));
    end
  end

  for (genvar s = 0; s < 4; s++) begin : gen_tag
    dce_gated_register #(.WIDTH(21)) u_tag (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .enable  (tag_load[s]),
      .d       ({write_chunk, write_copy}),
      .q       ({tag_chunk[s], tag_copy[s]})
    );
  end

  // ---------------------------------------------------------------------------
  // Slot release
  // ---------------------------------------------------------------------------

  logic [3:0] slot_issue;
  logic [3:0] slot_done;
  logic [3:0] slot_abort;
  logic [3:0] slot_release;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      slot_issue[s]   = issue & slot_grant[s];
      slot_done[s]    = slot_issue[s] & (issued[s] == 5'd31);
      slot_abort[s]   = abort_active & tag_valid[s] & (tag_copy[s] == abort_copy);
      slot_release[s] = slot_done[s] | slot_abort[s] | release_slots[s];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_valid <= '0;
      issued    <= '0;
      last_slot <= '0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        if (slot_release[s]) begin
          tag_valid[s] <= 1'b0;
          issued[s]    <= '0;
        end else begin
          if (tag_load[s]) begin
            tag_valid[s] <= 1'b1;
          end
          if (slot_issue[s]) begin
            issued[s] <= issued[s] + 5'd1;
          end
        end
      end
      if (issue) begin
        last_slot <= pick_slot;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Write delay
  // ---------------------------------------------------------------------------

  // The row-valid bit is set three cycles after the SRAM write, so that part of
  // the fixed drain latency is spent in narrow registers rather than in wide
  // spine stages. A set is dropped when its slot was released meanwhile.
  logic [2:0]      delay_valid;
  logic [2:0][6:0] delay_row;
  logic            set_valid;
  logic [6:0]      set_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delay_valid <= '0;
    end else begin
      delay_valid <= {delay_valid[1:0], write_keep};
    end
  end

  always_ff @(posedge clk) begin
    delay_row <= {delay_row[1:0], write_row};
  end

  assign set_valid = delay_valid[2] & tag_valid[delay_row[2][6:5]];
  assign set_row   = delay_row[2];

  // ---------------------------------------------------------------------------
  // Row-valid bits
  // ---------------------------------------------------------------------------

  logic [3:0][31:0] row_set;
  logic [3:0][31:0] row_clear;

  // Row decoders, predecoded in groups of eight rows
  logic [15:0]     set_group;
  logic [7:0]      set_member;
  logic [3:0][3:0] clear_group;
  logic [3:0][7:0] clear_member;

  for (genvar g = 0; g < 16; g++) begin : gen_set_group
    assign set_group[g] = set_valid & (set_row[6:3] == 4'(g));
  end

  for (genvar m = 0; m < 8; m++) begin : gen_set_member
    assign set_member[m] = set_row[2:0] == 3'(m);
  end

  for (genvar s = 0; s < 4; s++) begin : gen_slot
    for (genvar g = 0; g < 4; g++) begin : gen_clear_group
      assign clear_group[s][g] = slot_issue[s] & (slot_index[s][4:3] == 2'(g));
    end
    for (genvar m = 0; m < 8; m++) begin : gen_clear_member
      assign clear_member[s][m] = slot_index[s][2:0] == 3'(m);
    end
    for (genvar r = 0; r < 32; r++) begin : gen_row
      assign row_set[s][r]   = set_group[4 * s + r / 8] & set_member[r % 8];
      assign row_clear[s][r] = clear_group[s][r / 8] & clear_member[s][r % 8];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_valid <= '0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        if (slot_release[s]) begin
          row_valid[s] <= '0;
        end else begin
          row_valid[s] <= (row_valid[s] & ~row_clear[s]) | row_set[s];
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Slot credits and abort report
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_free     <= '0;
      abort_pending <= 1'b0;
    end else begin
      slot_free     <= slot_release;
      abort_pending <= |slot_abort;
    end
  end

endmodule
