// -----------------------------------------------------------------------------
// dce_unpack_window.sv
// Two-flit unpack window with code word predecode
// -----------------------------------------------------------------------------

module dce_unpack_window (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         flush,

  input  logic         fifo_valid,
  input  logic [511:0] fifo_flit,
  input  logic         fifo_lost,
  input  logic         fifo_lost_pending,
  output logic         fifo_pop,

  input  logic         head_take,
  output logic         head_load,
  output logic [3:0]   load_cont,

  output logic         head_valid,
  output logic [31:0]  head_header,
  output logic [447:0] head_words,
  output logic [13:0]  head_pad,
  output logic [13:0]  head_bad,
  output logic [13:0]  head_zrun,
  output logic [13:0]  head_spans,
  output logic [13:0]  head_emits,
  output logic [13:0]  head_finish,
  output logic [13:0]  head_run_end,
  output logic [55:0]  head_step,

  output logic         next_valid,
  output logic         next_lost,
  output logic         next_dropped,
  output logic [447:0] next_words
);

  // ---------------------------------------------------------------------------
  // Predecode of the incoming flit
  // ---------------------------------------------------------------------------

  logic [13:0] load_pad;
  logic [13:0] load_bad;
  logic [13:0] load_zrun;
  logic [13:0] load_spans;
  logic [13:0] load_emits;
  logic [13:0] load_finish;
  logic [13:0] load_run_end;
  logic [55:0] load_step;

  // Each word is decoded as if a code header started there, so that the loop
  // only selects the result by offset and never decodes a length itself.
  // Finish marks a code that releases the flit once it is done, run end a
  // zero run that does so after its last block.
  for (genvar i = 0; i < 14; i++) begin : g_word
    localparam logic [4:0] POSITION = 5'(i);

    logic [2:0] code_type;
    logic [4:0] run_count;
    logic [3:0] length;
    logic [4:0] code_end;
    logic       leaves;

    assign code_type = fifo_flit[32*(i+1) +: 3];
    assign run_count = fifo_flit[32*(i+1)+4 +: 5];

    always_comb begin
      case (code_type)
        3'd3:    length = 4'd4;
        3'd4:    length = 4'd5;
        3'd5:    length = 4'd7;
        3'd6:    length = 4'd9;
        default: length = 4'd1;
      endcase
    end

    assign code_end = POSITION + {1'b0, length};

    assign leaves = code_end >= 5'd14;

    assign load_pad[i]         = code_type == 3'd0;
    assign load_bad[i]         = (code_type == 3'd7) | ((code_type == 3'd2) & (run_count == 5'd0));
    assign load_zrun[i]        = code_type == 3'd2;
    assign load_spans[i]       = code_end > 5'd14;
    assign load_emits[i]       = ~load_pad[i] & ~load_bad[i];
    assign load_finish[i]      = load_pad[i] | load_bad[i] | (leaves & ~load_spans[i] & ~load_zrun[i]);
    assign load_run_end[i]     = load_zrun[i] & leaves;
    assign load_step[4*i +: 4] = code_end[3:0];
  end

  // ---------------------------------------------------------------------------
  // Fill control
  // ---------------------------------------------------------------------------

  logic        next_load;
  logic [31:0] next_header;
  logic [13:0] next_pad;
  logic [13:0] next_bad;
  logic [13:0] next_zrun;
  logic [13:0] next_spans;
  logic [13:0] next_emits;
  logic [13:0] next_finish;
  logic [13:0] next_run_end;
  logic [55:0] next_step;

  // The FIFO pop and the next slot's clock enable use registered state only,
  // so that the loop reaches no more than the head's clock gate. A flit goes
  // straight to the head only while the head is empty.
  assign fifo_pop  = fifo_valid & ~next_valid & ~flush;
  assign next_load = fifo_pop & head_valid;
  assign head_load = ~flush & ((~head_valid & (next_valid | fifo_valid)) | (head_take & next_valid));

  assign load_cont = next_valid ? next_header[31:28] : fifo_flit[31:28];

  // The flit that follows the head was lost and nothing is stored behind it
  assign next_dropped = fifo_lost_pending & ~fifo_valid & ~next_valid;

  always_ff @(posedge clk) begin
    if (~rst_n | flush) begin
      head_valid <= 1'b0;
      next_valid <= 1'b0;
    end else begin
      head_valid <= head_load | (head_valid & ~head_take);
      next_valid <= next_load | (next_valid & ~head_take);
    end
  end

  // ---------------------------------------------------------------------------
  // Head flit
  // ---------------------------------------------------------------------------

  logic head_clk;

  dce_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (head_load),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (next_valid) begin
      head_header  <= next_header;
      head_words   <= next_words;
      head_pad     <= next_pad;
      head_bad     <= next_bad;
      head_zrun    <= next_zrun;
      head_spans   <= next_spans;
      head_emits   <= next_emits;
      head_finish  <= next_finish;
      head_run_end <= next_run_end;
      head_step    <= next_step;
    end else begin
      head_header  <= fifo_flit[31:0];
      head_words   <= fifo_flit[479:32];
      head_pad     <= load_pad;
      head_bad     <= load_bad;
      head_zrun    <= load_zrun;
      head_spans   <= load_spans;
      head_emits   <= load_emits;
      head_finish  <= load_finish;
      head_run_end <= load_run_end;
      head_step    <= load_step;
    end
  end

  // ---------------------------------------------------------------------------
  // Next flit
  // ---------------------------------------------------------------------------

  logic next_clk;

  dce_clock_gate u_next_gate (
    .clk       (clk),
    .enable    (next_load),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .gated_clk (next_clk)
  );

  always_ff @(posedge next_clk) begin
    next_header  <= fifo_flit[31:0];
    next_words   <= fifo_flit[479:32];
    next_lost    <= fifo_lost;
    next_pad     <= load_pad;
    next_bad     <= load_bad;
    next_zrun    <= load_zrun;
    next_spans   <= load_spans;
    next_emits   <= load_emits;
    next_finish  <= load_finish;
    next_run_end <= load_run_end;
    next_step    <= load_step;
  end

endmodule
