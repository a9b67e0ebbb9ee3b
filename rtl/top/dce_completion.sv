// -----------------------------------------------------------------------------
// dce_completion.sv
// Remaining block counters and done flags per copy
// -----------------------------------------------------------------------------

module dce_completion (
  input  logic              clk,
  input  logic              rst_n,

  input  logic [3:0]        accept_valid,
  input  logic [3:0][4:0]   accept_copy,

  input  logic [31:0]       length_write,
  input  logic [16:0]       length_value,

  output logic [31:0][21:0] remaining,
  output logic [31:0]       done,
  output logic [31:0]       done_event
);

  // ---------------------------------------------------------------------------
  // Blocks per copy this cycle
  // ---------------------------------------------------------------------------

  logic [31:0][2:0] decrement;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decrement <= '0;
    end else begin
      for (int i = 0; i < 32; i++) begin
        logic [2:0] sum;
        sum = '0;
        for (int c = 0; c < 4; c++) begin
          sum = sum + {2'b00, accept_valid[c] & (accept_copy[c] == 5'(i))};
        end
        decrement[i] <= length_write[i] ? 3'd0 : sum;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Counters
  // ---------------------------------------------------------------------------

  // Each copy counts down from its length in blocks, so completion is a zero
  // test. The accepted count is the length minus this value, formed once in
  // the register read path.
  logic [31:0] armed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      remaining <= '0;
      armed     <= '0;
    end else begin
      for (int i = 0; i < 32; i++) begin
        if (length_write[i]) begin
          remaining[i] <= {length_value, 5'd0};
          armed[i]     <= length_value != 17'd0;
        end else begin
          remaining[i] <= remaining[i] - {19'd0, decrement[i]};
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Done
  // ---------------------------------------------------------------------------

  logic [31:0] reached;

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      reached[i] = armed[i] & (remaining[i] == 22'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done       <= '0;
      done_event <= '0;
    end else begin
      for (int i = 0; i < 32; i++) begin
        done[i]       <= ~length_write[i] & (done[i] | reached[i]);
        done_event[i] <= ~length_write[i] & ~done[i] & reached[i];
      end
    end
  end

endmodule
