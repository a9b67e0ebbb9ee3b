// -----------------------------------------------------------------------------
// dce_flit_check.sv
// Flit assembly and CRC-32 check
// -----------------------------------------------------------------------------

module dce_flit_check (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         link_up,

  input  logic         beat_valid,
  input  logic [1:0]   beat_index,
  input  logic [127:0] beat_data,

  output logic         flit_done,
  output logic         flit_good,
  output logic [511:0] flit_data
);

  // ---------------------------------------------------------------------------
  // CRC-32
  // ---------------------------------------------------------------------------

  localparam logic [31:0] POLYNOMIAL = 32'h04C1_1DB7;
  localparam logic [31:0] SEED       = 32'hFFFF_FFFF;

  // Running the check over words 0 to 15, the received CRC included, leaves
  // this constant in the register of a good flit, so no final XOR is needed.
  localparam logic [31:0] RESIDUE    = 32'hC704_DD7B;

  // Words go in order, each most significant bit first
  function automatic logic [31:0] crc_advance(input logic [31:0] state, input logic [127:0] beat);
    logic feedback;
    for (int word = 0; word < 4; word++) begin
      for (int bit_index = 31; bit_index >= 0; bit_index--) begin
        feedback = state[31] ^ beat[32 * word + bit_index];
        state    = {state[30:0], 1'b0} ^ (feedback ? POLYNOMIAL : 32'h0);
      end
    end
    return state;
  endfunction

  localparam logic [31:0] SEED_ADVANCED = crc_advance(SEED, 128'h0);

  // ---------------------------------------------------------------------------
  // C3 beat contribution and assembly
  // ---------------------------------------------------------------------------

  logic [31:0] beat_term;
  logic        term_valid;
  logic        term_first;
  logic        term_last;
  logic        live;

  // The CRC is linear, so the beat's own term is taken here and the state
  // is folded in at C4, splitting the XOR tree over two cycles.
  always_ff @(posedge clk) begin
    beat_term <= crc_advance(32'h0, beat_data);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      term_valid <= 1'b0;
      term_first <= 1'b0;
      term_last  <= 1'b0;
    end else begin
      term_valid <= beat_valid;
      term_first <= beat_valid & (beat_index == 2'd0);
      term_last  <= beat_valid & (beat_index == 2'd3);
    end
  end

  // A flit counts only if its first beat came after the link went up
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      live <= 1'b0;
    end else begin
      live <= link_up & (live | (beat_valid & (beat_index == 2'd0)));
    end
  end

  logic [3:0] slot_clk;

  for (genvar slot = 0; slot < 4; slot++) begin : g_slot
    logic [127:0] beat;

    dce_clock_gate u_slot_gate (
      .clk       (clk),
      .enable    (beat_valid & (beat_index == 2'(slot))),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .gated_clk (slot_clk[slot])
    );

    always_ff @(posedge slot_clk[slot]) begin
      beat <= beat_data;
    end

    assign flit_data[128 * slot +: 128] = beat;
  end

  // ---------------------------------------------------------------------------
  // C4 state and check
  // ---------------------------------------------------------------------------

  logic [31:0] crc_state;
  logic [31:0] crc_next;

  assign crc_next = crc_advance(crc_state, 128'h0) ^ beat_term;

  always_ff @(posedge clk) begin
    if (term_valid) begin
      crc_state <= term_first ? (SEED_ADVANCED ^ beat_term) : crc_next;
    end
  end

  assign flit_done = term_valid & term_last & live & link_up;
  assign flit_good = (crc_next == RESIDUE);

endmodule
