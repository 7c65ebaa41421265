module lle_credit_cdc (
  input  logic core_clk,
  input  logic core_rst,
  input  logic released_inc,
  input  logic [7:0] next_seq,
  input  logic [2:0] taken_add,
  input  logic tx_clk,
  input  logic tx_rst,
  output logic [15:0] tx_released,
  output logic [7:0] tx_next_seq,
  output logic [7:0] tx_taken
);

  // the sequence number takes these with its upper byte zero
  function automatic logic [15:0] to_gray(logic [15:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [15:0] from_gray(logic [15:0] gray);
    logic [15:0] value;
    value[15] = gray[15];
    for (int i = 14; i >= 0; i--) begin
      value[i] = value[i+1] ^ gray[i];
    end
    return value;
  endfunction

  // core side
  // Both counts move by at most one step a core cycle, so each Gray register changes in at
  // most one bit an edge. The synchronizers take these registers with no logic between.
  logic [15:0] released_q;
  logic [15:0] released_gray_q;
  logic [7:0] seq_gray_q;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      released_q <= '0;
      released_gray_q <= '0;
      seq_gray_q <= '0;
    end else begin
      if (released_inc) begin
        released_q <= released_q + 16'd1;
        released_gray_q <= to_gray(released_q + 16'd1);
      end
      seq_gray_q <= 8'(to_gray(16'(next_seq)));
    end
  end

  // taken count
  // Up to 5 requests are taken in a cycle, so the crossing register follows the count one
  // step a cycle and keeps its Gray code to one bit an edge. It can fall behind after a
  // burst of takes, which only delays the host's queue credits.
  logic [7:0] taken_q;
  logic [7:0] shown_taken_q;
  logic [7:0] taken_gray_q;
  logic taken_step;
  logic [7:0] shown_taken_next;

  assign taken_step = shown_taken_q != taken_q;
  assign shown_taken_next = shown_taken_q + 8'd1;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      taken_q <= '0;
      shown_taken_q <= '0;
      taken_gray_q <= '0;
    end else begin
      taken_q <= taken_q + 8'(taken_add);
      if (taken_step) begin
        shown_taken_q <= shown_taken_next;
        taken_gray_q <= 8'(to_gray(16'(shown_taken_next)));
      end
    end
  end

  // transmit side
  logic [15:0] released_gray_tx;
  logic [7:0] seq_gray_tx;
  logic [7:0] taken_gray_tx;

  lle_sync #(.WIDTH(16)) u_released_sync (
    .clk(tx_clk),
    .rst(tx_rst),
    .d(released_gray_q),
    .q(released_gray_tx)
  );

  lle_sync #(.WIDTH(8)) u_seq_sync (
    .clk(tx_clk),
    .rst(tx_rst),
    .d(seq_gray_q),
    .q(seq_gray_tx)
  );

  lle_sync #(.WIDTH(8)) u_taken_sync (
    .clk(tx_clk),
    .rst(tx_rst),
    .d(taken_gray_q),
    .q(taken_gray_tx)
  );

  // Decoded straight from the second stage, without a register, so that the outputs hold
  // crossed values from the second transmit edge after the reset. The packer sends four
  // alignment beats before its first burst, and this leaves it one cycle of margin.
  assign tx_released = from_gray(released_gray_tx);
  assign tx_next_seq = 8'(from_gray(16'(seq_gray_tx)));
  assign tx_taken = 8'(from_gray(16'(taken_gray_tx)));

`ifndef SYNTHESIS
  // checks wait for the first reset, because the counts and their past values are
  // arbitrary until then
  logic reset_seen_q;

  initial reset_seen_q = 1'b0;

  always @(posedge core_clk) begin
    if (core_rst) begin
      reset_seen_q <= 1'b1;
    end
  end

  inputs_known: assert property (@(posedge core_clk) disable iff (core_rst || !reset_seen_q)
      !$isunknown({released_inc, next_seq, taken_add}))
    else $error("lle_credit_cdc: released_inc, next_seq or taken_add unknown");

  taken_add_range: assert property (@(posedge core_clk) disable iff (core_rst || !reset_seen_q)
      taken_add <= 3'd5)
    else $error("lle_credit_cdc: %0d requests taken in one cycle", $sampled(taken_add));

  // a request is taken only after the sequence check passed it
  taken_behind_seq: assert property (@(posedge core_clk) disable iff (core_rst || !reset_seen_q)
      8'(next_seq - taken_q) < 8'h80)
    else $error("lle_credit_cdc: taken %0d passed next_seq %0d", $sampled(taken_q), $sampled(next_seq));

  taken_shown_behind: assert property (@(posedge core_clk) disable iff (core_rst || !reset_seen_q)
      8'(taken_q - shown_taken_q) < 8'h80)
    else $error("lle_credit_cdc: crossing register %0d passed taken %0d", $sampled(shown_taken_q), $sampled(taken_q));

  next_seq_step: assert property (@(posedge core_clk) disable iff (core_rst || !reset_seen_q)
      !$past(core_rst) |-> next_seq == $past(next_seq) || next_seq == $past(next_seq) + 8'd1)
    else $error("lle_credit_cdc: next_seq moved by more than one");

  released_step: assert property (@(posedge core_clk) disable iff (core_rst || !reset_seen_q)
      !$past(core_rst) |-> released_q == $past(released_q) + 16'($past(released_inc)))
    else $error("lle_credit_cdc: released count stepped other than by released_inc");

  released_gray_step: assert property (@(posedge core_clk) disable iff (core_rst || !reset_seen_q)
      !$past(core_rst) |-> $countones(released_gray_q ^ $past(released_gray_q)) <= 1)
    else $error("lle_credit_cdc: released Gray code changed in more than one bit");

  seq_gray_step: assert property (@(posedge core_clk) disable iff (core_rst || !reset_seen_q)
      !$past(core_rst) |-> $countones(seq_gray_q ^ $past(seq_gray_q)) <= 1)
    else $error("lle_credit_cdc: sequence Gray code changed in more than one bit");

  taken_gray_step: assert property (@(posedge core_clk) disable iff (core_rst || !reset_seen_q)
      !$past(core_rst) |-> $countones(taken_gray_q ^ $past(taken_gray_q)) <= 1)
    else $error("lle_credit_cdc: taken Gray code changed in more than one bit");

  // From the second transmit edge after its reset the transmit side shows counts that the
  // core side has held, never ahead of the core side, and from the third never back from
  // what it showed the edge before. Until then it shows the reset value, which the packer
  // does not send.
  logic [7:0] core_seq;
  logic [7:0] core_taken;
  logic [1:0] crossed_q;
  logic [15:0] shown_released_q;
  logic [7:0] shown_seq_q;
  logic [7:0] tx_shown_taken_q;

  assign core_seq = 8'(from_gray(16'(seq_gray_q)));
  assign core_taken = 8'(from_gray(16'(taken_gray_q)));

  always_ff @(posedge tx_clk) begin
    if (tx_rst) begin
      crossed_q <= '0;
    end else if (crossed_q != 2'd3) begin
      crossed_q <= crossed_q + 2'd1;
    end
    shown_released_q <= tx_released;
    shown_seq_q <= tx_next_seq;
    tx_shown_taken_q <= tx_taken;
  end

  // The guards are in the antecedent, not in disable iff, because disable iff reads current
  // values. At the edge that makes crossed_q 2 it would already see 2 while the checked
  // values are still the reset value from before that edge.
  crossed_behind: assert property (@(posedge tx_clk) tx_rst === 1'b0 && crossed_q >= 2'd2
      |-> 16'(released_q - tx_released) < 16'h8000 && 8'(core_seq - tx_next_seq) < 8'h80
          && 8'(core_taken - tx_taken) < 8'h80)
    else $error("lle_credit_cdc: transmit side shows released %0d, next_seq %0d and taken %0d, core side holds %0d, %0d and %0d",
                $sampled(tx_released), $sampled(tx_next_seq), $sampled(tx_taken),
                $sampled(released_q), $sampled(core_seq), $sampled(core_taken));

  crossed_forward: assert property (@(posedge tx_clk) tx_rst === 1'b0 && crossed_q == 2'd3
      |-> 16'(tx_released - shown_released_q) < 16'h8000 && 8'(tx_next_seq - shown_seq_q) < 8'h80
          && 8'(tx_taken - tx_shown_taken_q) < 8'h80)
    else $error("lle_credit_cdc: transmit side moved back from released %0d, next_seq %0d and taken %0d to %0d, %0d and %0d",
                $sampled(shown_released_q), $sampled(shown_seq_q), $sampled(tx_shown_taken_q),
                $sampled(tx_released), $sampled(tx_next_seq), $sampled(tx_taken));
`endif

endmodule
