// -----------------------------------------------------------------------------
// dce_block_path.sv
// Block unpack and decode path to staging
// -----------------------------------------------------------------------------

module dce_block_path (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         fifo_valid,
  input  logic [511:0] fifo_flit,
  input  logic         fifo_lost,
  input  logic         fifo_lost_pending,
  output logic         fifo_pop,

  input  logic         flush,
  output logic         flit_release,
  output logic         code_err,

  output logic         stg_wr_en,
  output logic [6:0]   stg_wr_row,
  output logic [4:0]   stg_wr_copy,
  output logic [15:0]  stg_wr_chunk,
  output logic [255:0] stg_wr_data
);

  // ---------------------------------------------------------------------------
  // Unpack window
  // ---------------------------------------------------------------------------

  logic         head_take;
  logic         head_load;
  logic [3:0]   load_cont;
  logic         head_valid;
  logic [31:0]  head_header;
  logic [447:0] head_words;
  logic [13:0]  head_pad;
  logic [13:0]  head_bad;
  logic [13:0]  head_zrun;
  logic [13:0]  head_spans;
  logic [13:0]  head_emits;
  logic [13:0]  head_finish;
  logic [13:0]  head_run_end;
  logic [55:0]  head_step;
  logic         next_valid;
  logic         next_lost;
  logic         next_dropped;
  logic [447:0] next_words;

  dce_unpack_window u_window (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .flush             (flush),
    .fifo_valid        (fifo_valid),
    .fifo_flit         (fifo_flit),
    .fifo_lost         (fifo_lost),
    .fifo_lost_pending (fifo_lost_pending),
    .fifo_pop          (fifo_pop),
    .head_take         (head_take),
    .head_load         (head_load),
    .load_cont         (load_cont),
    .head_valid        (head_valid),
    .head_header       (head_header),
    .head_words        (head_words),
    .head_pad          (head_pad),
    .head_bad          (head_bad),
    .head_zrun         (head_zrun),
    .head_spans        (head_spans),
    .head_emits        (head_emits),
    .head_finish       (head_finish),
    .head_run_end      (head_run_end),
    .head_step         (head_step),
    .next_valid        (next_valid),
    .next_lost         (next_lost),
    .next_dropped      (next_dropped),
    .next_words        (next_words)
  );

  // ---------------------------------------------------------------------------
  // U1 unpack loop
  // ---------------------------------------------------------------------------

  logic [3:0]  offset;
  logic [3:0]  shift_select;
  logic        coarse_enable;

  // Loaded whenever a head is present, to keep the loop off this clock gate
  assign coarse_enable = head_valid & ~flush;
  logic        u1_valid;
  logic [2:0]  u1_type;
  logic [6:0]  u1_row;
  logic [4:0]  u1_copy;
  logic [15:0] u1_chunk;

  logic loop_release;

  dce_unpack_loop u_loop (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .flush        (flush),
    .head_valid   (head_valid),
    .head_header  (head_header),
    .head_words   (head_words),
    .head_pad     (head_pad),
    .head_bad     (head_bad),
    .head_zrun    (head_zrun),
    .head_spans   (head_spans),
    .head_emits   (head_emits),
    .head_finish  (head_finish),
    .head_run_end (head_run_end),
    .head_step    (head_step),
    .next_valid   (next_valid),
    .next_lost    (next_lost),
    .next_dropped (next_dropped),
    .head_load    (head_load),
    .load_cont    (load_cont),
    .head_take    (head_take),
    .offset       (offset),
    .shift_select (shift_select),
    .u1_valid     (u1_valid),
    .u1_type      (u1_type),
    .u1_row       (u1_row),
    .u1_copy      (u1_copy),
    .u1_chunk     (u1_chunk),
    .flit_release (loop_release),
    .code_err     (code_err)
  );

  // ---------------------------------------------------------------------------
  // Flit release, delayed to the W stage
  // ---------------------------------------------------------------------------

  logic [3:0] release_delay;

  // The credit must not leave before the flit's last staging write, or software
  // could see every credit home and abort while that write is still in flight.
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      release_delay <= '0;
    end else begin
      release_delay <= {release_delay[2:0], loop_release};
    end
  end

  assign flit_release = release_delay[3];

  // ---------------------------------------------------------------------------
  // U2 unpack shifter
  // ---------------------------------------------------------------------------

  logic         u2_valid;
  logic         u2_delta1;
  logic         u2_delta2;
  logic         u2_delta4;
  logic         u2_raw;
  logic [6:0]   u2_row;
  logic [4:0]   u2_copy;
  logic [15:0]  u2_chunk;
  logic [255:0] u2_payload;

  dce_unpack_shifter u_shifter (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .flush         (flush),
    .coarse_enable (coarse_enable),
    .fine_offset   (offset[1:0]),
    .shift_select  (shift_select),
    .head_words    (head_words),
    .next_words    (next_words),
    .u1_valid      (u1_valid),
    .u1_type       (u1_type),
    .u1_row        (u1_row),
    .u1_copy       (u1_copy),
    .u1_chunk      (u1_chunk),
    .u2_valid      (u2_valid),
    .u2_delta1     (u2_delta1),
    .u2_delta2     (u2_delta2),
    .u2_delta4     (u2_delta4),
    .u2_raw        (u2_raw),
    .u2_row        (u2_row),
    .u2_copy       (u2_copy),
    .u2_chunk      (u2_chunk),
    .u2_payload    (u2_payload)
  );

  // ---------------------------------------------------------------------------
  // D1 and D2 decoder
  // ---------------------------------------------------------------------------

  logic         d1_valid;
  logic         d1_delta;
  logic [6:0]   d1_row;
  logic [4:0]   d1_copy;
  logic [15:0]  d1_chunk;
  logic [255:0] d1_data;
  logic [3:0]   d1_carry;
  logic [3:0]   d1_sign;
  logic [63:0]  d1_delta_high;
  logic [15:0]  d1_base_middle;
  logic [31:0]  d1_base_high;
  logic [31:0]  d1_base_up;
  logic [31:0]  d1_base_down;

  dce_decoder_low u_decoder_low (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .flush          (flush),
    .u2_valid       (u2_valid),
    .u2_delta1      (u2_delta1),
    .u2_delta2      (u2_delta2),
    .u2_delta4      (u2_delta4),
    .u2_raw         (u2_raw),
    .u2_row         (u2_row),
    .u2_copy        (u2_copy),
    .u2_chunk       (u2_chunk),
    .u2_payload     (u2_payload),
    .d1_valid       (d1_valid),
    .d1_delta       (d1_delta),
    .d1_row         (d1_row),
    .d1_copy        (d1_copy),
    .d1_chunk       (d1_chunk),
    .d1_data        (d1_data),
    .d1_carry       (d1_carry),
    .d1_sign        (d1_sign),
    .d1_delta_high  (d1_delta_high),
    .d1_base_middle (d1_base_middle),
    .d1_base_high   (d1_base_high),
    .d1_base_up     (d1_base_up),
    .d1_base_down   (d1_base_down)
  );

  logic         d2_valid;
  logic [6:0]   d2_row;
  logic [4:0]   d2_copy;
  logic [15:0]  d2_chunk;
  logic [255:0] d2_data;

  dce_decoder_high u_decoder_high (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .flush          (flush),
    .d1_valid       (d1_valid),
    .d1_delta       (d1_delta),
    .d1_row         (d1_row),
    .d1_copy        (d1_copy),
    .d1_chunk       (d1_chunk),
    .d1_data        (d1_data),
    .d1_carry       (d1_carry),
    .d1_sign        (d1_sign),
    .d1_delta_high  (d1_delta_high),
    .d1_base_middle (d1_base_middle),
    .d1_base_high   (d1_base_high),
    .d1_base_up     (d1_base_up),
    .d1_base_down   (d1_base_down),
    .d2_valid       (d2_valid),
    .d2_row         (d2_row),
    .d2_copy        (d2_copy),
    .d2_chunk       (d2_chunk),
    .d2_data        (d2_data)
  );

  // ---------------------------------------------------------------------------
  // W output register
  // ---------------------------------------------------------------------------

  dce_stage_out u_stage_out (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .flush        (flush),
    .d2_valid     (d2_valid),
    .d2_row       (d2_row),
    .d2_copy      (d2_copy),
    .d2_chunk     (d2_chunk),
    .d2_data      (d2_data),
    .stg_wr_en    (stg_wr_en),
    .stg_wr_row   (stg_wr_row),
    .stg_wr_copy  (stg_wr_copy),
    .stg_wr_chunk (stg_wr_chunk),
    .stg_wr_data  (stg_wr_data)
  );

endmodule
