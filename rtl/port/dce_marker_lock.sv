// -----------------------------------------------------------------------------
// dce_marker_lock.sv
// Lane input register, marker lock and idle drop
// -----------------------------------------------------------------------------

module dce_marker_lock (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        lane_valid,
  input  logic        lane_ctrl,
  input  logic [63:0] lane_data,
  input  logic        overflow,
  output logic        wr_en,
  output logic [64:0] wr_entry,
  output logic        locked,
  output logic        overflow_toggle
);

  localparam logic [7:0]  MARKER_CODE = 8'hA5;
  localparam logic [1:0]  MISS_LIMIT  = 2'd3;

  // Words counted since the last marker, so a marker of spacing s arrives at s - 1
  localparam logic [10:0] WINDOW_FIRST = 11'd1023;
  localparam logic [10:0] WINDOW_LAST  = 11'd1026;

  // ---------------------------------------------------------------------------
  // L1 input register
  // ---------------------------------------------------------------------------

  logic        in_valid;
  logic        in_ctrl;
  logic [63:0] in_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= lane_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_ctrl <= lane_ctrl;
    in_data <= lane_data;
  end

  // ---------------------------------------------------------------------------
  // L2 marker lock
  // ---------------------------------------------------------------------------

  logic        is_marker;
  logic        is_data;
  logic        in_window;
  logic        timeout;
  logic        miss;
  logic        lose_lock;
  logic        locked_next;
  logic [10:0] word_count;
  logic [10:0] good_count;
  logic [1:0]  miss_count;

  // Word kinds
  assign is_marker = in_valid & in_ctrl & (in_data[7:0] == MARKER_CODE);
  assign is_data   = in_valid & ~in_ctrl;

  // Spacing from the last marker or from the last marker within the window,
  // so that a stray marker costs one miss and the true marker after it still
  // clears the count
  assign in_window = ((word_count >= WINDOW_FIRST) & (word_count <= WINDOW_LAST)) |
                     ((good_count >= WINDOW_FIRST) & (good_count <= WINDOW_LAST));
  assign timeout   = in_valid & ~is_marker & (word_count == WINDOW_LAST);
  assign miss      = locked & ((is_marker & ~in_window) | timeout);

  // The marker that makes the third miss does not relock. The next marker does.
  assign lose_lock   = overflow | (miss & (miss_count == MISS_LIMIT - 2'd1));
  assign locked_next = (locked | is_marker) & ~lose_lock;

  // The count restarts at a timeout too, so a lane without markers keeps missing
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_count <= '0;
    end else if (is_marker | timeout) begin
      word_count <= '0;
    end else if (in_valid) begin
      word_count <= word_count + 11'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      good_count <= '0;
    end else if ((is_marker & (~locked | in_window)) | timeout) begin
      good_count <= '0;
    end else if (in_valid & (good_count != '1)) begin
      good_count <= good_count + 11'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !locked_next) begin
      miss_count <= '0;
    end else if (miss) begin
      miss_count <= miss_count + 2'd1;
    end else if (is_marker) begin
      miss_count <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      locked          <= 1'b0;
      overflow_toggle <= 1'b0;
    end else begin
      locked          <= locked_next;
      overflow_toggle <= overflow_toggle ^ overflow;
    end
  end

  // ---------------------------------------------------------------------------
  // Idle drop and write request
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_en <= 1'b0;
    end else begin
      wr_en <= locked_next & (is_data | is_marker);
    end
  end

  always_ff @(posedge clk) begin
    wr_entry <= {is_marker, in_data};
  end

endmodule
