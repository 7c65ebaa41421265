module lle_rst_sync (
  input  logic clk,
  input  logic rst_async_n,
  input  logic scan_mode,
  output logic rst_sync_n
);

  // The stages are kit cells because a cell model clears for as long as rst_async_n is
  // low, as the silicon does, while an RTL flop clears in simulation only on an edge. A
  // port domain sees no clock edge in reset, and its reset can be low from power-on.
  // The instance names are the register names that the scan exclusions and the crossing
  // list match.
  logic stage1_qn;
  logic stage2_qn;

  // stage 1 clears and stage 2 sets, so the QN of stage 2 is low in reset
  DFFASRHQNx1_ASAP7_75t_R stage1_q (
    .CLK(clk),
    .D(1'b1),
    .RESETN(rst_async_n),
    .SETN(1'b1),
    .QN(stage1_qn)
  );

  DFFASRHQNx1_ASAP7_75t_R stage2_q (
    .CLK(clk),
    .D(stage1_qn),
    .RESETN(1'b1),
    .SETN(rst_async_n),
    .QN(stage2_qn)
  );

  // scan shift and capture take the reset straight from the pin, so the tester controls it.
  // The bypass is a kit and-or, because a synthesized one can add a consensus term that lets
  // the raw reset past the synchronizer with scan_mode low.
  logic scan_mode_n;

  INVx1_ASAP7_75t_R u_bypass_inv (
    .A(scan_mode),
    .Y(scan_mode_n)
  );

  AO22x1_ASAP7_75t_R u_bypass_mux (
    .A1(stage2_qn),
    .A2(scan_mode_n),
    .B1(rst_async_n),
    .B2(scan_mode),
    .Y(rst_sync_n)
  );

endmodule
