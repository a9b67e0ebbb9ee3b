// -----------------------------------------------------------------------------
// dce_deskew.sv
// Two-lane deskew on marker tags and beat register
// -----------------------------------------------------------------------------

module dce_deskew (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         lane_a_locked,
  input  logic         lane_a_overflow_toggle,
  input  logic         lane_a_valid,
  input  logic         lane_a_overrun,
  input  logic [64:0]  lane_a_entry,
  output logic         lane_a_pop,

  input  logic         lane_b_locked,
  input  logic         lane_b_overflow_toggle,
  input  logic         lane_b_valid,
  input  logic         lane_b_overrun,
  input  logic [64:0]  lane_b_entry,
  output logic         lane_b_pop,

  output logic [1:0]   lane_lock,
  output logic         aligned,
  output logic         marker_pair,
  output logic         deskew_err,

  output logic         beat_valid,
  output logic [1:0]   beat_index,
  output logic [127:0] beat_data
);

  // ---------------------------------------------------------------------------
  // Lane status
  // ---------------------------------------------------------------------------

  logic [1:0] lane_a_status;
  logic [1:0] lane_b_status;
  logic [1:0] overflow_seen;
  logic [1:0] overflow_edge;
  logic       overflow_event;

  dce_sync #(.WIDTH(2)) u_lane_a_status_sync (
    .clk (clk),
    .d   ({lane_a_overflow_toggle, lane_a_locked}),
    .q   (lane_a_status)
  );

  dce_sync #(.WIDTH(2)) u_lane_b_status_sync (
    .clk (clk),
    .d   ({lane_b_overflow_toggle, lane_b_locked}),
    .q   (lane_b_status)
  );

  assign lane_lock = {lane_b_status[0], lane_a_status[0]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      overflow_seen <= '0;
    end else begin
      overflow_seen <= {lane_b_status[1], lane_a_status[1]};
    end
  end

  assign overflow_edge  = {lane_b_status[1], lane_a_status[1]} ^ overflow_seen;
  assign overflow_event = |overflow_edge;

  // ---------------------------------------------------------------------------
  // Overrun and stall
  // ---------------------------------------------------------------------------

  // A lane that overruns is no longer read, so that its write side reaches
  // its own limit, flags the overflow and drops lock. The stall ends with
  // that overflow or with the loss of lock, and the lane is then drained.
  logic [1:0] held;
  logic [1:0] overrun;
  logic [1:0] stalled;
  logic       open_a;
  logic       open_b;

  // A marker left waiting at the head and then gone was rewritten in place
  assign overrun[0] = lane_lock[0] & (lane_a_overrun | (held[0] & ~(lane_a_valid & lane_a_entry[64])));
  assign overrun[1] = lane_lock[1] & (lane_b_overrun | (held[1] & ~(lane_b_valid & lane_b_entry[64])));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stalled <= '0;
      held    <= '0;
    end else begin
      stalled <= lane_lock & ~overflow_edge & (stalled | overrun);
      held    <= {lane_b_valid & lane_b_entry[64] & ~lane_b_pop,
                  lane_a_valid & lane_a_entry[64] & ~lane_a_pop};
    end
  end

  assign open_a = lane_a_valid & ~stalled[0] & ~overrun[0];
  assign open_b = lane_b_valid & ~stalled[1] & ~overrun[1];

  // ---------------------------------------------------------------------------
  // C1 head decisions
  // ---------------------------------------------------------------------------

  logic       marker_a;
  logic       marker_b;
  logic       both_valid;
  logic       both_locked;
  logic       search_pair;
  logic       search_drop_a;
  logic       search_drop_b;
  logic       running;
  logic       run_pair;
  logic       run_beat;
  logic       run_error;
  logic       aligned_next;
  logic [1:0] index;

  assign marker_a    = lane_a_entry[64];
  assign marker_b    = lane_b_entry[64];
  assign both_valid  = open_a & open_b;
  assign both_locked = lane_lock[0] & lane_lock[1];

  // The search drops words ahead of a marker, and every word of an unlocked
  // lane, so that no marker from before a lock loss is paired later
  assign search_pair   = ~aligned & both_locked & both_valid & marker_a & marker_b;
  assign search_drop_a = ~aligned & open_a & (~lane_lock[0] | ~marker_a);
  assign search_drop_b = ~aligned & open_b & (~lane_lock[1] | ~marker_b);

  // Lockstep reads
  assign running   = aligned & both_locked & ~overflow_event & ~|overrun;
  assign run_pair  = running & both_valid & marker_a & marker_b;
  assign run_beat  = running & both_valid & ~marker_a & ~marker_b;
  assign run_error = running & both_valid & (marker_a ^ marker_b);

  assign lane_a_pop   = search_pair | search_drop_a | run_pair | run_beat;
  assign lane_b_pop   = search_pair | search_drop_b | run_pair | run_beat;
  assign aligned_next = search_pair | (running & ~run_error);

  // ---------------------------------------------------------------------------
  // Alignment state
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aligned     <= 1'b0;
      marker_pair <= 1'b0;
      deskew_err  <= 1'b0;
    end else begin
      aligned     <= aligned_next;
      marker_pair <= search_pair | run_pair;
      deskew_err  <= run_error | overflow_event;
    end
  end

  // Each aligned marker pair starts a flit
  always_ff @(posedge clk) begin
    if (!rst_n || !aligned_next || run_pair) begin
      index <= '0;
    end else if (run_beat) begin
      index <= index + 2'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // C2 beat register
  // ---------------------------------------------------------------------------

  logic beat_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_index <= '0;
    end else begin
      beat_valid <= run_beat;
      beat_index <= index;
    end
  end

  dce_clock_gate u_beat_gate (
    .clk       (clk),
    .enable    (run_beat),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .gated_clk (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data <= {lane_b_entry[63:0], lane_a_entry[63:0]};
  end

endmodule
