module lle_req_out
  import lle_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic fifo_valid,
  input  logic [REQ_BITS-1:0] fifo_data,
  output logic fifo_pop,
  input  logic req_credit,
  output logic req_valid,
  output logic [REQ_BITS-1:0] req_data,
  output logic [SEQ_BITS-1:0] next_seq
);

  localparam int CREDIT_BITS = $clog2(REQ_CREDITS + 1);

  // boundary input
  logic credit_q;

  always_ff @(posedge clk) begin
    credit_q <= req_credit;
  end

  // sequence check
  logic [3:0] kind;
  logic [SEQ_BITS-1:0] seq;
  logic ordered;
  logic pass;
  logic [SEQ_BITS-1:0] expected_q;

  assign kind = fifo_data[31:28];
  assign seq = fifo_data[23:16];
  assign ordered = kind == TYPE_SEARCH || kind == TYPE_CFG_WRITE || kind == TYPE_CFG_READ;
  assign pass = ordered ? seq == expected_q : kind == TYPE_REPLAY;

  // credits
  // a credit can be spent in the cycle it returns, one cycle off the credit loop
  logic [CREDIT_BITS-1:0] credits_q;
  logic have_credit;
  logic send;

  assign have_credit = credits_q != '0 || credit_q;
  assign send = fifo_valid && pass && have_credit;
  assign fifo_pop = fifo_valid && (!pass || have_credit);

  always_ff @(posedge clk) begin
    if (rst) begin
      credits_q <= CREDIT_BITS'(REQ_CREDITS);
      expected_q <= '0;
    end else begin
      credits_q <= credits_q + CREDIT_BITS'(credit_q) - CREDIT_BITS'(send);
      if (send && ordered) begin
        expected_q <= expected_q + 1'b1;
      end
    end
  end

  // boundary output
  logic valid_q;
  logic [REQ_BITS-1:0] data_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= send;
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_valid) begin
      data_q <= fifo_data;
    end
  end

  assign req_valid = valid_q;
  assign req_data = data_q;
  assign next_seq = expected_q;

endmodule
