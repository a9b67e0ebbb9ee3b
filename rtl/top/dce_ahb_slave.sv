// -----------------------------------------------------------------------------
// dce_ahb_slave.sv
// AHB-Lite register slave on hclk
// -----------------------------------------------------------------------------

module dce_ahb_slave (
  input  logic        hclk,
  input  logic        rst_n,

  input  logic        core_rst_n,
  input  logic        irq_pending,

  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,
  output logic        irq,

  output logic        request,
  output logic [11:2] request_addr_held,
  output logic        request_write_held,
  output logic [31:0] request_wdata_held,
  input  logic        acknowledge,
  input  logic [31:0] response_rdata_held
);

  // ---------------------------------------------------------------------------
  // Synchronizers
  // ---------------------------------------------------------------------------

  logic core_running;
  logic acknowledge_seen;

  dce_sync u_core_reset_sync (
    .clk (hclk),
    .d   (core_rst_n),
    .q   (core_running)
  );

  dce_sync u_acknowledge_sync (
    .clk (hclk),
    .d   (acknowledge),
    .q   (acknowledge_seen)
  );

  dce_sync u_irq_sync (
    .clk (hclk),
    .d   (irq_pending),
    .q   (irq)
  );

  // ---------------------------------------------------------------------------
  // Transfer control
  // ---------------------------------------------------------------------------

  typedef enum logic [2:0] {
    IDLE,
    DATA,
    ISSUE,
    WAIT,
    ERROR
  } slave_state_t;

  slave_state_t state;
  logic         transfer;
  logic         legal;

  assign transfer = hsel & htrans[1] & hready;
  assign legal    = (hsize == 3'd2) & (haddr[1:0] == 2'd0);

  // While the core domain is in reset every access ends in ERROR and no request
  // is raised, so that no transfer waits for an acknowledge that cannot come.
  always_ff @(posedge hclk) begin
    if (!rst_n) begin
      state              <= IDLE;
      hreadyout          <= 1'b1;
      hresp              <= 1'b0;
      hrdata             <= '0;
      request            <= 1'b0;
      request_addr_held  <= '0;
      request_write_held <= 1'b0;
      request_wdata_held <= '0;
    end else begin
      case (state)
        IDLE: begin
          hresp <= 1'b0;
          if (transfer) begin
            hreadyout <= 1'b0;
            if (!legal || !core_running) begin
              hresp <= 1'b1;
              state <= ERROR;
            end else begin
              request_addr_held  <= haddr[11:2];
              request_write_held <= hwrite;
              state              <= DATA;
            end
          end
        end
        DATA: begin
          if (!core_running) begin
            hresp <= 1'b1;
            state <= ERROR;
          end else begin
            if (request_write_held) begin
              request_wdata_held <= hwdata;
            end
            state <= ISSUE;
          end
        end
        ISSUE: begin
          if (!core_running) begin
            hresp <= 1'b1;
            state <= ERROR;
          end else if (!acknowledge_seen) begin
            request <= 1'b1;
            state   <= WAIT;
          end
        end
        WAIT: begin
          if (!core_running) begin
            request <= 1'b0;
            hresp   <= 1'b1;
            state   <= ERROR;
          end else if (acknowledge_seen) begin
            request   <= 1'b0;
            hrdata    <= response_rdata_held;
            hreadyout <= 1'b1;
            state     <= IDLE;
          end
        end
        default: begin
          hreadyout <= 1'b1;
          state     <= IDLE;
        end
      endcase
    end
  end

endmodule
