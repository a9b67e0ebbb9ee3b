// -----------------------------------------------------------------------------
// dce_tb_env_pkg.sv
// Shared state of senders, fabric models and scoreboard
// -----------------------------------------------------------------------------

package dce_tb_env_pkg;

  import dce_tb_pkg::*;

  // ---------------------------------------------------------------------------
  // Failure
  // ---------------------------------------------------------------------------

  int failures = 0;

  function automatic void fail(string reason);
    failures++;
    $display("BENCH FAIL %0t %s", $time, reason);
    $finish;
  endfunction

  // ---------------------------------------------------------------------------
  // Sender state, one per port
  // ---------------------------------------------------------------------------

  class dce_tb_sender_state;
    int          port;
    dce_tb_chunk jobs [$];
    bit          hold;
    int          release_after;
    bit          marker_due;
    int          since_marker;
    bit          enable;
    bit          track_latency;
    bit          falls_allowed;
    int          skew;
    real         turnaround_ns;

    // Stream faults. A control bit error turns the next lane a data word
    // whose bits 7:0 are 0xA5 into a marker, and an extra marker goes on
    // lane a alone at the next flit boundary, with an idle on lane b.
    int          skip_markers;
    bit          silent_a;
    bit          silent_b;
    bit          flip_ctrl_a;
    bit          extra_marker_a;

    // Parking: the sender stops its flits once both write pointers have
    // wrapped past a marker that is still in the buffers
    bit          park;
    bit          parked;
    int          park_position;
    int          park_entries;

    // Buffer entries (data words and markers) since the last restart
    longint      entries_a;
    longint      entries_b;
    longint      marker_entry_a;
    longint      marker_entry_b;

    // After a reset, the first marker pair that both lanes send from
    // rise_after on must bring the link up before either lane sends its next
    // marker
    bit          rise_armed;
    real         rise_after;
    bit          rise_seen [2];
    real         fall_time;

    // Credits as the transmitter sees them
    bit          link_up;
    int          credits;
    real         credit_due [$];
    bit          slot_busy [SLOTS];
    int          slot_copy [SLOTS];
    int          flit_budget;

    // Flit in progress and recent flits
    dce_tb_chunk current;
    int          current_slot;
    int          next_flit;
    dce_tb_chunk recent [$];

    // Counts
    int          flits_sent;
    int          credits_returned;
    int          outstanding;
    int          link_rises;
    int          link_falls;
    int          regular_markers;
    int          slot_credits;
    int          idle_credit;
    int          idle_slot;

    function new(int port);
      this.port          = port;
      this.hold          = 1;
      this.release_after = 0;
      this.marker_due    = 0;
      this.since_marker  = 0;
      this.enable        = 1;
      this.track_latency = 0;
      this.falls_allowed = 0;
      this.skew          = 0;
      this.turnaround_ns = 3.0 * 1.2047;
      this.flit_budget   = -1;
      this.skip_markers  = 0;
      this.silent_a      = 0;
      this.silent_b      = 0;
      this.flip_ctrl_a   = 0;
      this.extra_marker_a = 0;
      this.park          = 0;
      this.parked        = 0;
      this.rise_armed    = 0;
      this.fall_time     = -1.0e9;
      reset_slots();
    endfunction

    function void arm_rise(real after);
      rise_armed   = 1;
      rise_after   = after;
      rise_seen[0] = 0;
      rise_seen[1] = 0;
    endfunction

    function void reset_slots();
      for (int s = 0; s < SLOTS; s++) begin
        slot_busy[s] = 0;
      end
    endfunction

    function int free_slots();
      int count;
      count = 0;
      for (int s = 0; s < SLOTS; s++) begin
        count += slot_busy[s] ? 0 : 1;
      end
      return count;
    endfunction

    function bit idle();
      return current == null && jobs.size() == 0;
    endfunction

    // Transmitter reset, as with a core reset of the receiver. Its slots are
    // freed once the receiver can no longer return them.
    function void reset_all();
      jobs.delete();
      current = null;
      recent.delete();
      credit_due.delete();
      enable      = 0;
      hold        = 1;
      flit_budget = -1;
      park        = 0;
      parked      = 0;
    endfunction

    function void stop();
      jobs.delete();
      current = null;
      enable  = 0;
    endfunction
  endclass

  dce_tb_sender_state senders [PORTS];

  // ---------------------------------------------------------------------------
  // Fabric ready policies, one per channel
  // ---------------------------------------------------------------------------

  typedef enum int {
    READY_HIGH,
    READY_LOW,
    READY_RANDOM,
    READY_AFTER_VALID
  } ready_policy_t;

  ready_policy_t ready_policy [CHANNELS];
  int            ready_percent [CHANNELS];

  // Rows known to be staged on a channel beyond those that the drain pipeline
  // can hold. While the count is above 0 the fabric model checks valid against
  // the output stage, and each accepted beat takes one off.
  int            backlog [CHANNELS];
  int            backlog_edges [CHANNELS];
  int            backlog_checked [CHANNELS];

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  real core_period_ns = 0.94117;
  real lane_period_ns [2 * PORTS];
  real lane_phase_ns [2 * PORTS];
  bit  clocks_go = 0;

  // Outputs are judged only once a reset has acted on them
  bit  outputs_live = 0;

  // Core resets so far, to tell a link fall of a core reset from others
  int  core_resets = 0;

  // Link rises are held to the marker pairs in functional clocking only
  bit  pair_rise_check = 0;

  // ---------------------------------------------------------------------------
  // Scoreboard
  // ---------------------------------------------------------------------------

  localparam int PENDING   = 0;
  localparam int ACCEPTED  = 1;
  localparam int OPTIONAL  = 2;
  localparam int FORBIDDEN = 3;

  localparam int WINDOW_OPEN = 64;

  class dce_tb_scoreboard;
    row_t  data [addr_t];
    int    state [addr_t];
    int    port_of [addr_t];
    int    copy_of [addr_t];

    // Copy table as programmed
    addr_t base [COPIES];
    int    length [COPIES];
    int    accepted [COPIES];

    // Flits
    int    flit_count;
    int    flit_port [int];
    bit    flit_good [int];
    int    flit_lanes [int];
    real   flit_last_word [int];
    int    latency_flit [addr_t];

    // Figures
    real   window_start;
    real   window_end;
    real   window_length;
    int    flits_taken [PORTS];
    int    window_flits [PORTS];
    real   sum_t [PORTS];
    real   sum_it [PORTS];
    real   latency_worst;
    int    latency_samples;
    int    beats;
    int    beats_channel [CHANNELS];
    int    pending;

    function new();
      flit_count    = 0;
      window_start  = -1.0;
      window_end    = -1.0;
      window_length = 0.0;
      latency_worst = 0.0;
      latency_samples = 0;
      beats         = 0;
      pending       = 0;
      for (int p = 0; p < PORTS; p++) begin
        window_flits[p] = 0;
        flits_taken[p]  = 0;
        sum_t[p]        = 0.0;
        sum_it[p]       = 0.0;
      end
      for (int c = 0; c < CHANNELS; c++) begin
        beats_channel[c] = 0;
      end
      for (int i = 0; i < COPIES; i++) begin
        length[i]   = 0;
        accepted[i] = 0;
        base[i]     = '0;
      end
    endfunction

    function addr_t address(int copy, int chunk, int block);
      return base[copy] + addr_t'(chunk) * 1024 + addr_t'(block) * 32;
    endfunction

    // Expected rows of a chunk, entered when it is queued
    function void expect_chunk(dce_tb_chunk chunk);
      addr_t where;
      for (int b = 0; b < CHUNK_BLOCKS; b++) begin
        where = address(chunk.copy, chunk.index, b);
        if (state.exists(where) && state[where] != FORBIDDEN) begin
          fail($sformatf("bench: address %h expected twice", where));
        end
        data[where]    = chunk.blocks[b];
        state[where]   = PENDING;
        pending++;
        port_of[where] = chunk.port;
        copy_of[where] = chunk.copy;
      end
    endfunction

    // Expected rows of a directed chunk, block by block
    function void expect_block(int port, int copy, int chunk, int block, row_t value, int kind);
      addr_t where;
      where          = address(copy, chunk, block);
      data[where]    = value;
      state[where]   = kind;
      pending       += (kind == PENDING) ? 1 : 0;
      port_of[where] = port;
      copy_of[where] = copy;
    endfunction

    // A flit leaves the sender. It counts toward the rate figure once its
    // last words are sampled at the pins, unless it carries a bad CRC or is
    // cut short.
    function int flit_sent(dce_tb_chunk chunk, int f);
      int id;
      id = flit_count++;
      flit_port[id]      = chunk.port;
      flit_good[id]      = !chunk.corrupt && f != chunk.corrupt_flit && f != chunk.cut_flit;
      flit_lanes[id]     = 0;
      flit_last_word[id] = 0.0;
      return id;
    endfunction

    // Least squares rate of the flits taken in the window, printed beside the
    // count figure
    function real port_gbps(int port);
      real n;
      real mean_i;
      real mean_t;
      real spread;
      real slope;
      n = real'(window_flits[port]);
      if (n < 2.0) begin
        return 0.0;
      end
      mean_i = (n - 1.0) / 2.0;
      mean_t = sum_t[port] / n;
      spread = n * (n * n - 1.0) / 12.0;
      slope  = (sum_it[port] - n * mean_i * mean_t) / spread;
      return 512.0 / slope;
    endfunction

    function real port_gbps_count(int port);
      return real'(window_flits[port]) * 512.0 / (window_end - window_start);
    endfunction

    // The window opens once every port has taken WINDOW_OPEN flits
    function void open_window(int port, real now);
      bit all;
      flits_taken[port]++;
      if (window_length > 0.0 && window_start < 0.0) begin
        all = 1;
        for (int p = 0; p < PORTS; p++) begin
          if (flits_taken[p] < WINDOW_OPEN) begin
            all = 0;
          end
        end
        if (all) begin
          window_start = now;
          window_end   = now + window_length;
        end
      end
    endfunction

    // Last word of a flit sampled at the pins on one lane. The port takes the
    // flit at the later lane's sample.
    function void flit_last(int id, real now);
      int port;
      if (now > flit_last_word[id]) begin
        flit_last_word[id] = now;
      end
      flit_lanes[id]++;
      if (flit_lanes[id] != 2 || !flit_good[id]) begin
        return;
      end
      port = flit_port[id];
      open_window(port, now);
      if (window_start >= 0.0 && now >= window_start && now < window_end) begin
        sum_t[port]  += now - window_start;
        sum_it[port] += real'(window_flits[port]) * (now - window_start);
        window_flits[port]++;
      end
    endfunction

    function void track_latency(dce_tb_chunk chunk, int f, int id);
      latency_flit[address(chunk.copy, chunk.index, chunk.first_block[f])] = id;
    endfunction

    // Every accepted fabric beat
    function void beat(int channel, addr_t where, row_t value, real now);
      int copy;
      if (!state.exists(where)) begin
        fail($sformatf("channel %0d: beat to unexpected address %h", channel, where));
        return;
      end
      copy = copy_of[where];
      case (state[where])
        ACCEPTED:  fail($sformatf("channel %0d: second beat to address %h", channel, where));
        FORBIDDEN: fail($sformatf("channel %0d: beat of a discarded block at %h (copy %0d, offset %h)",
                                  channel, where, copy, where - base[copy]));
        default: ;
      endcase
      if (port_of[where] / 2 != channel) begin
        fail($sformatf("channel %0d: beat of port %0d at %h", channel, port_of[where], where));
      end
      if (value !== data[where]) begin
        fail($sformatf("channel %0d: data at %h is %h, expected %h", channel, where, value, data[where]));
      end
      pending     -= (state[where] == PENDING) ? 1 : 0;
      state[where] = ACCEPTED;
      accepted[copy]++;
      beats++;
      beats_channel[channel]++;
    endfunction

    // First edge at which a beat is seen valid, for the latency figure
    function void presented(addr_t where, real now);
      real written;
      real cycles;
      int  id;
      if (!latency_flit.exists(where)) begin
        return;
      end
      id = latency_flit[where];
      latency_flit.delete(where);
      // The fabric first samples a beat one edge after the output register
      // loads it, and that load is DRAIN_LATENCY edges after the staging write
      written = now - (DRAIN_LATENCY + 1) * core_period_ns;
      cycles  = (written - flit_last_word[id]) / core_period_ns;
      latency_samples++;
      if (cycles > latency_worst) begin
        latency_worst = cycles;
      end
    endfunction

    // Blocks of a copy that may or may not arrive (lost with the link)
    function void copy_optional(int copy);
      foreach (state[where]) begin
        if (copy_of[where] == copy && state[where] == PENDING) begin
          pending--;
          state[where] = OPTIONAL;
        end
      end
    endfunction

    // Blocks of a copy that must never arrive from now on
    function void copy_forbidden(int copy);
      foreach (state[where]) begin
        if (copy_of[where] == copy && state[where] != ACCEPTED) begin
          pending     -= (state[where] == PENDING) ? 1 : 0;
          state[where] = FORBIDDEN;
        end
      end
    endfunction

    function void all_forbidden();
      foreach (state[where]) begin
        if (state[where] != ACCEPTED) begin
          pending     -= (state[where] == PENDING) ? 1 : 0;
          state[where] = FORBIDDEN;
        end
      end
    endfunction
  endclass

  dce_tb_scoreboard score;

  function automatic void environment_new();
    score = new();
    for (int p = 0; p < PORTS; p++) begin
      senders[p] = new(p);
    end
    for (int c = 0; c < CHANNELS; c++) begin
      ready_policy[c]    = READY_HIGH;
      ready_percent[c]   = 50;
      backlog[c]         = 0;
      backlog_edges[c]   = 0;
      backlog_checked[c] = 0;
    end
  endfunction

endpackage
