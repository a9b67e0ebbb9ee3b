// -----------------------------------------------------------------------------
// dce_regfile.sv
// Core-domain register file and register handshake
// -----------------------------------------------------------------------------

module dce_regfile (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              request,
  input  logic [11:2]       request_addr_held,
  input  logic              request_write_held,
  input  logic [31:0]       request_wdata_held,
  output logic              acknowledge,
  output logic [31:0]       response_rdata_held,

  output logic [31:0][32:0] copy_base,
  output logic [31:0]       length_write,
  output logic [16:0]       length_value,
  input  logic [31:0][21:0] copy_remaining,
  input  logic [31:0]       copy_done,
  input  logic [31:0]       done_event,

  output logic              abort_active,
  output logic [4:0]        abort_copy,
  input  logic [11:0]       abort_pending,
  output logic [7:0][3:0]   release_slots,

  input  logic [7:0][1:0]   lane_lock,
  input  logic [7:0]        aligned,
  input  logic [7:0]        link_up,
  input  logic [7:0]        crc_err,
  input  logic [7:0]        code_err,
  input  logic [7:0]        deskew_err,
  output logic [7:0]        port_enable,

  output logic              irq_pending
);

  // ---------------------------------------------------------------------------
  // Word addresses
  // ---------------------------------------------------------------------------

  localparam logic [9:0] IRQ_STATUS   = 10'h080;
  localparam logic [9:0] IRQ_ENABLE   = 10'h081;
  localparam logic [9:0] ABORT        = 10'h082;
  localparam logic [9:0] ABORT_STATUS = 10'h083;
  localparam logic [9:0] SLOT_RELEASE = 10'h084;
  localparam logic [9:0] PORT_STATUS  = 10'h0C0;
  localparam logic [9:0] PORT_CONTROL = 10'h0C8;

  // ---------------------------------------------------------------------------
  // Request handshake
  // ---------------------------------------------------------------------------

  typedef enum logic [2:0] {
    IDLE,
    ACCESS,
    READ,
    RESPOND,
    RELEASE
  } handshake_state_t;

  handshake_state_t state;
  logic             request_seen;
  logic             access_write;
  logic [31:0]      access_wdata;
  logic [31:0]      read_data;
  logic [31:0]      read_word;
  logic             write_strobe;

  dce_sync u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_seen)
  );

  // The held request fields are stable for as long as the request is high
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state               <= IDLE;
      acknowledge         <= 1'b0;
      access_write        <= 1'b0;
      access_wdata        <= '0;
      response_rdata_held <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (request_seen) begin
            access_write <= request_write_held;
            access_wdata <= request_wdata_held;
            state        <= ACCESS;
          end
        end
        ACCESS: begin
          state <= READ;
        end
        READ: begin
          response_rdata_held <= access_write ? 32'd0 : read_word;
          state               <= RESPOND;
        end
        RESPOND: begin
          acknowledge <= 1'b1;
          state       <= RELEASE;
        end
        RELEASE: begin
          if (!request_seen) begin
            acknowledge <= 1'b0;
            state       <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign write_strobe = (state == ACCESS) & access_write;

  // ---------------------------------------------------------------------------
  // Address decode
  // ---------------------------------------------------------------------------

  // The held address is decoded on its way in and captured with the request,
  // so that the access cycle starts from registered selects. Undecoded, its
  // fanout over the copy table and the completion counters took about 370 ps
  // of buffering. The address is stable while the request is high, and the
  // bound on the held fields covers the decode.
  logic        capture;
  logic        copy_area;
  logic [4:0]  copy_index;
  logic [1:0]  copy_field;
  logic [31:0] copy_hit;
  logic [3:0]  field_hit;
  logic        irq_status_hit;
  logic        irq_enable_hit;
  logic        abort_hit;
  logic        abort_status_hit;
  logic        port_status_hit;
  logic        port_control_hit;
  logic [7:0]  release_hit;
  logic [7:0]  port_hit;
  logic [2:0]  port_index;

  assign capture    = (state == IDLE) & request_seen;
  assign copy_area  = request_addr_held[11:9] == 3'd0;
  assign copy_index = request_addr_held[8:4];
  assign copy_field = request_addr_held[3:2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copy_hit         <= '0;
      field_hit        <= '0;
      release_hit      <= '0;
      port_hit         <= '0;
      irq_status_hit   <= 1'b0;
      irq_enable_hit   <= 1'b0;
      abort_hit        <= 1'b0;
      abort_status_hit <= 1'b0;
      port_status_hit  <= 1'b0;
      port_control_hit <= 1'b0;
      port_index       <= '0;
    end else if (capture) begin
      for (int i = 0; i < 32; i++) begin
        copy_hit[i] <= copy_area & (copy_index == 5'(i));
      end
      for (int f = 0; f < 4; f++) begin
        field_hit[f] <= copy_field == 2'(f);
      end
      for (int p = 0; p < 8; p++) begin
        release_hit[p] <= request_addr_held == SLOT_RELEASE + 10'(p);
        port_hit[p]    <= request_addr_held[4:2] == 3'(p);
      end
      irq_status_hit   <= request_addr_held == IRQ_STATUS;
      irq_enable_hit   <= request_addr_held == IRQ_ENABLE;
      abort_hit        <= request_addr_held == ABORT;
      abort_status_hit <= request_addr_held == ABORT_STATUS;
      port_status_hit  <= request_addr_held[11:5] == PORT_STATUS[9:3];
      port_control_hit <= request_addr_held[11:5] == PORT_CONTROL[9:3];
      port_index       <= request_addr_held[4:2];
    end
  end

  // ---------------------------------------------------------------------------
  // Write strobes
  // ---------------------------------------------------------------------------

  logic [31:0] base_low_write;
  logic [31:0] base_high_write;
  logic        irq_status_write;
  logic        irq_enable_write;
  logic        abort_write;
  logic [7:0]  release_write;
  logic [7:0]  status_write;
  logic [7:0]  control_write;

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      base_low_write[i]  = write_strobe & copy_hit[i] & field_hit[0];
      base_high_write[i] = write_strobe & copy_hit[i] & field_hit[1];
      length_write[i]    = write_strobe & copy_hit[i] & field_hit[2];
    end
    for (int p = 0; p < 8; p++) begin
      release_write[p] = write_strobe & release_hit[p];
      status_write[p]  = write_strobe & port_status_hit & port_hit[p];
      control_write[p] = write_strobe & port_control_hit & port_hit[p];
    end
  end

  assign irq_status_write = write_strobe & irq_status_hit;
  assign irq_enable_write = write_strobe & irq_enable_hit;
  assign abort_write      = write_strobe & abort_hit;

  // ---------------------------------------------------------------------------
  // Copy table
  // ---------------------------------------------------------------------------

  logic [31:0][16:0] copy_length;

  // access_wdata is zero in reset and the gates run then, so the table clears
  for (genvar i = 0; i < 32; i++) begin : gen_copy
    dce_gated_register #(.WIDTH(22)) u_base_low (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .enable  (base_low_write[i]),
      .d       (access_wdata[31:10]),
      .q       (copy_base[i][21:0])
    );

    dce_gated_register #(.WIDTH(11)) u_base_high (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .enable  (base_high_write[i]),
      .d       (access_wdata[10:0]),
      .q       (copy_base[i][32:22])
    );

    dce_gated_register #(.WIDTH(17)) u_length (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .enable  (length_write[i]),
      .d       (access_wdata[16:0]),
      .q       (copy_length[i])
    );
  end

  assign length_value = access_wdata[16:0];

  logic [31:0] aborted;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aborted <= '0;
    end else begin
      for (int i = 0; i < 32; i++) begin
        if (length_write[i]) begin
          aborted[i] <= 1'b0;
        end else if (abort_write && !abort_active && access_wdata[4:0] == 5'(i)) begin
          aborted[i] <= 1'b1;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Abort and slot release
  // ---------------------------------------------------------------------------

  // The units report one or two cycles behind the command, so busy is held for
  // at least seven cycles before their reports are trusted.
  logic [2:0] abort_timer;
  logic       pending_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      abort_active  <= 1'b0;
      abort_copy    <= '0;
      abort_timer   <= '0;
      pending_seen  <= 1'b0;
      release_slots <= '0;
    end else begin
      pending_seen <= |abort_pending;
      if (abort_write && !abort_active) begin
        abort_active <= 1'b1;
        abort_copy   <= access_wdata[4:0];
        abort_timer  <= '0;
      end else if (abort_active) begin
        if (abort_timer != 3'd7) begin
          abort_timer <= abort_timer + 3'd1;
        end else if (!pending_seen) begin
          abort_active <= 1'b0;
        end
      end
      for (int p = 0; p < 8; p++) begin
        release_slots[p] <= release_write[p] ? access_wdata[3:0] : 4'd0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Interrupts
  // ---------------------------------------------------------------------------

  logic [31:0] irq_status;
  logic [31:0] irq_enable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq_status  <= '0;
      irq_enable  <= '0;
      irq_pending <= 1'b0;
    end else begin
      if (irq_status_write) begin
        irq_status <= (irq_status & ~access_wdata) | done_event;
      end else begin
        irq_status <= irq_status | done_event;
      end
      if (irq_enable_write) begin
        irq_enable <= access_wdata;
      end
      irq_pending <= |(irq_status & irq_enable);
    end
  end

  // ---------------------------------------------------------------------------
  // Port status and control
  // ---------------------------------------------------------------------------

  logic [7:0][7:0] crc_count;
  logic [7:0][7:0] code_count;
  logic [7:0][7:0] deskew_count;

  function automatic logic [7:0] saturate(input logic [7:0] value, input logic event_pulse);
    return (event_pulse && value != 8'hFF) ? value + 8'd1 : value;
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      crc_count    <= '0;
      code_count   <= '0;
      deskew_count <= '0;
      port_enable  <= '1;
    end else begin
      for (int p = 0; p < 8; p++) begin
        if (status_write[p]) begin
          crc_count[p]    <= '0;
          code_count[p]   <= '0;
          deskew_count[p] <= '0;
        end else begin
          crc_count[p]    <= saturate(crc_count[p], crc_err[p]);
          code_count[p]   <= saturate(code_count[p], code_err[p]);
          deskew_count[p] <= saturate(deskew_count[p], deskew_err[p]);
        end
        if (control_write[p]) begin
          port_enable[p] <= access_wdata[0];
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Read mux
  // ---------------------------------------------------------------------------

  // The lane and link status registers sit beside their partitions, up to
  // 500 um away, so the bits are sampled here once more and the port select
  // stays local. PORT_STATUS shows them one cycle behind the staging units.
  logic [7:0][1:0] sampled_lane_lock;
  logic [7:0]      sampled_aligned;
  logic [7:0]      sampled_link_up;

  always_ff @(posedge clk) begin
    sampled_lane_lock <= lane_lock;
    sampled_aligned   <= aligned;
    sampled_link_up   <= link_up;
  end

  logic [31:0] copy_word;
  logic [31:0] port_word;
  logic [31:0] copy_stage;
  logic [31:0] port_stage;
  logic        status_read;
  logic [16:0] read_length;

  // The copy table is read as an AND-OR of the decoded copy index, which maps
  // to fewer cells than mux trees of this width.
  logic [32:0] selected_base;
  logic [16:0] selected_length;
  logic [21:0] selected_remaining;
  logic        selected_done;
  logic        selected_aborted;

  always_comb begin
    selected_base      = '0;
    selected_length    = '0;
    selected_remaining = '0;
    selected_done      = 1'b0;
    selected_aborted   = 1'b0;
    for (int i = 0; i < 32; i++) begin
      selected_base      = selected_base | (copy_base[i] & {33{copy_hit[i]}});
      selected_length    = selected_length | (copy_length[i] & {17{copy_hit[i]}});
      selected_remaining = selected_remaining | (copy_remaining[i] & {22{copy_hit[i]}});
      selected_done      = selected_done | (copy_done[i] & copy_hit[i]);
      selected_aborted   = selected_aborted | (aborted[i] & copy_hit[i]);
    end
  end

  // COPY_STATUS carries the remaining count here. The accepted count is
  // formed from it in the second read cycle. copy_hit is zero outside the copy
  // area, so the copy word reads zero there.
  always_comb begin
    copy_word = '0;
    if (field_hit[0]) begin
      copy_word = {selected_base[21:0], 10'd0};
    end else if (field_hit[1]) begin
      copy_word = {21'd0, selected_base[32:22]};
    end else if (field_hit[2]) begin
      copy_word = {15'd0, selected_length};
    end else begin
      copy_word = {selected_done, selected_aborted, 8'd0, selected_remaining};
    end
  end

  assign port_word = {deskew_count[port_index], code_count[port_index], crc_count[port_index],
                      4'd0, sampled_link_up[port_index], sampled_aligned[port_index],
                      sampled_lane_lock[port_index]};

  // The wide selects are registered at the end of the access cycle and the
  // rest of the read is formed in the second read cycle, because the copy
  // table and the port counters spread over a few hundred um.
  always_ff @(posedge clk) begin
    status_read <= (|copy_hit) & field_hit[3];
    copy_stage  <= copy_word;
    port_stage  <= port_word;
    read_length <= selected_length;
  end

  always_comb begin
    read_data = copy_stage;
    if (irq_status_hit) begin
      read_data = irq_status;
    end else if (irq_enable_hit) begin
      read_data = irq_enable;
    end else if (abort_status_hit) begin
      read_data = {31'd0, abort_active};
    end else if (port_status_hit) begin
      read_data = port_stage;
    end else if (port_control_hit) begin
      read_data = {31'd0, port_enable[port_index]};
    end
  end

  assign read_word = status_read ? {copy_stage[31:22], {read_length, 5'd0} - copy_stage[21:0]} : read_data;

endmodule
