// -----------------------------------------------------------------------------
// dce_clock_mux.sv
// Functional and scan clock select
// -----------------------------------------------------------------------------

module dce_clock_mux (
  input  logic func_clk,
  input  logic scan_clk,
  input  logic scan_mode,
  output logic clk_out
);

  // scan_mode is static in both modes, so a plain select is glitch-free here
  assign clk_out = scan_mode ? scan_clk : func_clk;

endmodule
