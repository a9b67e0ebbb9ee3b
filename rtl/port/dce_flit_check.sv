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
  input  logic         pair_cut,

  output logic         flit_done,
  output logic         flit_cut,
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

  // Words go in order, each most significant bit first. This serial form is
  // only evaluated at elaboration, to build the masks below.
  function automatic logic [31:0] crc_serial(input logic [31:0] state, input logic [127:0] beat);
    logic feedback;
    for (int word = 0; word < 4; word++) begin
      for (int bit_index = 31; bit_index >= 0; bit_index--) begin
        feedback = state[31] ^ beat[32 * word + bit_index];
        state    = {state[30:0], 1'b0} ^ (feedback ? POLYNOMIAL : 32'h0);
      end
    end
    return state;
  endfunction

  // Column j holds the response to bit j of {beat, state} alone
  function automatic logic [31:0][159:0] crc_masks();
    logic [31:0][159:0] masks;
    logic [159:0]       unit;
    logic [31:0]        column;
    masks = '0;
    for (int j = 0; j < 160; j++) begin
      unit   = 160'(1) << j;
      column = crc_serial(unit[31:0], unit[159:32]);
      for (int i = 0; i < 32; i++) begin
        masks[i][j] = column[i];
      end
    end
    return masks;
  endfunction

  localparam logic [31:0][159:0] CRC_MASKS = crc_masks();

  // Each state bit is one XOR over a masked input, which synthesis builds as
  // a balanced tree and not as the long gate chain of the serial form.
  function automatic logic [31:0] crc_advance(input logic [31:0] state, input logic [127:0] beat);
    logic [31:0] next;
    for (int i = 0; i < 32; i++) begin
      next[i] = ^({beat, state} & CRC_MASKS[i]);
    end
    return next;
  endfunction

  localparam logic [31:0] SEED_ADVANCED = crc_serial(SEED, 128'h0);

  // ---------------------------------------------------------------------------
  // C3 beat term
  // ---------------------------------------------------------------------------

  logic [31:0]  beat_term;
  logic         term_valid;
  logic [1:0]   term_index;
  logic         term_first;
  logic         term_last;
  logic         term_cut;
  logic [127:0] term_data;
  logic         term_clk;
  logic         live;

  // The CRC is linear, so the beat's own term is taken here and the state
  // is folded in at C4, splitting the XOR tree over two cycles.
  always_ff @(posedge clk) begin
    beat_term <= crc_advance(32'h0, beat_data);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      term_valid <= 1'b0;
      term_index <= '0;
      term_first <= 1'b0;
      term_last  <= 1'b0;
      term_cut   <= 1'b0;
    end else begin
      term_valid <= beat_valid;
      term_index <= beat_index;
      term_first <= beat_valid & (beat_index == 2'd0);
      term_last  <= beat_valid & (beat_index == 2'd3);
      term_cut   <= pair_cut;
    end
  end

  dce_clock_gate u_term_gate (
    .clk       (clk),
    .enable    (beat_valid),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .gated_clk (term_clk)
  );

  always_ff @(posedge term_clk) begin
    term_data <= beat_data;
  end

  // A flit counts only if its first beat came after the link went up
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      live <= 1'b0;
    end else begin
      live <= link_up & (live | (beat_valid & (beat_index == 2'd0)));
    end
  end

  // ---------------------------------------------------------------------------
  // C4 state and assembly
  // ---------------------------------------------------------------------------

  logic [31:0] crc_state;
  logic [31:0] crc_next;
  logic        check_due;
  logic        cut_due;

  assign crc_next = crc_advance(crc_state, 128'h0) ^ beat_term;

  always_ff @(posedge clk) begin
    if (term_valid) begin
      crc_state <= term_first ? (SEED_ADVANCED ^ beat_term) : crc_next;
    end
  end

  // A cut flit leaves at the stage of a checked one, after the flits ahead
  // of it and before the flit that follows, so the FIFO marks the right one
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_due <= 1'b0;
      cut_due   <= 1'b0;
    end else begin
      check_due <= term_valid & term_last & live & link_up;
      cut_due   <= term_cut;
    end
  end

  // The beats are assembled a cycle after they arrive, so that the flit is
  // still whole in the check cycle when the next flit follows at once.
  logic [3:0] slot_clk;

  for (genvar slot = 0; slot < 4; slot++) begin : g_slot
    logic [127:0] beat;

    dce_clock_gate u_slot_gate (
      .clk       (clk),
      .enable    (term_valid & (term_index == 2'(slot))),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .gated_clk (slot_clk[slot])
    );

    always_ff @(posedge slot_clk[slot]) begin
      beat <= term_data;
    end

    assign flit_data[128 * slot +: 128] = beat;
  end

  // ---------------------------------------------------------------------------
  // C5 check
  // ---------------------------------------------------------------------------

  assign flit_done = check_due;
  assign flit_good = (crc_state == RESIDUE);
  assign flit_cut  = cut_due;

endmodule
