`timescale 1ns/1ps

module cells_tb;

  int errors = 0;

  task automatic expect_bit(string what, logic seen, logic wanted);
    if (seen !== wanted) begin
      $display("cells: FAIL at %0t, %s is %b, expected %b", $time, what, seen, wanted);
      errors++;
    end
  endtask

  // two-stage reset synchronizer as lle_rst_sync builds it, in reset from time 0
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic stage1_qn;
  logic sync_n;

  DFFASRHQNx1_ASAP7_75t_R u_stage1 (.CLK(clk), .D(1'b1), .RESETN(rst_n), .SETN(1'b1), .QN(stage1_qn));
  DFFASRHQNx1_ASAP7_75t_R u_stage2 (.CLK(clk), .D(stage1_qn), .RESETN(1'b1), .SETN(rst_n), .QN(sync_n));

  // one flop with both controls driven
  logic both_clk = 1'b0;
  logic both_d = 1'b0;
  logic both_resetn = 1'b1;
  logic both_setn = 1'b1;
  logic both_qn;

  DFFASRHQNx1_ASAP7_75t_R u_both (.CLK(both_clk), .D(both_d), .RESETN(both_resetn), .SETN(both_setn), .QN(both_qn));

  // clock gate
  logic gate_clk = 1'b0;
  logic gate_en = 1'b0;
  logic gate_se = 1'b0;
  logic gclk;
  int pulses = 0;

  ICGx1_ASAP7_75t_R u_icg (.CLK(gate_clk), .ENA(gate_en), .SE(gate_se), .GCLK(gclk));

  always @(posedge gclk) pulses++;

  // combinational cells
  logic [3:0] in;
  logic inv1_y, inv2_y, nor3_y, or2_y, ao22x1_y, ao22x2_y;

  INVx1_ASAP7_75t_R u_inv1 (.A(in[0]), .Y(inv1_y));
  INVx2_ASAP7_75t_R u_inv2 (.A(in[0]), .Y(inv2_y));
  NOR3x1_ASAP7_75t_R u_nor3 (.A(in[0]), .B(in[1]), .C(in[2]), .Y(nor3_y));
  OR2x2_ASAP7_75t_R u_or2 (.A(in[0]), .B(in[1]), .Y(or2_y));
  AO22x1_ASAP7_75t_R u_ao22x1 (.A1(in[0]), .A2(in[1]), .B1(in[2]), .B2(in[3]), .Y(ao22x1_y));
  AO22x2_ASAP7_75t_R u_ao22x2 (.A1(in[0]), .A2(in[1]), .B1(in[2]), .B2(in[3]), .Y(ao22x2_y));

  task automatic tick();
    #1 clk = 1'b1;
    #1 clk = 1'b0;
  endtask

  task automatic gate_cycle();
    #1 gate_clk = 1'b1;
    #1 gate_clk = 1'b0;
  endtask

  initial begin
    // reset low from time 0, no clock
    #1;
    expect_bit("stage 1 QN in reset from time 0", stage1_qn, 1'b1);
    expect_bit("synchronizer output in reset from time 0", sync_n, 1'b0);

    // a clock in reset changes nothing
    tick();
    expect_bit("synchronizer output clocked in reset", sync_n, 1'b0);

    // release takes two edges
    #1 rst_n = 1'b1;
    #1;
    expect_bit("synchronizer output after release", sync_n, 1'b0);
    tick();
    expect_bit("stage 1 QN one edge after release", stage1_qn, 1'b0);
    expect_bit("synchronizer output one edge after release", sync_n, 1'b0);
    tick();
    expect_bit("synchronizer output two edges after release", sync_n, 1'b1);

    // assertion clears both stages at once, without a clock
    #0.5 rst_n = 1'b0;
    #0.1;
    expect_bit("stage 1 QN at reset assertion", stage1_qn, 1'b1);
    expect_bit("synchronizer output at reset assertion", sync_n, 1'b0);
    #1 rst_n = 1'b1;
    tick();
    expect_bit("synchronizer output one edge after second release", sync_n, 1'b0);
    tick();
    expect_bit("synchronizer output two edges after second release", sync_n, 1'b1);

    // data path
    both_d = 1'b1;
    #1 both_clk = 1'b1;
    #1 both_clk = 1'b0;
    expect_bit("QN after D 1", both_qn, 1'b0);
    both_d = 1'b0;
    #1 both_clk = 1'b1;
    #1 both_clk = 1'b0;
    expect_bit("QN after D 0", both_qn, 1'b1);

    // set wins, and a clear still low takes over when the set is released
    #1 both_setn = 1'b0;
    #1 expect_bit("QN with set low", both_qn, 1'b0);
    both_resetn = 1'b0;
    #1 expect_bit("QN with set and clear low", both_qn, 1'b0);
    both_setn = 1'b1;
    #1 expect_bit("QN with the set released and the clear low", both_qn, 1'b1);
    both_resetn = 1'b1;
    #1 expect_bit("QN with both released", both_qn, 1'b1);
    both_d = 1'b1;
    #1 both_clk = 1'b1;
    #1 both_clk = 1'b0;
    expect_bit("QN clocked after both released", both_qn, 1'b0);

    // clock gate: off, on, enable dropped while the clock is high, test enable
    gate_cycle();
    gate_cycle();
    expect_bit("no pulse while disabled", pulses == 0, 1'b1);
    gate_en = 1'b1;
    gate_cycle();
    gate_cycle();
    expect_bit("two pulses while enabled", pulses == 2, 1'b1);
    #1 gate_clk = 1'b1;
    #0.2 gate_en = 1'b0;
    #0.2 expect_bit("pulse held high after enable drops", gclk, 1'b1);
    #0.6 gate_clk = 1'b0;
    gate_cycle();
    expect_bit("no pulse after enable drops", pulses == 3, 1'b1);
    gate_se = 1'b1;
    gate_cycle();
    expect_bit("pulse on test enable", pulses == 4, 1'b1);

    // truth tables
    for (int value = 0; value < 16; value++) begin
      in = 4'(value);
      #1;
      expect_bit("INVx1", inv1_y, ~in[0]);
      expect_bit("INVx2", inv2_y, ~in[0]);
      expect_bit("NOR3x1", nor3_y, ~(in[0] | in[1] | in[2]));
      expect_bit("OR2x2", or2_y, in[0] | in[1]);
      expect_bit("AO22x1", ao22x1_y, (in[0] & in[1]) | (in[2] & in[3]));
      expect_bit("AO22x2", ao22x2_y, (in[0] & in[1]) | (in[2] & in[3]));
    end

    if (errors == 0) begin
      $display("cells: PASS");
    end else begin
      $display("cells: FAIL, %0d errors", errors);
    end
    $finish;
  end

endmodule
