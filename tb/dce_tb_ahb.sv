// -----------------------------------------------------------------------------
// dce_tb_ahb.sv
// AHB-Lite master with transfer tasks
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module dce_tb_ahb (
  input  logic        hclk,
  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  input  logic [31:0] hrdata,
  input  logic        hreadyout,
  input  logic        hresp
);

  import dce_tb_env_pkg::*;

  localparam logic [1:0] IDLE     = 2'b00;
  localparam logic [1:0] NONSEQ   = 2'b10;
  localparam int         STALL    = 16;
  localparam real        DRIVE_NS = 0.1;

  int last_cycles = 0;

  initial begin
    hsel   = 1'b0;
    haddr  = '0;
    htrans = IDLE;
    hwrite = 1'b0;
    hsize  = 3'd2;
    hwdata = '0;
  end

  // ---------------------------------------------------------------------------
  // One transfer
  // ---------------------------------------------------------------------------

  // Inputs change DRIVE_NS after the edge, so that the design's muxed clocks
  // never sample them in the same time step. The data phase ends at the first
  // edge that samples hreadyout high. An ERROR must show hresp high for two
  // edges, hreadyout low at the first.
  task automatic transfer(input bit write, input logic [11:0] address, input logic [2:0] size,
                          input logic [31:0] wdata, output logic [31:0] rdata, output bit error);
    bit    first_error;
    string source;
    source = (monitor_label != "") ? monitor_label : "AHB";
    #(DRIVE_NS);
    hsel   = 1'b1;
    htrans = NONSEQ;
    haddr  = address;
    hwrite = write;
    hsize  = size;
    @(posedge hclk);
    #(DRIVE_NS);
    hsel   = 1'b0;
    htrans = IDLE;
    hwrite = 1'b0;
    hwdata = write ? wdata : $urandom();
    first_error = 0;
    last_cycles = 0;
    do begin
      @(posedge hclk);
      last_cycles++;
      if (hresp && !hreadyout) begin
        first_error = 1;
      end
      if (hresp && hreadyout && !first_error) begin
        fail($sformatf("%s: ERROR at %h without its first cycle", source, address));
      end
      if (!hresp && hreadyout && first_error) begin
        fail($sformatf("%s: ERROR at %h ended with OKAY", source, address));
      end
      if (last_cycles > STALL) begin
        fail($sformatf("%s: transfer at %h waits over %0d cycles", source, address, STALL));
      end
    end while (!hreadyout);
    rdata = hrdata;
    error = hresp;
  endtask

  task automatic idle_cycles(int count);
    repeat (count) @(posedge hclk);
  endtask

  // ---------------------------------------------------------------------------
  // Response monitor
  // ---------------------------------------------------------------------------

  // While a label is set, hresp is checked at every edge. It may be high with
  // hreadyout low only in a data phase, and the next edge must then see it
  // high with hreadyout high. Any other cycle with hresp high fails, so hresp
  // is low again by the data phase of the next transfer.
  string monitor_label = "";
  bit    data_phase    = 0;
  bit    error_first   = 0;

  always @(posedge hclk) begin
    if (monitor_label != "") begin
      if (error_first && !(hresp && hreadyout)) begin
        fail($sformatf("%s: first ERROR cycle followed by hresp %b, hreadyout %b", monitor_label, hresp, hreadyout));
      end
      if (hresp && hreadyout && !error_first) begin
        fail($sformatf("%s: hresp high with hreadyout high, not after a first ERROR cycle", monitor_label));
      end
      if (hresp && !hreadyout && !data_phase) begin
        fail($sformatf("%s: hresp high outside a data phase", monitor_label));
      end
    end

    // Data phase tracking
    error_first = hresp && !hreadyout;
    if (hreadyout) begin
      data_phase = 0;
    end
    if (hsel && htrans[1] && hreadyout) begin
      data_phase = 1;
    end
  end

endmodule
