// -----------------------------------------------------------------------------
// dce_link_control.sv
// Link state, credit return and port status
// -----------------------------------------------------------------------------

module dce_link_control #(
  parameter int FLIT_CREDITS = 11
) (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       cfg_enable,
  input  logic [3:0] slot_free,

  input  logic [1:0] lane_lock,
  input  logic       aligned,
  input  logic       marker_pair,
  input  logic       deskew_err,
  input  logic       flit_drop,
  input  logic       flit_release,
  input  logic       code_err,

  output logic       link_up,
  output logic       crd_flit,
  output logic [3:0] crd_slot,
  output logic [1:0] sts_lane_lock,
  output logic       sts_aligned,
  output logic       sts_crc_err,
  output logic       sts_code_err,
  output logic       sts_deskew_err
);

  localparam int COUNT_WIDTH = $clog2(FLIT_CREDITS + 1);

  // ---------------------------------------------------------------------------
  // Configuration input
  // ---------------------------------------------------------------------------

  logic enable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable <= 1'b0;
    end else begin
      enable <= cfg_enable;
    end
  end

  // ---------------------------------------------------------------------------
  // Link state
  // ---------------------------------------------------------------------------

  // Link down held low at least 64 cycles
  logic [5:0] down_count;
  logic       down_done;

  // The transmitter must see the fall before the link comes back, or a flit
  // sent on an old credit would count against the new ones.
  assign down_done = (down_count == '0);

  always_ff @(posedge clk) begin
    if (!rst_n || link_up) begin
      down_count <= '1;
    end else if (!down_done) begin
      down_count <= down_count - 1'b1;
    end
  end

  logic link_ready;
  logic link_up_next;

  // The link comes up only at an aligned marker pair, so the first beat after
  // it always opens a flit, whatever the cause of the last link loss.
  assign link_ready   = aligned & lane_lock[0] & lane_lock[1] & enable;
  assign link_up_next = link_ready & (link_up | (marker_pair & down_done));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_up <= 1'b0;
    end else begin
      link_up <= link_up_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Flit credit return
  // ---------------------------------------------------------------------------

  logic [COUNT_WIDTH-1:0] pending;
  logic [COUNT_WIDTH:0]   owed;

  // A release and a CRC drop can meet in one cycle, and the second credit waits
  assign owed = (COUNT_WIDTH + 1)'(pending)
              + (COUNT_WIDTH + 1)'(flit_drop)
              + (COUNT_WIDTH + 1)'(link_up & flit_release);

  always_ff @(posedge clk) begin
    if (!rst_n || !link_up_next) begin
      pending  <= '0;
      crd_flit <= 1'b0;
    end else if (owed != '0) begin
      pending  <= COUNT_WIDTH'(owed - 1'b1);
      crd_flit <= 1'b1;
    end else begin
      crd_flit <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Slot credit and status outputs
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      crd_slot       <= '0;
      sts_lane_lock  <= '0;
      sts_aligned    <= 1'b0;
      sts_crc_err    <= 1'b0;
      sts_code_err   <= 1'b0;
      sts_deskew_err <= 1'b0;
    end else begin
      crd_slot       <= slot_free;
      sts_lane_lock  <= lane_lock;
      sts_aligned    <= aligned;
      sts_crc_err    <= flit_drop;
      sts_code_err   <= code_err;
      sts_deskew_err <= deskew_err;
    end
  end

endmodule
