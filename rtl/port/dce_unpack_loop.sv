// -----------------------------------------------------------------------------
// dce_unpack_loop.sv
// One-cycle code header loop and block sequencing
// -----------------------------------------------------------------------------

module dce_unpack_loop (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         flush,

  input  logic         head_valid,
  input  logic [31:0]  head_header,
  input  logic [447:0] head_words,
  input  logic [13:0]  head_pad,
  input  logic [13:0]  head_bad,
  input  logic [13:0]  head_zrun,
  input  logic [13:0]  head_spans,
  input  logic [13:0]  head_emits,
  input  logic [13:0]  head_finish,
  input  logic [13:0]  head_run_end,
  input  logic [55:0]  head_step,
  input  logic         next_valid,
  input  logic         next_lost,
  input  logic         next_dropped,
  input  logic         head_load,
  input  logic [3:0]   load_cont,
  output logic         head_take,

  output logic [3:0]   offset,
  output logic [3:0]   shift_select,

  output logic         u1_valid,
  output logic [2:0]   u1_type,
  output logic [6:0]   u1_row,
  output logic [4:0]   u1_copy,
  output logic [15:0]  u1_chunk,

  output logic         flit_release,
  output logic         code_err
);

  // ---------------------------------------------------------------------------
  // Code header select
  // ---------------------------------------------------------------------------

  logic [15:0] offset_hot;

  // Offsets 14 and 15 are reached only through a continuation count past the
  // last code word. They read as PAD, so the flit is released.
  logic [15:0] pad_table;
  logic [15:0] bad_table;
  logic [15:0] zrun_table;
  logic [15:0] spans_table;
  logic [15:0] emits_table;
  logic [15:0] finish_table;
  logic [15:0] run_end_table;

  assign pad_table     = {2'b11, head_pad};
  assign bad_table     = {2'b00, head_bad};
  assign zrun_table    = {2'b00, head_zrun};
  assign spans_table   = {2'b00, head_spans};
  assign emits_table   = {2'b00, head_emits};
  assign finish_table  = {2'b11, head_finish};
  assign run_end_table = {2'b00, head_run_end};

  // The decisions select through the one-hot offset, which is the shortest
  // path to the head clock gate. Step and header word use the binary offset.
  logic select_pad;
  logic select_bad;
  logic select_zrun;
  logic select_spans;
  logic select_emits;
  logic select_finish;
  logic select_run_end;

  assign select_pad     = |(offset_hot & pad_table);
  assign select_bad     = |(offset_hot & bad_table);
  assign select_zrun    = |(offset_hot & zrun_table);
  assign select_spans   = |(offset_hot & spans_table);
  assign select_emits   = |(offset_hot & emits_table);
  assign select_finish  = |(offset_hot & finish_table);
  assign select_run_end = |(offset_hot & run_end_table);

  logic [63:0]  step_table;
  logic [511:0] word_table;
  logic [3:0]   select_step;
  logic [31:0]  select_word;

  assign step_table  = {8'd0, head_step};
  assign word_table  = {64'd0, head_words};
  assign select_step = step_table[4*offset +: 4];
  assign select_word = word_table[32*offset +: 32];

  // ---------------------------------------------------------------------------
  // Loop decision
  // ---------------------------------------------------------------------------

  logic       first_code;
  logic [6:0] row;
  logic       slot_full;
  logic       run_busy;
  logic       run_last;
  logic [4:0] run_left;

  logic emit;
  logic slot_leave;
  logic span_ready;
  logic code_done;
  logic release_head;

  // A spanning code releases the flit as soon as the next flit is present,
  // because it is either consumed or, for a lost next flit, discarded. It is
  // also discarded once the next flit is known lost before any flit is stored
  // behind the head, which returns the credit without waiting for traffic.
  assign slot_leave   = ~first_code & slot_full;
  assign span_ready   = next_valid & ~next_lost;
  assign emit         = head_valid & ~flush & ~slot_leave & select_emits & (~select_spans | span_ready);
  assign code_done    = emit & (~select_zrun | run_last);
  assign release_head = head_valid & ~flush & (slot_leave | select_finish | (select_run_end & run_last) | (select_spans & (next_valid | next_dropped)));
  assign head_take    = ~head_valid | release_head;

  // ---------------------------------------------------------------------------
  // Offset and row state
  // ---------------------------------------------------------------------------

  logic [6:0] block_row;

  assign block_row = first_code ? head_header[27:21] : row;

  logic [3:0] offset_next;

  always_comb begin
    if (head_load) begin
      offset_next = load_cont;
    end else if (code_done) begin
      offset_next = select_step;
    end else begin
      offset_next = offset;
    end
  end

  // The shifter gets its own one-hot copy of the offset's upper bits, so that
  // its 352 select loads stay off the loop's offset register.
  always_ff @(posedge clk) begin
    if (~rst_n | flush) begin
      offset       <= 4'd0;
      offset_hot   <= 16'd1;
      shift_select <= 4'b0001;
    end else begin
      offset       <= offset_next;
      offset_hot   <= 16'd1 << offset_next;
      shift_select <= 4'b0001 << offset_next[3:2];
    end
  end

  always_ff @(posedge clk) begin
    if (~rst_n | flush) begin
      first_code <= 1'b0;
      row        <= 7'd0;
      slot_full  <= 1'b0;
    end else begin
      if (head_load) begin
        first_code <= 1'b1;
      end else if (emit) begin
        first_code <= 1'b0;
      end

      // Blocks stay inside the slot, so the index wraps and the flag marks
      // that the next block of the flit would leave it.
      if (emit) begin
        row       <= {block_row[6:5], block_row[4:0] + 5'd1};
        slot_full <= &block_row[4:0];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Zero run counter
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (~rst_n | flush | release_head) begin
      run_busy <= 1'b0;
      run_last <= 1'b0;
      run_left <= 5'd0;
    end else if (emit & select_zrun) begin
      if (run_busy) begin
        run_busy <= ~run_last;
        run_last <= run_left == 5'd2;
        run_left <= run_left - 5'd1;
      end else begin
        run_busy <= 1'b1;
        run_last <= select_word[8:4] == 5'd1;
        run_left <= select_word[8:4];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // U1 register
  // ---------------------------------------------------------------------------

  logic u1_enable;
  logic u1_clk;

  // Loaded whenever a head is present, not only on emit, to keep the loop off
  // this clock gate. U1 valid qualifies the contents.
  assign u1_enable = head_valid & ~flush;

  dce_clock_gate u_u1_gate (
    .clk       (clk),
    .enable    (u1_enable),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .gated_clk (u1_clk)
  );

  always_ff @(posedge u1_clk) begin
    u1_type  <= select_word[2:0];
    u1_row   <= block_row;
    u1_copy  <= head_header[4:0];
    u1_chunk <= head_header[20:5];
  end

  always_ff @(posedge clk) begin
    if (~rst_n) begin
      u1_valid     <= 1'b0;
      flit_release <= 1'b0;
      code_err     <= 1'b0;
    end else begin
      u1_valid     <= emit;
      flit_release <= release_head;
      code_err     <= head_valid & ~flush & (select_bad | (slot_leave & ~select_pad));
    end
  end

endmodule
