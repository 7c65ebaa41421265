module lle_replay
  import lle_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic request_valid,
  input  logic [SEQ_BITS-1:0] request_seq,
  output logic request_take,
  output logic request_room_next,

  input  logic [SEQ_BITS-1:0] next_seq,
  input  logic free_ok,
  input  logic tx_ready,

  input  logic released,
  input  logic [SEQ_BITS-1:0] released_seq,
  input  logic [RSP_BITS-1:0] released_data,

  output logic hold,
  output logic send,
  output logic replay_error,

  output logic rsp_valid,
  output logic [RSP_BITS-1:0] rsp_data,
  output logic [SEQ_BITS-1:0] rsp_seq,
  output logic [1:0] rsp_kind
);

  // window check against the head as it stands, release being held in this cycle
  logic [SEQ_BITS-1:0] distance;
  logic in_window;

  assign distance = next_seq - request_seq;
  assign in_window = distance != 0 && distance <= SEQ_BITS'(128);

  // controller
  logic replaying;
  logic [SEQ_BITS-1:0] replay_next;
  logic error_valid;
  logic [SEQ_BITS-1:0] error_seq;
  logic send_error;
  logic send_replay;
  logic restart;
  logic reject;

  // Every request is taken at once, because replay requests hold no credit and a waiting
  // one would fill the ingress and the request FIFO. A request outside the window while the
  // error slot is full is merged into the waiting entry, which then names it.
  assign request_take = request_valid;
  assign request_room_next = 1'b1;
  assign restart = request_take && in_window;
  assign reject = request_take && !in_window;

  // one entry a cycle, error before replay, with release waiting behind both
  assign send_error = tx_ready && free_ok && error_valid;
  assign send_replay = tx_ready && free_ok && !error_valid && replaying;
  assign send = send_error || send_replay;
  assign hold = replaying || error_valid || request_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replaying <= 1'b0;
      error_valid <= 1'b0;
      replay_error <= 1'b0;
    end else begin
      if (restart) begin
        replaying <= 1'b1;
      end else if (send_replay && replay_next + 1'b1 == next_seq) begin
        replaying <= 1'b0;
      end
      if (reject) begin
        error_valid <= 1'b1;
      end else if (send_error) begin
        error_valid <= 1'b0;
      end
      replay_error <= reject;
    end
  end

  always_ff @(posedge clk) begin
    if (restart) begin
      replay_next <= request_seq;
    end else if (send_replay) begin
      replay_next <= replay_next + 1'b1;
    end
    if (reject) begin
      error_seq <= request_seq;
    end
  end

  // replay buffer by sequence number, written from the reorder buffer's read data
  logic [RSP_BITS-1:0] replay_data;

  lle_ram_128x64 u_ram (
    .clk(clk),
    .wr_en(released),
    .wr_addr(released_seq[CTX_BITS-1:0]),
    .wr_data(released_data),
    .rd_en(send_replay),
    .rd_addr(replay_next[CTX_BITS-1:0]),
    .rd_data(replay_data)
  );

  // read stage, beside the macros' read
  logic replay_read;
  logic error_read;
  logic [SEQ_BITS-1:0] read_seq;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay_read <= 1'b0;
      error_read <= 1'b0;
    end else begin
      replay_read <= send_replay;
      error_read <= send_error;
    end
  end

  always_ff @(posedge clk) begin
    read_seq <= send_error ? error_seq : replay_next;
  end

  // result boundary toward the partition
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
    end else begin
      rsp_valid <= released || replay_read || error_read;
    end
  end

  always_ff @(posedge clk) begin
    rsp_kind <= released ? KIND_RELEASED : replay_read ? KIND_REPLAYED : KIND_ERROR;
    rsp_seq <= released ? released_seq : read_seq;
    rsp_data <= (released ? released_data : '0) | (replay_read ? replay_data : '0);
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ($onehot0({released, replay_read, error_read}))
        else $error("two result entries in one cycle");
    end
  end
`endif

endmodule
