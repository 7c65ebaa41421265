module lle_clkmux (
  input  logic clk_full,
  input  logic clk_half,
  input  logic scan_clk,
  input  logic rst_n,
  input  logic half_rate,
  input  logic scan_mode,
  output logic clk_out,
  // the half leg's enable, which changes only while clk_out is stopped between the legs
  output logic half_en
);

  logic full_clk_n;
  logic half_clk_n;
  logic half_rate_n;
  logic full_req;
  logic half_req;
  logic full_stage1_qn;
  logic half_stage1_qn;
  logic full_en;
  logic full_gclk;
  logic half_gclk;
  logic func_clk;
  logic scan_mode_n;

  // leg requests
  // half_rate must hold until a switch completes, because a reversal during one can
  // open both legs at once
  INVx1_ASAP7_75t_R u_rate_inv (
    .A(half_rate),
    .Y(half_rate_n)
  );

  NOR3x1_ASAP7_75t_R u_full_req (
    .A(half_rate),
    .B(half_en),
    .C(scan_mode),
    .Y(full_req)
  );

  NOR3x1_ASAP7_75t_R u_half_req (
    .A(half_rate_n),
    .B(full_en),
    .C(scan_mode),
    .Y(half_req)
  );

  // falling-edge synchronizers
  // the kit has no falling-edge flop with a clear, so each stage is a DFFASRHQNx1 on the
  // inverted leg clock. qn inverts at every stage, so stage 1 clears and stage 2 sets to
  // hold both enables low in reset
  INVx2_ASAP7_75t_R u_full_clk_inv (
    .A(clk_full),
    .Y(full_clk_n)
  );

  DFFASRHQNx1_ASAP7_75t_R u_full_stage1 (
    .CLK(full_clk_n),
    .D(full_req),
    .RESETN(rst_n),
    .SETN(1'b1),
    .QN(full_stage1_qn)
  );

  DFFASRHQNx1_ASAP7_75t_R u_full_stage2 (
    .CLK(full_clk_n),
    .D(full_stage1_qn),
    .RESETN(1'b1),
    .SETN(rst_n),
    .QN(full_en)
  );

  INVx2_ASAP7_75t_R u_half_clk_inv (
    .A(clk_half),
    .Y(half_clk_n)
  );

  DFFASRHQNx1_ASAP7_75t_R u_half_stage1 (
    .CLK(half_clk_n),
    .D(half_req),
    .RESETN(rst_n),
    .SETN(1'b1),
    .QN(half_stage1_qn)
  );

  DFFASRHQNx1_ASAP7_75t_R u_half_stage2 (
    .CLK(half_clk_n),
    .D(half_stage1_qn),
    .RESETN(1'b1),
    .SETN(rst_n),
    .QN(half_en)
  );

  // leg gates
  ICGx1_ASAP7_75t_R u_full_icg (
    .CLK(clk_full),
    .ENA(full_en),
    .SE(1'b0),
    .GCLK(full_gclk)
  );

  ICGx1_ASAP7_75t_R u_half_icg (
    .CLK(clk_half),
    .ENA(half_en),
    .SE(1'b0),
    .GCLK(half_gclk)
  );

  OR2x2_ASAP7_75t_R u_or (
    .A(full_gclk),
    .B(half_gclk),
    .Y(func_clk)
  );

  // scan leg, an and-or because the kit has no multiplexer cell
  INVx1_ASAP7_75t_R u_scan_inv (
    .A(scan_mode),
    .Y(scan_mode_n)
  );

  AO22x2_ASAP7_75t_R u_scan_mux (
    .A1(func_clk),
    .A2(scan_mode_n),
    .B1(scan_clk),
    .B2(scan_mode),
    .Y(clk_out)
  );

endmodule
