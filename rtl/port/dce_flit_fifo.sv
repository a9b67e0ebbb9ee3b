// -----------------------------------------------------------------------------
// dce_flit_fifo.sv
// Flit FIFO with lost flag, first word fall-through
// -----------------------------------------------------------------------------

module dce_flit_fifo #(
  parameter int DEPTH = 6
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         flush,

  input  logic         write,
  input  logic         drop,
  input  logic [511:0] write_flit,

  input  logic         pop,
  output logic         valid,
  output logic [511:0] flit,
  output logic         lost,
  output logic         lost_pending
);

  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);

  // ---------------------------------------------------------------------------
  // Occupancy
  // ---------------------------------------------------------------------------

  logic [COUNT_WIDTH-1:0] count;
  logic [COUNT_WIDTH-1:0] count_next;
  logic [DEPTH-1:0]       wr_select;
  logic [DEPTH-1:0]       rd_select;
  logic                   full;
  logic                   accept;
  logic                   take;

  assign full   = (count == COUNT_WIDTH'(DEPTH));
  assign accept = write & ~full & ~flush;
  assign take   = pop & valid & ~flush;

  always_comb begin
    count_next = count;
    if (accept && !take) begin
      count_next = count + COUNT_WIDTH'(1);
    end else if (take && !accept) begin
      count_next = count - COUNT_WIDTH'(1);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      count     <= '0;
      valid     <= 1'b0;
      wr_select <= DEPTH'(1);
      rd_select <= DEPTH'(1);
    end else begin
      count <= count_next;
      valid <= (count_next != '0);
      if (accept) begin
        wr_select <= {wr_select[DEPTH-2:0], wr_select[DEPTH-1]};
      end
      if (take) begin
        rd_select <= {rd_select[DEPTH-2:0], rd_select[DEPTH-1]};
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Lost flag
  // ---------------------------------------------------------------------------

  // Set by a CRC drop or a cut flit, a link flush or a flit that found the
  // FIFO full, and carried by the next flit stored. Reset leaves it set, as a
  // flush does.
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      lost_pending <= 1'b1;
    end else if (accept) begin
      lost_pending <= 1'b0;
    end else if (drop || write) begin
      lost_pending <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Entries
  // ---------------------------------------------------------------------------

  logic [DEPTH-1:0][512:0] storage;
  logic [DEPTH-1:0]        entry_clk;

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic [512:0] word;

    dce_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (accept & wr_select[entry]),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[entry])
    );

    always_ff @(posedge entry_clk[entry]) begin
      word <= {lost_pending, write_flit};
    end

    assign storage[entry] = word;
  end

  // Head select
  always_comb begin
    {lost, flit} = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      {lost, flit} = {lost, flit} | (storage[entry] & {513{rd_select[entry]}});
    end
  end

endmodule
