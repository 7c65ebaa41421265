module plain_clkmux (
  input  logic clk_full,
  input  logic clk_half,
  input  logic scan_clk,
  input  logic rst_n,
  input  logic half_rate,
  input  logic scan_mode,
  output logic clk_out
);

  // stand-in with no synchronizers, which the clock multiplexer simulation must reject
  assign clk_out = scan_mode ? scan_clk : (half_rate ? clk_half : clk_full);

endmodule
