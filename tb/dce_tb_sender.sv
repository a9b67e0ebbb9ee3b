// -----------------------------------------------------------------------------
// dce_tb_sender.sv
// Link transmitter model of one port
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module dce_tb_sender (
  input  int          index,
  input  logic        core_clk,
  input  logic        lane_a_clk,
  input  logic        lane_b_clk,
  output logic        lane_a_valid,
  output logic        lane_a_ctrl,
  output logic [63:0] lane_a_data,
  output logic        lane_b_valid,
  output logic        lane_b_ctrl,
  output logic [63:0] lane_b_data,
  input  logic        crd_flit,
  input  logic [3:0]  crd_slot,
  input  logic        crd_link_up
);

  import dce_tb_pkg::*;
  import dce_tb_env_pkg::*;

  typedef struct packed {
    logic        ctrl;
    logic [63:0] a;
    logic [63:0] b;
    logic        last;
    logic        extra;
    int          flit;
  } position_t;

  // ---------------------------------------------------------------------------
  // Stream shared by both lanes
  // ---------------------------------------------------------------------------

  position_t stream [$];
  longint    stream_base  = 0;
  longint    sent_a       = 0;
  longint    sent_b       = 0;
  int        since_marker = MARKER_GAP;
  int        beat         = 0;
  int        flit_id      = -1;
  bit        cut          = 0;
  word_t     words [16];

  // Buffer entries in stream order since the restart, which match the write
  // pointers when the buffers were last reset before that restart
  localparam int POINTER_SPAN = 2 * EB_DEPTH;
  localparam int PARK_LOWEST  = 4;

  longint    entries      = 0;
  bit        restarted    = 1;

  // Stream word of the last marker sent on each lane. A true pair is one
  // marker of the stream on both lanes, and a marker on lane a alone gets a
  // word of its own.
  longint    pair_word [2] = '{-1, -2};

  dce_tb_sender_state state;

  function automatic position_t beat_position(int k);
    position_t position;
    position.ctrl  = 1'b0;
    position.a     = {words[4*k+1], words[4*k]};
    position.b     = {words[4*k+3], words[4*k+2]};
    position.last  = (k == 3);
    position.extra = 1'b0;
    position.flit  = flit_id;
    return position;
  endfunction

  function automatic position_t control_position(logic [7:0] code);
    position_t position;
    position.ctrl  = 1'b1;
    position.a     = {56'd0, code};
    position.b     = {56'd0, code};
    position.last  = 1'b0;
    position.extra = 1'b0;
    position.flit  = -1;
    return position;
  endfunction

  function automatic int directed_slot(dce_tb_chunk chunk);
    return int'(chunk.flit_words[0][27:26]);
  endfunction

  // ---------------------------------------------------------------------------
  // Flit start
  // ---------------------------------------------------------------------------

  function automatic bit start_flit();
    dce_tb_chunk chunk;
    int          slot;
    while (state.credit_due.size() > 0 && state.credit_due[0] <= $realtime) begin
      void'(state.credit_due.pop_front());
      state.credits++;
    end
    if (!state.link_up || !state.enable || state.credits == 0 || state.flit_budget == 0 || state.parked) begin
      return 0;
    end

    // Next chunk into a free slot. A chunk with a cut flit starts where that
    // flit's beat 2 falls on the next marker.
    if (state.current == null) begin
      if (state.jobs.size() == 0) begin
        return 0;
      end
      chunk = state.jobs[0];
      if (chunk.cut_flit >= 0 && since_marker != MARKER_GAP - 3 - 4 * chunk.cut_flit) begin
        return 0;
      end
      slot  = -1;
      if (chunk.directed) begin
        if (!state.slot_busy[directed_slot(chunk)]) begin
          slot = directed_slot(chunk);
        end
      end else begin
        for (int s = SLOTS - 1; s >= 0; s--) begin
          if (!state.slot_busy[s]) begin
            slot = s;
          end
        end
      end
      if (slot < 0) begin
        return 0;
      end
      void'(state.jobs.pop_front());
      state.current         = chunk;
      state.current_slot    = slot;
      state.next_flit       = 0;
      state.slot_busy[slot] = 1;
      state.slot_copy[slot] = chunk.copy;
    end

    // Flit words and bookkeeping
    chunk = state.current;
    cut   = (state.next_flit == chunk.cut_flit);
    chunk.flit(state.next_flit, state.current_slot, words);
    flit_id = score.flit_sent(chunk, state.next_flit);
    if (state.track_latency && !chunk.directed && chunk.continuation[state.next_flit] == 0) begin
      score.track_latency(chunk, state.next_flit, flit_id);
    end
    state.recent.push_back(chunk);
    if (state.recent.size() > 2 * FLIT_CREDITS) begin
      void'(state.recent.pop_front());
    end
    state.next_flit++;
    if (state.next_flit == chunk.flits) begin
      state.current = null;
    end
    state.credits--;
    if (state.flit_budget > 0) begin
      state.flit_budget--;
    end
    state.outstanding++;
    state.flits_sent++;
    return 1;
  endfunction

  // ---------------------------------------------------------------------------
  // Next stream position
  // ---------------------------------------------------------------------------

  // Markers go only between flits, at a spacing of MARKER_GAP to
  // MARKER_GAP + 3 words counting the marker, and once more before the first
  // flit after each rise of the link
  function automatic position_t next_position();
    position_t position;
    bit        marker;
    bit        marker_next;
    bit        hold_flit;
    hold_flit = 0;
    marker = state.marker_due || (since_marker >= MARKER_GAP - 1 && state.skip_markers == 0);

    // Beats 2 and 3 of a cut flit are lost on both lanes
    if (beat == 2 && cut) begin
      beat = 0;
      cut  = 0;
    end

    // A skipped marker makes the receiver restart its count at word
    // MARKER_GAP + 3, so the next marker is spaced from there
    if (beat == 0 && !marker && since_marker >= MARKER_GAP - 1) begin
      state.skip_markers--;
      since_marker -= MARKER_GAP + 3;
    end

    // Parking: no flit that would put the next marker below PARK_LOWEST,
    // from where whole flits cannot take the pointers past the wrap without
    // overwriting it
    marker_next = since_marker + 4 >= MARKER_GAP - 1 && state.skip_markers == 0;
    if (beat == 0 && !marker && state.park && !state.parked) begin
      if (state.park_position >= 0 && state.park_position + state.park_entries > POINTER_SPAN) begin
        state.parked = 1;
      end else if (state.park_position < 0 && marker_next && (entries + 4) % POINTER_SPAN < PARK_LOWEST) begin
        hold_flit = 1;
      end
    end

    if (beat != 0) begin
      position = beat_position(beat);
      beat     = (beat + 1) % 4;
      count_entry();
    end else if (marker) begin
      if (state.park && !state.parked) begin
        state.park_position = (entries % POINTER_SPAN >= PARK_LOWEST) ? int'(entries % POINTER_SPAN) : -1;
        state.park_entries  = 0;
      end
      if (!state.marker_due && !restarted) begin
        state.regular_markers++;
      end
      restarted        = 0;
      position         = control_position(MARKER);
      since_marker     = -1;
      state.marker_due = 0;
      count_entry();
    end else if (state.extra_marker_a) begin
      position             = control_position(IDLE);
      position.a           = {56'd0, MARKER};
      position.extra       = 1'b1;
      state.extra_marker_a = 0;
    end else if (!hold_flit && start_flit()) begin
      position = beat_position(0);
      beat     = 1;
      count_entry();
    end else begin
      position = control_position(IDLE);
      if (state.jobs.size() > 0 || state.current != null) begin
        if (state.link_up && state.enable && state.credits == 0) begin
          state.idle_credit++;
        end else if (state.link_up && state.enable) begin
          state.idle_slot++;
        end
      end
    end
    since_marker++;
    state.since_marker = since_marker;
    return position;
  endfunction

  function automatic void count_entry();
    entries++;
    if (state.park && state.park_position >= 0) begin
      state.park_entries++;
    end
  endfunction

  function automatic position_t position_at(longint where);
    int        offset;
    position_t position;
    offset = int'(where - stream_base);
    while (stream.size() <= offset) begin
      position = next_position();
      stream.push_back(position);
    end
    position = stream[offset];
    return position;
  endfunction

  function automatic void trim();
    while (stream.size() > 0 && stream_base < sent_a && stream_base < sent_b) begin
      void'(stream.pop_front());
      void'(sent_time_a.pop_front());
      void'(sent_time_b.pop_front());
      stream_base++;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Lane skew
  // ---------------------------------------------------------------------------

  // The lead lane (a for a skew of 0 or more, else b) is ahead by span word
  // times, the size of the skew or 1 for 0: the trailing lane takes each word
  // more than span - 1 word times less PACE_MARGIN_NS after the lead, and no
  // more than span word times after it. A lane that would leave that range
  // sends a gap (lane_valid low), which happens only as the lane clocks drift
  // apart.
  //
  // Both decisions are taken from edge times, not from the order in which
  // two edges of one instant are simulated. Lane edges are rounded to 1 ps,
  // so two edges within a picosecond trade places from cycle to cycle, and a
  // rule on word counts alone would cost both lanes a word at each swap. The
  // margin keeps such a swap inside the range.
  localparam real PACE_MARGIN_NS = 0.05;

  real sent_time_a [$];
  real sent_time_b [$];
  real edge_time [2] = '{-1.0, -1.0};

  function automatic longint sent_count(int lane);
    return (lane == 0) ? sent_a : sent_b;
  endfunction

  function automatic real sent_time(int lane, longint word);
    int  offset;
    real at;
    offset = int'(word - stream_base);
    if (lane == 0) begin
      at = sent_time_a[offset];
    end else begin
      at = sent_time_b[offset];
    end
    return at;
  endfunction

  function automatic bit may_send(int lane, real now);
    int     lead;
    int     trail;
    int     span;
    longint word;
    real    word_ns;
    real    lead_at;
    real    trail_at;
    lead    = (state.skew >= 0) ? 0 : 1;
    trail   = 1 - lead;
    span    = (state.skew == 0) ? 1 : ((state.skew < 0) ? -state.skew : state.skew);
    word_ns = lane_period_ns[2 * index + lead];
    word    = sent_count(lane);

    // Lead: the trailing lane, sending at each of its edges, must take the
    // word within span word times
    if (lane == lead) begin
      if (word < sent_count(trail)) begin
        return 1;
      end
      if (edge_time[trail] < 0.0) begin
        return word - sent_count(trail) < longint'(span);
      end
      trail_at = edge_time[trail] + real'(word - sent_count(trail) + 1) * lane_period_ns[2 * index + trail];
      return trail_at - now <= real'(span) * word_ns;
    end

    // Trail: a word the lead has not sent yet is taken only just before the
    // lead's next edge, at a span of 1
    if (word < sent_count(lead)) begin
      lead_at = sent_time(lead, word);
    end else if (word == sent_count(lead) && edge_time[lead] >= 0.0) begin
      lead_at = edge_time[lead] + lane_period_ns[2 * index + lead];
    end else begin
      return 0;
    end
    return now - lead_at > real'(span - 1) * word_ns - PACE_MARGIN_NS;
  endfunction

  // ---------------------------------------------------------------------------
  // Lanes
  // ---------------------------------------------------------------------------

  position_t lane_a_word;
  position_t lane_b_word;

  initial begin
    lane_a_valid = 1'b0;
    lane_a_ctrl  = 1'b0;
    lane_a_data  = '0;
    lane_b_valid = 1'b0;
    lane_b_ctrl  = 1'b0;
    lane_b_data  = '0;
  end

  // A held transmitter sends gaps and restarts with a marker pair
  function automatic void restart();
    stream.delete();
    stream_base  = 0;
    sent_a       = 0;
    sent_b       = 0;
    since_marker = MARKER_GAP;
    beat         = 0;
    entries      = 0;
    restarted    = 1;
    state.entries_a      = 0;
    state.entries_b      = 0;
    state.marker_entry_a = -1;
    state.marker_entry_b = -1;
    sent_time_a.delete();
    sent_time_b.delete();
    state.rise_seen[0]   = 0;
    state.rise_seen[1]   = 0;
    pair_word[0]         = -1;
    pair_word[1]         = -2;
  endfunction

  // ---------------------------------------------------------------------------
  // Link rises
  // ---------------------------------------------------------------------------

  // A pair counts as the first after a reset once both its markers are sent
  // at least 80 core cycles after the last link fall, so that the 64 cycles
  // in which the link must stay down have passed when it reaches the deskew
  localparam int DOWN_GUARD_CYCLES = 80;

  // The link rises only at an aligned marker pair, so the later marker of
  // the last pair sampled at the pins is at most the specification's latency
  // bound of 22 core cycles old at the rise
  localparam int RISE_LATENCY_CYCLES = 22;

  real marker_sampled [2] = '{-1.0e9, -1.0e9};

  function automatic void check_rise_at_pair();
    real pair;
    pair = (marker_sampled[0] > marker_sampled[1]) ? marker_sampled[0] : marker_sampled[1];
    if (pair_rise_check && $realtime - pair > RISE_LATENCY_CYCLES * core_period_ns) begin
      fail($sformatf("port %0d: link rose %0.1f ns after the last marker pair", index, $realtime - pair));
    end
    if (pair_rise_check && pair_word[0] != pair_word[1]) begin
      fail($sformatf("port %0d: link rose on a false pair, the last markers sent are stream words %0d on lane a and %0d on lane b",
                     index, pair_word[0], pair_word[1]));
    end
  endfunction

  function automatic void marker_sent(int lane);
    real earliest;
    earliest = state.rise_after;
    if (state.fall_time + DOWN_GUARD_CYCLES * core_period_ns > earliest) begin
      earliest = state.fall_time + DOWN_GUARD_CYCLES * core_period_ns;
    end
    marker_sampled[lane] = $realtime + lane_period_ns[2 * index + lane];
    if (!state.rise_armed || $realtime < earliest) begin
      return;
    end
    if (state.rise_seen[lane] && state.rise_seen[1 - lane]) begin
      fail($sformatf("port %0d: link not up at the first marker pair after the reset (from %0.1f ns)",
                     index, earliest));
    end
    state.rise_seen[lane] = 1;
  endfunction

  function automatic bit buffer_entry(logic valid, logic ctrl, logic [63:0] data);
    return valid && (!ctrl || data[7:0] == MARKER);
  endfunction

  // Pins change DRIVE_NS after the edge, clear of the design's muxed clocks
  localparam real DRIVE_NS = 0.1;

  logic        a_valid;
  logic        a_ctrl;
  logic [63:0] a_data;
  logic        a_fault;
  logic        b_valid;
  logic        b_ctrl;
  logic [63:0] b_data;

  always @(posedge lane_a_clk) begin
    if (clocks_go) begin
      state       = senders[index];
      lane_a_word = '0;
      a_fault     = 1'b0;

      // Timed release of a hold, counted in lane a cycles
      if (state.hold && state.release_after > 0) begin
        state.release_after--;
        state.hold = (state.release_after != 0);
      end

      if (state.hold) begin
        restart();
        a_valid = 1'b0;
        a_ctrl  = 1'b0;
        a_data  = '0;
      end else if (!state.silent_a && (state.silent_b || may_send(0, $realtime))) begin
        lane_a_word = position_at(sent_a);
        a_valid = 1'b1;
        a_ctrl  = lane_a_word.ctrl;
        a_data  = lane_a_word.a;
        sent_time_a.push_back($realtime);
        sent_a++;
        trim();
      end else begin
        a_valid = 1'b0;
        a_ctrl  = 1'($urandom());
        a_data  = random64();
      end

      // Control bit error and extra marker
      if (state.flip_ctrl_a && a_valid && !a_ctrl && a_data[7:0] == MARKER) begin
        a_ctrl            = 1'b1;
        a_fault           = 1'b1;
        state.flip_ctrl_a = 0;
      end
      a_fault |= lane_a_word.extra;

      edge_time[0] = $realtime;

      if (buffer_entry(a_valid, a_ctrl, a_data)) begin
        state.entries_a++;
        if (a_ctrl && a_fault) begin
          pair_word[0] = -3;
        end else if (a_ctrl) begin
          state.marker_entry_a = state.entries_a;
          pair_word[0]         = sent_a - 1;
          marker_sent(0);
        end
      end
      #(DRIVE_NS);
      lane_a_valid = a_valid;
      lane_a_ctrl  = a_ctrl;
      lane_a_data  = a_data;
      if (lane_a_word.last) begin
        score.flit_last(lane_a_word.flit, $realtime - DRIVE_NS + lane_period_ns[2 * index]);
      end
    end
  end

  always @(posedge lane_b_clk) begin
    if (clocks_go) begin
      state       = senders[index];
      lane_b_word = '0;
      if (state.hold) begin
        restart();
        b_valid = 1'b0;
        b_ctrl  = 1'b0;
        b_data  = '0;
      end else if (!state.silent_b && (state.silent_a || may_send(1, $realtime))) begin
        lane_b_word = position_at(sent_b);
        b_valid = 1'b1;
        b_ctrl  = lane_b_word.ctrl;
        b_data  = lane_b_word.b;
        sent_time_b.push_back($realtime);
        sent_b++;
        trim();
      end else begin
        b_valid = 1'b0;
        b_ctrl  = 1'($urandom());
        b_data  = random64();
      end
      edge_time[1] = $realtime;

      if (buffer_entry(b_valid, b_ctrl, b_data)) begin
        state.entries_b++;
        if (b_ctrl) begin
          state.marker_entry_b = state.entries_b;
          pair_word[1]         = sent_b - 1;
          marker_sent(1);
        end
      end
      #(DRIVE_NS);
      lane_b_valid = b_valid;
      lane_b_ctrl  = b_ctrl;
      lane_b_data  = b_data;
      if (lane_b_word.last) begin
        score.flit_last(lane_b_word.flit, $realtime - DRIVE_NS + lane_period_ns[2 * index + 1]);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Credit return
  // ---------------------------------------------------------------------------

  localparam int LINK_DOWN_CYCLES = 64;

  int low_cycles  = 0;
  int fall_resets = -1;

  always @(posedge core_clk) begin
    if (outputs_live) begin
      state = senders[index];

      // Link stays down 64 cycles after a fall, unless a core reset came between
      if (!crd_link_up) begin
        low_cycles++;
      end
      if (crd_link_up && !state.link_up && fall_resets == core_resets && low_cycles < LINK_DOWN_CYCLES) begin
        fail($sformatf("port %0d: link up again %0d cycles after it fell", index, low_cycles));
      end

      // Link up and down
      if (crd_link_up && !state.link_up) begin
        check_rise_at_pair();
        state.link_up     = 1;
        state.marker_due  = 1;
        state.credits     = FLIT_CREDITS;
        state.outstanding = 0;
        state.credit_due.delete();
        state.link_rises++;
        state.rise_armed  = 0;
      end else if (!crd_link_up && state.link_up) begin
        if (!state.falls_allowed) begin
          fail($sformatf("port %0d: link fell in a run that gives it no cause", index));
        end
        low_cycles      = 1;
        fall_resets     = core_resets;
        state.fall_time = $realtime;
        state.link_up   = 0;
        state.credits   = 0;
        state.credit_due.delete();
        state.link_falls++;

        // Flits in the port are discarded, so their copies may stay short
        if (state.current != null) begin
          score.copy_optional(state.current.copy);
          state.current = null;
        end
        foreach (state.recent[i]) begin
          score.copy_optional(state.recent[i].copy);
        end
        state.recent.delete();
      end

      // Flit credits
      if (crd_flit) begin
        if (!crd_link_up) begin
          fail($sformatf("port %0d: flit credit while the link is down", index));
        end
        state.outstanding--;
        state.credits_returned++;
        if (state.outstanding < 0) begin
          fail($sformatf("port %0d: more flit credits than flits sent", index));
        end
        state.credit_due.push_back($realtime + state.turnaround_ns);
      end

      // Slot credits
      for (int s = 0; s < SLOTS; s++) begin
        if (crd_slot[s]) begin
          if (!state.slot_busy[s]) begin
            fail($sformatf("port %0d: slot credit for free slot %0d", index, s));
          end
          state.slot_busy[s] = 0;
          state.slot_credits++;
        end
      end
    end
  end

endmodule
