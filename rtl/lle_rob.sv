module lle_rob
  import lle_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic write_valid,
  input  logic [CTX_BITS-1:0] write_ctx,
  input  logic [RSP_BITS-1:0] write_data,
  input  logic [2**CTX_BITS-1:0] outstanding,

  input  logic [4:0] rsp_freed,
  input  logic rsp_tx_ready,

  input  logic hold,
  input  logic replay_send,

  output logic release_valid,
  output logic [CTX_BITS-1:0] release_ctx,
  output logic result_error,

  output logic free_ok,
  output logic tx_ready,
  output logic [SEQ_BITS-1:0] next_seq,

  output logic released,
  output logic [SEQ_BITS-1:0] released_seq,
  output logic [RSP_BITS-1:0] released_data
);

  localparam int CONTEXTS = 2**CTX_BITS;

  logic [CONTEXTS-1:0] valid;
  logic [SEQ_BITS-1:0] head;
  logic [CTX_BITS-1:0] head_ctx;
  logic [CTX_BITS-1:0] after_ctx;
  logic head_valid;

  assign head_ctx = head[CTX_BITS-1:0];
  assign after_ctx = head_ctx + 1'b1;

  // write check
  // A result is kept only for an outstanding context that holds no result yet. A result
  // for the context released in this cycle finds its valid flag still set and is dropped.
  logic keep;

  assign keep = write_valid && outstanding[write_ctx] && !valid[write_ctx];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_error <= 1'b0;
    end else begin
      result_error <= write_valid && !keep;
    end
  end

  // boundary register from the partition
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_ready <= 1'b0;
    end else begin
      tx_ready <= rsp_tx_ready;
    end
  end

  // release loop
  // head_valid is a register that always equals valid[head_ctx], so the loop closes through
  // head_valid, the count check and one select. The 128:1 lookup of the context after the
  // head runs beside it from registered indexes and only feeds the select's data input.
  logic [4:0] free_count;
  logic release_now;
  logic after_valid;
  logic write_at_head;
  logic write_after_head;

  assign free_ok = free_count != 0;
  assign release_now = head_valid && free_ok && tx_ready && !hold;
  assign after_valid = valid[after_ctx];
  assign write_at_head = keep && write_ctx == head_ctx;
  assign write_after_head = keep && write_ctx == after_ctx;

  assign release_valid = release_now;
  assign release_ctx = head_ctx;
  assign next_seq = head;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      head_valid <= 1'b0;
    end else if (release_now) begin
      head <= head + 1'b1;
      head_valid <= after_valid || write_after_head;
    end else begin
      head_valid <= head_valid || write_at_head;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      if (release_now) begin
        valid[head_ctx] <= 1'b0;
      end
      if (keep) begin
        valid[write_ctx] <= 1'b1;
      end
    end
  end

  // free result fifo entries at the partition
  // rsp_freed goes into the count through the adder, without a register of its own, which
  // takes a cycle off the loop through the partition. A backlog at half rate then fills the
  // result fifo to 12 entries rather than 10.
  always_ff @(posedge clk) begin
    if (!rst_n || !tx_ready) begin
      free_count <= 5'(RSP_FIFO_DEPTH);
    end else begin
      free_count <= free_count - 5'(release_now || replay_send) + rsp_freed;
    end
  end

  // storage by context
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      released <= 1'b0;
    end else begin
      released <= release_now;
    end
  end

  always_ff @(posedge clk) begin
    released_seq <= head;
  end

  lle_ram_128x64 u_ram (
    .clk(clk),
    .wr_en(keep),
    .wr_addr(write_ctx),
    .wr_data(write_data),
    .rd_en(release_now),
    .rd_addr(head_ctx),
    .rd_data(released_data)
  );

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (free_count <= 5'(RSP_FIFO_DEPTH))
        else $error("free result fifo count %0d above the depth", free_count);
      assert (head_valid == valid[head_ctx])
        else $error("head valid register out of step with the valid flags");
    end
  end
`endif

endmodule
