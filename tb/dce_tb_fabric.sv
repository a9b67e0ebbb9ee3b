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
