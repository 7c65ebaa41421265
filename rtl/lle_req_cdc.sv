module lle_req_cdc
  import lle_pkg::*;
#(
  parameter int DEPTH = 16,
  parameter int WIDTH = REQ_BITS
) (
  input  logic wr_clk,
  input  logic wr_rst,
  input  logic wr_valid,
  input  logic [WIDTH-1:0] wr_data,
  input  logic end_valid,
  input  logic end_good,
  input  logic rd_clk,
  input  logic rd_rst,
  output logic rd_valid,
  output logic [WIDTH-1:0] rd_data,
  input  logic rd_pop
);

  localparam int ADDR = $clog2(DEPTH);

  if (DEPTH != 2 ** ADDR) begin : depth_check
    $error("lle_req_cdc: DEPTH %0d is not a power of two", DEPTH);
  end

  function automatic logic [ADDR:0] to_gray(logic [ADDR:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [ADDR:0] from_gray(logic [ADDR:0] value);
    logic [ADDR:0] result;
    result[ADDR] = value[ADDR];
    for (int i = ADDR - 1; i >= 0; i--) begin
      result[i] = result[i+1] ^ value[i];
    end
    return result;
  endfunction

  // packed, so the entries stay flip-flops and are never taken for a ram
  logic [DEPTH-1:0][WIDTH-1:0] entry_q;
  logic [ADDR:0] read_q;
  logic [ADDR:0] read_gray_q;
  logic [ADDR:0] publish_gray_sync;
  logic [ADDR:0] publish_seen;

  // write side
  // entries are written ahead of the burst verdict, and the published pointer follows
  // the committed one a step a cycle so that its gray code changes one bit at a time
  logic [ADDR:0] write_q;
  logic [DEPTH-1:0] write_select_q;
  logic [ADDR:0] write_next;
  logic [ADDR:0] commit_q;
  logic [ADDR:0] publish_q;
  logic [ADDR:0] publish_gray_q;
  logic [ADDR:0] read_gray_sync;
  logic [ADDR:0] read_seen_q;
  logic overflow_q;
  logic full;
  logic accept;

  lle_sync #(.WIDTH(ADDR + 1)) u_read_sync (
    .clk(wr_clk),
    .rst(wr_rst),
    .d(read_gray_q),
    .q(read_gray_sync)
  );

  // registered to keep the gray decode off the write enables; it only hides free space
  always_ff @(posedge wr_clk) begin
    if (wr_rst) begin
      read_seen_q <= '0;
    end else begin
      read_seen_q <= from_gray(read_gray_sync);
    end
  end

  assign full = (write_q ^ read_seen_q) == {1'b1, {ADDR{1'b0}}};
  assign accept = wr_valid && !full && !end_valid;

  always_ff @(posedge wr_clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      if (accept && write_select_q[e]) begin
        entry_q[e] <= wr_data;
      end
    end
  end

  always_comb begin
    write_next = write_q;
    if (end_valid) begin
      if (!end_good || overflow_q) begin
        write_next = commit_q;
      end
    end else if (accept) begin
      write_next = write_q + 1'b1;
    end
  end

  always_ff @(posedge wr_clk) begin
    if (wr_rst) begin
      write_q <= '0;
      write_select_q <= DEPTH'(1);
      commit_q <= '0;
      overflow_q <= 1'b0;
    end else begin
      write_q <= write_next;
      write_select_q <= DEPTH'(1) << write_next[ADDR-1:0];
      if (end_valid) begin
        overflow_q <= 1'b0;
        if (end_good && !overflow_q) begin
          commit_q <= write_q;
        end
      end else if (wr_valid && full) begin
        overflow_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge wr_clk) begin
    if (wr_rst) begin
      publish_q <= '0;
      publish_gray_q <= '0;
    end else if (publish_q != commit_q) begin
      publish_q <= publish_q + 1'b1;
      publish_gray_q <= to_gray(publish_q + 1'b1);
    end
  end

  // read side

  lle_sync #(.WIDTH(ADDR + 1)) u_publish_sync (
    .clk(rd_clk),
    .rst(rd_rst),
    .d(publish_gray_q),
    .q(publish_gray_sync)
  );

  // The read side shows nothing while its reset is asserted. The reset is asserted
  // asynchronously, so its first edge can leave the synchronizer out of reset and clear the
  // read pointer, and the old entries between them would pass as new ones.
  assign publish_seen = from_gray(publish_gray_sync);
  assign rd_valid = !rd_rst && publish_seen != read_q;
  assign rd_data = entry_q[read_q[ADDR-1:0]];

  always_ff @(posedge rd_clk) begin
    if (rd_rst) begin
      read_q <= '0;
      read_gray_q <= '0;
    end else if (rd_pop && rd_valid) begin
      read_q <= read_q + 1'b1;
      read_gray_q <= to_gray(read_q + 1'b1);
    end
  end

`ifndef SYNTHESIS
  // A host with more credits than the top's queues hold fills the fifo while the engines
  // hold the top back. The burst that finds it full must be dropped whole.
  // checks stay off while a reset is still unknown at power-up
  overflow_dropped: assert property (@(posedge wr_clk) disable iff (wr_rst !== 1'b0)
                                     end_valid && overflow_q |-> write_next == commit_q)
    else $error("lle_req_cdc: a burst that found the FIFO full was committed");

  end_with_write: assert property (@(posedge wr_clk) disable iff (wr_rst !== 1'b0)
                                   !(wr_valid && end_valid))
    else $error("lle_req_cdc: request written in the cycle of its burst verdict");

  pop_when_empty: assert property (@(posedge rd_clk) disable iff (rd_rst !== 1'b0)
                                   !(rd_pop && !rd_valid))
    else $error("lle_req_cdc: pop of an empty FIFO");

  // The read side may show only entries published since the last reset of either side,
  // in reset or out of it. A reset input rises as soon as the asynchronous reset behind it
  // falls, clock or not, so the epoch counts every reset of the FIFO.
  int unsigned epoch;
  int unsigned entry_epoch [DEPTH];
  logic [ADDR:0] visible;
  logic [ADDR:0] published;
  logic write_reset_seen_q;
  logic read_reset_seen_q;

  initial begin
    epoch = 0;
    write_reset_seen_q = 1'b0;
    read_reset_seen_q = 1'b0;
  end

  always @(posedge wr_clk) begin
    if (wr_rst === 1'b1) begin
      write_reset_seen_q <= 1'b1;
    end
  end

  always @(posedge rd_clk) begin
    if (rd_rst === 1'b1) begin
      read_reset_seen_q <= 1'b1;
    end
  end

  always @(posedge wr_rst or posedge rd_rst) begin
    epoch = epoch + 1;
  end

  always @(posedge wr_clk) begin
    if (wr_rst === 1'b0 && accept) begin
      entry_epoch[write_q[ADDR-1:0]] <= epoch;
    end
  end

  assign visible = publish_seen - read_q;
  assign published = publish_q - read_q;

  // the guards are sampled with the rest, so the edge that first resets a side is left out
  logic reset_seen;

  assign reset_seen = write_reset_seen_q === 1'b1 && read_reset_seen_q === 1'b1;

  read_from_epoch: assert property (@(posedge rd_clk) reset_seen && rd_valid |-> entry_epoch[read_q[ADDR-1:0]] == epoch)
    else $error("lle_req_cdc: entry %0d shown to the read side is from before the last reset", read_q);

  read_published: assert property (@(posedge rd_clk) reset_seen && rd_valid |-> visible <= published)
    else $error("lle_req_cdc: read side shows %0d entries, %0d published", visible, published);
`endif

endmodule
