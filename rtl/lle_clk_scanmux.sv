module lle_clk_scanmux (
  input  logic clk,
  input  logic scan_clk,
  input  logic scan_mode,
  output logic clk_out
);

  logic scan_mode_n;

  INVx1_ASAP7_75t_R u_scan_inv (
    .A(scan_mode),
    .Y(scan_mode_n)
  );

  // an and-or because the kit has no multiplexer cell
  AO22x2_ASAP7_75t_R u_scan_mux (
    .A1(clk),
    .A2(scan_mode_n),
    .B1(scan_clk),
    .B2(scan_mode),
    .Y(clk_out)
  );

endmodule
