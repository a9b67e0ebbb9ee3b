// -----------------------------------------------------------------------------
// dce_deskew.sv
// Two-lane deskew on marker tags and beat register
// -----------------------------------------------------------------------------

module dce_deskew #(
  parameter int DEPTH = 16
) (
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
  output logic         flit_cut,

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
  // Marker wait bound
  // ---------------------------------------------------------------------------

  // A marker's partner reaches its own head within the skew at the pins
  // (DEPTH - 4 word times and 742 ps of drift), one more word time of lane
  // clock phase, the 600 ps Gray bus and two core cycles of synchronizer and
  // read. Word and core times are the slowest lane at -300 ppm and core_clk.
  localparam int WORD_PS    = 1206;
  localparam int CORE_PS    = 941;
  localparam int PATH_PS    = (DEPTH - 3) * WORD_PS + 742 + 600;
  localparam int WAIT_LIMIT = (PATH_PS + CORE_PS - 1) / CORE_PS + 2;
  localparam int WAIT_WIDTH = $clog2(WAIT_LIMIT + 1);

  // ---------------------------------------------------------------------------
  // C1 head decisions
  // ---------------------------------------------------------------------------

  logic [1:0] held;
  logic [1:0] expired;
  logic [1:0] stalled;
  logic       both_locked;

  assign both_locked = lane_lock[0] & lane_lock[1];

  // The marker bits arrive last, from the lane storage through the head
  // select, so each decision is formed for all four marker pairs and the
  // heads' marker bits pick one just ahead of the pops.
  logic [3:0] case_pop_a;
  logic [3:0] case_pop_b;
  logic [3:0] case_overrun_a;
  logic [3:0] case_overrun_b;
  logic [3:0] case_aligned;
  logic [3:0] case_search_pair;
  logic [3:0] case_run_pair;
  logic [3:0] case_run_beat;
  logic [3:0] case_run_error;

  for (genvar markers = 0; markers < 4; markers++) begin : g_markers
    localparam logic MARKER_A = (markers % 2) == 1;
    localparam logic MARKER_B = markers >= 2;

    logic [1:0] overrun;
    logic       open_a;
    logic       open_b;
    logic       both_valid;
    logic       search_pair;
    logic       search_drop_a;
    logic       search_drop_b;
    logic       running;
    logic       run_pair;
    logic       run_beat;
    logic       run_error;

    // A lane that overruns is no longer read, so that its write side reaches
    // its own limit, flags the overflow and drops lock. The stall ends with
    // that overflow or with the loss of lock, and the lane is then drained.
    // Alignment holds through the stall, because a link that fell at the
    // overrun would stop the transmitter before the overflow is flagged.
    // A marker left waiting at the head and then gone was rewritten in place.
    assign overrun[0] = lane_lock[0] & (lane_a_overrun | (held[0] & ~(lane_a_valid & MARKER_A)));
    assign overrun[1] = lane_lock[1] & (lane_b_overrun | (held[1] & ~(lane_b_valid & MARKER_B)));

    assign open_a     = lane_a_valid & ~stalled[0] & ~overrun[0];
    assign open_b     = lane_b_valid & ~stalled[1] & ~overrun[1];
    assign both_valid = open_a & open_b;

    // The search drops words ahead of a marker, every word of an unlocked
    // lane and a marker that has waited past the bound, so that no marker
    // from before a lock loss, a lane reset or a deskew error is paired with
    // the other lane's marker of a later interval
    assign search_pair   = ~aligned & both_locked & both_valid & MARKER_A & MARKER_B & ~|expired;
    assign search_drop_a = ~aligned & open_a & (~lane_lock[0] | ~MARKER_A | expired[0]);
    assign search_drop_b = ~aligned & open_b & (~lane_lock[1] | ~MARKER_B | expired[1]);

    // Lockstep reads
    assign running   = aligned & both_locked & ~overflow_event;
    assign run_pair  = running & both_valid & MARKER_A & MARKER_B;
    assign run_beat  = running & both_valid & ~MARKER_A & ~MARKER_B;
    assign run_error = running & both_valid & (MARKER_A ^ MARKER_B);

    // A deskew error takes both heads, so the marker that caused it is gone
    assign case_pop_a[markers]       = search_pair | search_drop_a | run_pair | run_beat | run_error;
    assign case_pop_b[markers]       = search_pair | search_drop_b | run_pair | run_beat | run_error;
    assign case_overrun_a[markers]   = overrun[0];
    assign case_overrun_b[markers]   = overrun[1];
    assign case_aligned[markers]     = search_pair | (running & ~run_error);
    assign case_search_pair[markers] = search_pair;
    assign case_run_pair[markers]    = run_pair;
    assign case_run_beat[markers]    = run_beat;
    assign case_run_error[markers]   = run_error;
  end

  // Late select on the marker bits
  logic [1:0] markers;
  logic [1:0] overrun;
  logic       search_pair;
  logic       run_pair;
  logic       run_beat;
  logic       run_error;
  logic       aligned_next;
  logic [1:0] held_next;
  logic [1:0] index;

  assign markers      = {lane_b_entry[64], lane_a_entry[64]};
  assign lane_a_pop   = case_pop_a[markers];
  assign lane_b_pop   = case_pop_b[markers];
  assign overrun      = {case_overrun_b[markers], case_overrun_a[markers]};
  assign aligned_next = case_aligned[markers];
  assign search_pair  = case_search_pair[markers];
  assign run_pair     = case_run_pair[markers];
  assign run_beat     = case_run_beat[markers];
  assign run_error    = case_run_error[markers];

  assign held_next = {lane_b_valid & markers[1] & ~lane_b_pop,
                      lane_a_valid & markers[0] & ~lane_a_pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stalled <= '0;
      held    <= '0;
    end else begin
      stalled <= lane_lock & ~overflow_edge & (stalled | overrun);
      held    <= held_next;
    end
  end

  // Marker wait. Reset leaves both lanes expired, so that the lane that is
  // not in reset drops its markers and none of them outlives the other lane's
  // reset. Expiry is sticky, so the count may wrap behind it.
  for (genvar lane = 0; lane < 2; lane++) begin : g_wait
    logic [WAIT_WIDTH-1:0] waited;
    logic                  timed_out;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        waited    <= '0;
        timed_out <= 1'b1;
      end else if (held_next[lane]) begin
        waited    <= waited + 1'b1;
        timed_out <= timed_out | (waited == WAIT_WIDTH'(WAIT_LIMIT - 1));
      end else begin
        waited    <= '0;
        timed_out <= 1'b0;
      end
    end

    assign expired[lane] = timed_out;
  end

  // ---------------------------------------------------------------------------
  // Alignment state
  // ---------------------------------------------------------------------------

  // A pair that finds beats of a flit already read cuts that flit short
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aligned     <= 1'b0;
      marker_pair <= 1'b0;
      deskew_err  <= 1'b0;
      flit_cut    <= 1'b0;
    end else begin
      aligned     <= aligned_next;
      marker_pair <= search_pair | run_pair;
      deskew_err  <= run_error | overflow_event;
      flit_cut    <= run_pair & (index != 2'd0);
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
