// -----------------------------------------------------------------------------
// dce_elastic_buffer.sv
// Lane elastic buffer with Gray pointers
// -----------------------------------------------------------------------------

module dce_elastic_buffer #(
  parameter int DEPTH = 16
) (
  input  logic        scan_en,

  input  logic        wr_clk,
  input  logic        wr_rst_n,
  input  logic        wr_en,
  input  logic [64:0] wr_entry,
  output logic        overflow,

  input  logic        rd_clk,
  input  logic        rd_rst_n,
  input  logic        rd_pop,
  output logic        rd_valid,
  output logic        rd_overrun,
  output logic [64:0] rd_entry
);

  // Pointers run over 2 * DEPTH positions and use the middle of a reflected
  // Gray code of WIDTH bits. Its two ends differ in the top bit alone, so the
  // wrap changes one bit for every depth, power of two or not.
  localparam int SPAN   = 2 * DEPTH;
  localparam int WIDTH  = $clog2(SPAN);
  localparam int OFFSET = ((1 << WIDTH) - SPAN) / 2;

  // The write side sees the read pointer a round trip late, up to about eight
  // words at the slow corner, on top of a skew of up to DEPTH - 4 words. It
  // flags an overflow only at a seen occupancy of DEPTH + 6, which that skew
  // never reaches. The read side, which sees at most DEPTH - 2 entries at that
  // skew, flags an overrun at DEPTH entries and stops reading the lane, which
  // drives the write side to its limit.
  localparam int WRITE_LIMIT = DEPTH + 6;
  localparam int READ_LIMIT  = DEPTH;

  typedef logic [WIDTH-1:0] index_t;

  function automatic index_t step(input index_t index);
    return (index == index_t'(SPAN - 1)) ? '0 : index + index_t'(1);
  endfunction

  function automatic index_t behind(input index_t index, input int amount);
    return (index >= index_t'(amount)) ? index - index_t'(amount) : index + index_t'(SPAN - amount);
  endfunction

  function automatic index_t ahead(input index_t index, input int amount);
    return (index >= index_t'(SPAN - amount)) ? index - index_t'(SPAN - amount) : index + index_t'(amount);
  endfunction

  function automatic index_t pointer_code(input index_t index);
    index_t shifted;
    shifted = index + index_t'(OFFSET);
    return shifted ^ (shifted >> 1);
  endfunction

  // ---------------------------------------------------------------------------
  // Write side (lane clock)
  // ---------------------------------------------------------------------------

  index_t           wr_index;
  index_t           wr_index_next;
  logic [DEPTH-1:0] wr_select;
  index_t           wr_gray;
  index_t           wr_limit_code;
  index_t           rd_code_synced;
  index_t           rd_gray;
  logic             at_limit;
  logic             wr_accept;

  dce_sync #(.WIDTH(WIDTH)) u_rd_gray_sync (
    .clk (wr_clk),
    .d   (rd_gray),
    .q   (rd_code_synced)
  );

  assign at_limit      = (rd_code_synced == wr_limit_code);
  assign wr_accept     = wr_en & ~at_limit;
  assign overflow      = wr_en & at_limit;
  assign wr_index_next = step(wr_index);

  always_ff @(posedge wr_clk) begin
    if (!wr_rst_n) begin
      wr_index      <= '0;
      wr_select     <= DEPTH'(1);
      wr_gray       <= pointer_code('0);
      wr_limit_code <= pointer_code(behind('0, WRITE_LIMIT));
    end else if (wr_accept) begin
      wr_index      <= wr_index_next;
      wr_select     <= {wr_select[DEPTH-2:0], wr_select[DEPTH-1]};
      wr_gray       <= pointer_code(wr_index_next);
      wr_limit_code <= pointer_code(behind(wr_index_next, WRITE_LIMIT));
    end
  end

  // ---------------------------------------------------------------------------
  // Storage
  // ---------------------------------------------------------------------------

  logic [DEPTH-1:0][64:0] storage;
  logic [DEPTH-1:0]       entry_clk;

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic [64:0] word;

    dce_clock_gate u_entry_gate (
      .clk       (wr_clk),
      .enable    (wr_accept & wr_select[entry]),
      .rst_n     (wr_rst_n),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[entry])
    );

    always_ff @(posedge entry_clk[entry]) begin
      word <= wr_entry;
    end

    assign storage[entry] = word;
  end

  // ---------------------------------------------------------------------------
  // Read side (core clock)
  // ---------------------------------------------------------------------------

  index_t           rd_index;
  logic [DEPTH-1:0] rd_select;
  index_t           rd_step_code;
  index_t           rd_limit_code;
  index_t           rd_index_next;
  index_t           wr_code_synced;

  dce_sync #(.WIDTH(WIDTH)) u_wr_gray_sync (
    .clk (rd_clk),
    .d   (wr_gray),
    .q   (wr_code_synced)
  );

  // The head is read in the cycle in which the second stage shows the pointer
  assign rd_valid      = (rd_gray != wr_code_synced);
  assign rd_overrun    = (rd_limit_code == wr_code_synced);
  assign rd_index_next = step(rd_index);

  // The next code is kept ready, so a pop only selects it
  always_ff @(posedge rd_clk) begin
    if (!rd_rst_n) begin
      rd_index      <= '0;
      rd_select     <= DEPTH'(1);
      rd_gray       <= pointer_code('0);
      rd_step_code  <= pointer_code(index_t'(1));
      rd_limit_code <= pointer_code(index_t'(READ_LIMIT));
    end else if (rd_pop) begin
      rd_index      <= rd_index_next;
      rd_select     <= {rd_select[DEPTH-2:0], rd_select[DEPTH-1]};
      rd_gray       <= rd_step_code;
      rd_step_code  <= pointer_code(step(rd_index_next));
      rd_limit_code <= pointer_code(ahead(rd_index_next, READ_LIMIT));
    end
  end

  // Head select
  always_comb begin
    rd_entry = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      rd_entry = rd_entry | (storage[entry] & {65{rd_select[entry]}});
    end
  end

endmodule
