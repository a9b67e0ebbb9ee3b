// -----------------------------------------------------------------------------
// dce_unpack_shifter.sv
// Payload word shifter across the unpack window
// -----------------------------------------------------------------------------

module dce_unpack_shifter (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         flush,

  input  logic         coarse_enable,
  input  logic [1:0]   fine_offset,
  input  logic [3:0]   shift_select,
  input  logic [447:0] head_words,
  input  logic [447:0] next_words,

  input  logic         u1_valid,
  input  logic [2:0]   u1_type,
  input  logic [6:0]   u1_row,
  input  logic [4:0]   u1_copy,
  input  logic [15:0]  u1_chunk,

  output logic         u2_valid,
  output logic         u2_delta1,
  output logic         u2_delta2,
  output logic         u2_delta4,
  output logic         u2_raw,
  output logic [6:0]   u2_row,
  output logic [4:0]   u2_copy,
  output logic [15:0]  u2_chunk,
  output logic [255:0] u2_payload
);

  // ---------------------------------------------------------------------------
  // Coarse shift, in the loop cycle
  // ---------------------------------------------------------------------------

  logic [895:0] window;
  logic [351:0] coarse_next;
  logic [351:0] coarse;
  logic [1:0]   fine;
  logic         coarse_clk;

  assign window = {next_words, head_words};

  dce_clock_gate u_coarse_gate (
    .clk       (clk),
    .enable    (coarse_enable),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .gated_clk (coarse_clk)
  );

  // The payload starts one word after the code header. Eleven words from the
  // next four-word boundary hold it for every fine offset.
  assign coarse_next = ({352{shift_select[0]}} & window[32 +: 352])
                     | ({352{shift_select[1]}} & window[160 +: 352])
                     | ({352{shift_select[2]}} & window[288 +: 352])
                     | ({352{shift_select[3]}} & window[416 +: 352]);

  always_ff @(posedge coarse_clk) begin
    coarse <= coarse_next;
    fine   <= fine_offset;
  end

  // ---------------------------------------------------------------------------
  // Fine shift and U2 register
  // ---------------------------------------------------------------------------

  logic u2_clk;

  dce_clock_gate u_u2_gate (
    .clk       (clk),
    .enable    (u1_valid),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .gated_clk (u2_clk)
  );

  // The code type leaves here decoded, to keep the decode out of the adders
  always_ff @(posedge u2_clk) begin
    u2_payload <= coarse[32*fine +: 256];
    u2_delta1  <= u1_type == 3'd3;
    u2_delta2  <= u1_type == 3'd4;
    u2_delta4  <= u1_type == 3'd5;
    u2_raw     <= u1_type == 3'd6;
    u2_row     <= u1_row;
    u2_copy    <= u1_copy;
    u2_chunk   <= u1_chunk;
  end

  always_ff @(posedge clk) begin
    if (~rst_n | flush) begin
      u2_valid <= 1'b0;
    end else begin
      u2_valid <= u1_valid;
    end
  end

endmodule
