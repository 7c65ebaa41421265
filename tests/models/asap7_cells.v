// Simulation models of the kit cells that the RTL instantiates. Every register updates
// with a nonblocking assignment, so a flop never takes the new value of another flop
// clocked on the same edge, in either simulator.

module INVx1_ASAP7_75t_R (Y, A);
  output Y;
  input A;

  assign Y = ~A;
endmodule

module INVx2_ASAP7_75t_R (Y, A);
  output Y;
  input A;

  assign Y = ~A;
endmodule

module NOR3x1_ASAP7_75t_R (Y, A, B, C);
  output Y;
  input A, B, C;

  assign Y = ~(A | B | C);
endmodule

module OR2x2_ASAP7_75t_R (Y, A, B);
  output Y;
  input A, B;

  assign Y = A | B;
endmodule

module AO22x1_ASAP7_75t_R (Y, A1, A2, B1, B2);
  output Y;
  input A1, A2, B1, B2;

  assign Y = (A1 & A2) | (B1 & B2);
endmodule

module AO22x2_ASAP7_75t_R (Y, A1, A2, B1, B2);
  output Y;
  input A1, A2, B1, B2;

  assign Y = (A1 & A2) | (B1 & B2);
endmodule

module DFFASRHQNx1_ASAP7_75t_R (QN, D, RESETN, SETN, CLK);
  output QN;
  input D, RESETN, SETN, CLK;

  // The set wins when both are low, as in the liberty cell, and a clear still low when
  // the set is released takes over.
  wire set_on = ~SETN;
  wire clear_on = SETN & ~RESETN;

  // The output follows a low clear or set at once, from time 0 on. The state takes it on
  // the rising edge of the armed control, and the controls are armed just after time 0,
  // so that one low from the start, with no edge, is stored without a clock.
  reg armed = 1'b0;
  initial #0 armed = 1'b1;

  wire set_armed = armed & set_on;
  wire clear_armed = armed & clear_on;
  reg state;

  always @(posedge CLK or posedge set_armed or posedge clear_armed)
    if (set_on)
      state <= 1'b0;
    else if (clear_on)
      state <= 1'b1;
    else if (set_on === 1'b0 && clear_on === 1'b0)
      state <= ~D;
    else
      state <= 1'bx;

  assign QN = set_on ? 1'b0 : clear_on ? 1'b1 : state;
endmodule

module ICGx1_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;

  // enable latch, open while the clock is low. It also runs just after time 0, because a
  // clock low from the start with a steady enable gives it no event.
  reg armed = 1'b0;
  initial #0 armed = 1'b1;

  reg enable;

  always @(CLK or ENA or SE or armed)
    if (CLK === 1'b0)
      enable <= ENA | SE;
    else if (CLK !== 1'b1 && enable !== (ENA | SE))
      enable <= 1'bx;

  assign GCLK = CLK & enable;
endmodule
