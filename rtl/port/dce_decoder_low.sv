// -----------------------------------------------------------------------------
// dce_decoder_low.sv
// Delta extraction and lower base-delta sums
// -----------------------------------------------------------------------------

module dce_decoder_low (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         flush,

  input  logic         u2_valid,
  input  logic         u2_delta1,
  input  logic         u2_delta2,
  input  logic         u2_delta4,
  input  logic         u2_raw,
  input  logic [6:0]   u2_row,
  input  logic [4:0]   u2_copy,
  input  logic [15:0]  u2_chunk,
  input  logic [255:0] u2_payload,

  output logic         d1_valid,
  output logic         d1_delta,
  output logic [6:0]   d1_row,
  output logic [4:0]   d1_copy,
  output logic [15:0]  d1_chunk,
  output logic [255:0] d1_data,
  output logic [3:0]   d1_carry,
  output logic [3:0]   d1_sign,
  output logic [63:0]  d1_delta_high,
  output logic [15:0]  d1_base_middle,
  output logic [31:0]  d1_base_high,
  output logic [31:0]  d1_base_up,
  output logic [31:0]  d1_base_down
);

  // ---------------------------------------------------------------------------
  // Deltas and lower 16-bit sums
  // ---------------------------------------------------------------------------

  logic [31:0] base_low;
  logic [31:0] base_high;
  logic        is_delta;

  assign base_low  = u2_payload[31:0];
  assign base_high = u2_payload[63:32];
  assign is_delta  = u2_delta1 | u2_delta2 | u2_delta4;

  logic [255:0] data;
  logic [3:0]   carry;
  logic [3:0]   sign;
  logic [63:0]  delta_high;

  // The 64-bit element sums are split at bit 16. The upper word of a sum is
  // the base's upper word, plus one or minus one, which is chosen in D2 from
  // the carry out of bit 31 and the sign of the delta.
  for (genvar i = 0; i < 4; i++) begin : g_element
    logic [7:0]  delta_byte;
    logic [15:0] delta_half;
    logic [31:0] delta_word;
    logic [31:0] delta;
    logic [16:0] sum;

    assign delta_byte = u2_payload[64 + 8*i +: 8];
    assign delta_half = u2_payload[64 + 16*i +: 16];
    assign delta_word = u2_payload[64 + 32*i +: 32];

    assign delta = ({32{u2_delta1}} & {{24{delta_byte[7]}}, delta_byte})
                 | ({32{u2_delta2}} & {{16{delta_half[15]}}, delta_half})
                 | ({32{u2_delta4}} & delta_word);

    assign sum = {1'b0, base_low[15:0]} + {1'b0, delta[15:0]};

    assign carry[i]               = sum[16];
    assign sign[i]                = delta[31];
    assign delta_high[16*i +: 16] = delta[31:16];

    assign data[64*i +: 64] = is_delta ? {48'd0, sum[15:0]} : ({64{u2_raw}} & u2_payload[64*i +: 64]);
  end

  // ---------------------------------------------------------------------------
  // D1 register
  // ---------------------------------------------------------------------------

  logic d1_clk;

  dce_clock_gate u_d1_gate (
    .clk       (clk),
    .enable    (u2_valid),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .gated_clk (d1_clk)
  );

  // Zero blocks leave here as zero data with no delta flag
  always_ff @(posedge d1_clk) begin
    d1_delta       <= is_delta;
    d1_data        <= data;
    d1_carry       <= carry;
    d1_sign        <= sign;
    d1_delta_high  <= delta_high;
    d1_base_middle <= base_low[31:16];
    d1_base_high   <= base_high;
    d1_base_up     <= base_high + 32'd1;
    d1_base_down   <= base_high - 32'd1;
    d1_row         <= u2_row;
    d1_copy        <= u2_copy;
    d1_chunk       <= u2_chunk;
  end

  always_ff @(posedge clk) begin
    if (~rst_n | flush) begin
      d1_valid <= 1'b0;
    end else begin
      d1_valid <= u2_valid;
    end
  end

endmodule
