// -----------------------------------------------------------------------------
// dce_tb_fabric.sv
// Memory fabric model of one write channel
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module dce_tb_fabric (
  input  int           index,
  input  logic         clk,
  input  logic         core_rst_n,
  input  logic         valid,
  input  logic [42:0]  addr,
  input  logic [255:0] data,
  output logic         ready
);

  import dce_tb_pkg::*;
  import dce_tb_env_pkg::*;

  logic         waiting      = 1'b0;
  logic [42:0]  waiting_addr = '0;
  logic [255:0] waiting_data = '0;
  logic         next_ready;
  int           reset_cycles = 0;

  initial begin
    ready = 1'b0;
  end

  // ---------------------------------------------------------------------------
  // Output stage with rows waiting
  // ---------------------------------------------------------------------------

  // Output register and two-entry skid. The registered hold is set when two
  // or more places are full after the edge, and the spine stages stall on
  // their own registered copies of it, so a hold set at one edge stops the
  // arrivals at the second edge after it. With rows waiting, the spine has a
  // beat at every edge at which it is not stalled.
  //
  // Stalled stages keep their bubbles as well as their beats, so the model
  // starts only at the first empty output after ten beats have flushed the
  // spine. An empty output also means an empty skid and no hold in the two
  // edges before.
  localparam int FLUSH_BEATS = 10;

  bit         stage_synced = 1'b0;
  int         stage_beats  = 0;
  logic       stage_full   = 1'b0;
  int         skid_count   = 0;
  logic [1:0] hold_history = 2'b00;

  function automatic void stage_check(logic present, logic taken);
    logic arriving;
    logic full_next;
    int   skid_next;

    if (!stage_synced && stage_beats >= FLUSH_BEATS && !present) begin
      stage_synced = 1'b1;
      stage_full   = 1'b0;
      skid_count   = 0;
      hold_history = 2'b00;
    end
    stage_beats += (present && taken) ? 1 : 0;
    if (!stage_synced) begin
      return;
    end

    backlog_checked[index]++;
    if (present !== stage_full) begin
      fail($sformatf("channel %0d: valid is %b with %0d staged rows waiting, the output stage gives %b",
                     index, present, backlog[index], stage_full));
    end

    arriving = !hold_history[1];
    if (stage_full && !taken) begin
      full_next = 1'b1;
      skid_next = skid_count + (arriving ? 1 : 0);
    end else if (skid_count > 0) begin
      full_next = 1'b1;
      skid_next = skid_count - 1 + (arriving ? 1 : 0);
    end else begin
      full_next = arriving;
      skid_next = 0;
    end
    if (skid_next > 2) begin
      fail($sformatf("channel %0d: a third beat reaches the skid", index));
    end
    stage_full   = full_next;
    skid_count   = skid_next;
    hold_history = {hold_history[0], (int'(full_next) + skid_next >= 2)};
  endfunction

  always @(posedge clk) begin
    if (outputs_live) begin
      reset_cycles = core_rst_n ? 0 : reset_cycles + 1;

      // Outputs are low from 4 cycles into a core reset
      if (reset_cycles > 4 && valid) begin
        fail($sformatf("channel %0d: valid during core reset", index));
      end

      // Held beat must stay until it is taken, a core reset aside
      if (reset_cycles == 0 && waiting && (!valid || addr !== waiting_addr || data !== waiting_data)) begin
        fail($sformatf("channel %0d: beat at %h withdrawn or changed before ready", index, waiting_addr));
      end

      // Beats
      if (valid && !waiting) begin
        score.presented(addr, $realtime);
      end
      if (valid && ready) begin
        score.beat(index, addr, data, $realtime);
      end

      // Rows waiting in staging: beats as the output stage presents them
      if (backlog[index] > 0) begin
        stage_check(valid, ready);
        backlog_edges[index]++;
        if (valid && ready) begin
          backlog[index]--;
        end
      end else begin
        stage_synced = 1'b0;
        stage_beats  = 0;
      end

      waiting      = valid && !ready;
      waiting_addr = addr;
      waiting_data = data;

      // Ready for the next edge, driven clear of the design's muxed clock
      case (ready_policy[index])
        READY_HIGH:   next_ready = 1'b1;
        READY_LOW:    next_ready = 1'b0;
        READY_RANDOM: next_ready = ($urandom_range(99) < ready_percent[index]);
        default:      next_ready = valid && !(valid && ready) && ($urandom_range(99) < ready_percent[index]);
      endcase
      #(0.1);
      ready = next_ready;
    end
  end

endmodule
