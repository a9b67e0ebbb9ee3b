// -----------------------------------------------------------------------------
// dce_decoder_high.sv
// Upper base-delta sums and block assembly
// -----------------------------------------------------------------------------

module dce_decoder_high (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         flush,

  input  logic         d1_valid,
  input  logic         d1_delta,
  input  logic [6:0]   d1_row,
  input  logic [4:0]   d1_copy,
  input  logic [15:0]  d1_chunk,
  input  logic [255:0] d1_data,
  input  logic [3:0]   d1_carry,
  input  logic [3:0]   d1_sign,
  input  logic [63:0]  d1_delta_high,
  input  logic [15:0]  d1_base_middle,
  input  logic [31:0]  d1_base_high,
  input  logic [31:0]  d1_base_up,
  input  logic [31:0]  d1_base_down,

  output logic         d2_valid,
  output logic [6:0]   d2_row,
  output logic [4:0]   d2_copy,
  output logic [15:0]  d2_chunk,
  output logic [255:0] d2_data
);

  // ---------------------------------------------------------------------------
  // Upper sums and element assembly
  // ---------------------------------------------------------------------------

  logic [255:0] block;

  for (genvar i = 0; i < 4; i++) begin : g_element
    logic [16:0] sum;
    logic        up;
    logic        down;
    logic [31:0] high;

    assign sum = {1'b0, d1_base_middle} + {1'b0, d1_delta_high[16*i +: 16]} + {16'd0, d1_carry[i]};

    assign up   = sum[16] & ~d1_sign[i];
    assign down = ~sum[16] & d1_sign[i];

    assign high = up ? d1_base_up : (down ? d1_base_down : d1_base_high);

    assign block[64*i +: 64] = d1_delta ? {high, sum[15:0], d1_data[64*i +: 16]} : d1_data[64*i +: 64];
  end

  // ---------------------------------------------------------------------------
  // D2 register
  // ---------------------------------------------------------------------------

  logic d2_clk;

  dce_clock_gate u_d2_gate (
    .clk       (clk),
    .enable    (d1_valid),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .gated_clk (d2_clk)
  );

  always_ff @(posedge d2_clk) begin
    d2_data  <= block;
    d2_row   <= d1_row;
    d2_copy  <= d1_copy;
    d2_chunk <= d1_chunk;
  end

  always_ff @(posedge clk) begin
    if (~rst_n | flush) begin
      d2_valid <= 1'b0;
    end else begin
      d2_valid <= d1_valid;
    end
  end

endmodule
