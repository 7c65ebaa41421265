module lle_rsp_cdc
  import lle_pkg::KIND_ERROR;
#(
  parameter int DEPTH = 16
) (
  input  logic core_clk,
  input  logic core_rst,
  input  logic wr_valid,
  input  logic [63:0] wr_data,
  input  logic [7:0] wr_seq,
  input  logic [1:0] wr_kind,
  output logic [$clog2(DEPTH):0] freed,
  input  logic tx_clk,
  input  logic tx_rst,
  output logic [$clog2(DEPTH):0] rd_avail,
  output logic [DEPTH-1:0] rd_brk,
  output logic [63:0] rd_data0,
  output logic [7:0] rd_seq0,
  output logic [1:0] rd_kind0,
  output logic [63:0] rd_data1,
  output logic [7:0] rd_seq1,
  output logic [1:0] rd_kind1,
  input  logic [1:0] rd_pop
);

  // Entries alternate between two banks, even entries in bank 0. The reader takes up to
  // two entries a cycle, so each bank pointer still moves by at most one a cycle and its
  // Gray code changes in one bit, as the synchronizers require.
  localparam int INDEX_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = INDEX_BITS;
  localparam int BANK_DEPTH = DEPTH / 2;

  typedef logic [INDEX_BITS-1:0] index_t;
  typedef logic [COUNT_BITS-1:0] count_t;
  typedef logic [INDEX_BITS:0] level_t;

  typedef struct packed {
    logic brk;
    logic [1:0] kind;
    logic [7:0] seq;
    logic [63:0] data;
  } entry_t;

  function automatic count_t to_gray(count_t value);
    return value ^ (value >> 1);
  endfunction

  function automatic count_t from_gray(count_t gray);
    count_t value;
    value[COUNT_BITS-1] = gray[COUNT_BITS-1];
    for (int i = COUNT_BITS - 2; i >= 0; i--) begin
      value[i] = value[i+1] ^ gray[i];
    end
    return value;
  endfunction

  entry_t mem [DEPTH];

  // window_q[bank][j] is the Gray code of the bank's read count plus j, and
  // window_q[bank][0] is the read pointer that crosses to the writer
  index_t rd_index_q;
  count_t rd_count_q [2];
  count_t window_q [2][BANK_DEPTH];

  // write side
  index_t wr_index_q;
  count_t wr_count_q [2];
  count_t wr_gray_q [2];
  logic wr_started_q;
  logic wr_error_q;
  logic [7:0] wr_seq_q;
  entry_t wr_entry;

  assign wr_entry.brk = !wr_started_q || wr_error_q || wr_kind == KIND_ERROR || wr_seq != wr_seq_q + 8'd1;
  assign wr_entry.kind = wr_kind;
  assign wr_entry.seq = wr_seq;
  assign wr_entry.data = wr_data;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      wr_index_q <= '0;
      wr_started_q <= 1'b0;
      wr_error_q <= 1'b0;
      wr_seq_q <= '0;
      for (int bank = 0; bank < 2; bank++) begin
        wr_count_q[bank] <= '0;
        wr_gray_q[bank] <= '0;
      end
    end else if (wr_valid) begin
      wr_index_q <= wr_index_q + index_t'(1);
      wr_started_q <= 1'b1;
      wr_error_q <= wr_kind == KIND_ERROR;
      wr_seq_q <= wr_seq;
      wr_count_q[wr_index_q[0]] <= wr_count_q[wr_index_q[0]] + count_t'(1);
      wr_gray_q[wr_index_q[0]] <= to_gray(wr_count_q[wr_index_q[0]] + count_t'(1));
    end
  end

  always_ff @(posedge core_clk) begin
    if (wr_valid && !core_rst) begin
      mem[wr_index_q] <= wr_entry;
    end
  end

  // read pointers seen by the writer
  logic [2*COUNT_BITS-1:0] rd_gray_core;
  count_t rd_seen [2];
  count_t rd_seen_q [2];
  count_t rd_advance [2];

  lle_sync #(.WIDTH(2 * COUNT_BITS)) u_rd_sync (
    .clk(core_clk),
    .rst(core_rst),
    .d({window_q[1][0], window_q[0][0]}),
    .q(rd_gray_core)
  );

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      rd_seen[bank] = from_gray(rd_gray_core[bank*COUNT_BITS +: COUNT_BITS]);
      rd_advance[bank] = rd_seen[bank] - rd_seen_q[bank];
    end
  end

  always_ff @(posedge core_clk) begin
    for (int bank = 0; bank < 2; bank++) begin
      rd_seen_q[bank] <= core_rst ? count_t'(0) : rd_seen[bank];
    end
  end

  assign freed = core_rst ? '0 : level_t'(rd_advance[0]) + level_t'(rd_advance[1]);

  // write pointers seen by the reader
  logic [2*COUNT_BITS-1:0] wr_gray_tx;
  logic [BANK_DEPTH-1:0] hit [2];
  logic [BANK_DEPTH-1:0] filled [2];
  logic [DEPTH-1:0] lead;
  level_t avail_now;
  logic [DEPTH-1:0] brk_now;
  logic head_bank;

  lle_sync #(.WIDTH(2 * COUNT_BITS)) u_wr_sync (
    .clk(tx_clk),
    .rst(tx_rst),
    .d({wr_gray_q[1], wr_gray_q[0]}),
    .q(wr_gray_tx)
  );

  // equality tests against the window give the entries written ahead of the reader
  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      for (int j = 0; j < BANK_DEPTH; j++) begin
        hit[bank][j] = wr_gray_tx[bank*COUNT_BITS +: COUNT_BITS] == window_q[bank][j];
      end
      for (int j = 0; j < BANK_DEPTH; j++) begin
        filled[bank][j] = !(|(hit[bank] & BANK_DEPTH'((2 << j) - 1)));
      end
    end
  end

  // Run visible from the head. Entries 2m and 2m+1 from the head sit at offset m of the
  // head bank and of the other bank, and each bank fills in order, so position i is
  // visible when both banks have filled up to it. The two banks cross separately, and
  // this keeps an entry hidden until every entry before it is visible as well.
  assign head_bank = rd_index_q[0];

  always_comb begin
    lead[0] = filled[head_bank][0];
    lead[1] = filled[head_bank][0] && filled[!head_bank][0];
    for (int m = 1; m < BANK_DEPTH; m++) begin
      lead[2*m] = filled[head_bank][m] && filled[!head_bank][m-1];
      lead[2*m+1] = filled[head_bank][m] && filled[!head_bank][m];
    end
    avail_now = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (lead[i] && (i == DEPTH - 1 || !lead[i+1])) begin
        avail_now = avail_now | level_t'(i + 1);
      end
    end
    for (int i = 0; i < DEPTH; i++) begin
      brk_now[i] = !lead[i] || mem[rd_index_q + index_t'(i)].brk;
    end
  end

  // read side
  logic [1:0] bank_step;

  assign bank_step[0] = rd_pop == 2'd2 || (rd_pop == 2'd1 && !head_bank);
  assign bank_step[1] = rd_pop == 2'd2 || (rd_pop == 2'd1 && head_bank);

  always_ff @(posedge tx_clk) begin
    if (tx_rst) begin
      rd_index_q <= '0;
      for (int bank = 0; bank < 2; bank++) begin
        rd_count_q[bank] <= '0;
        for (int j = 0; j < BANK_DEPTH; j++) begin
          window_q[bank][j] <= to_gray(count_t'(j));
        end
      end
    end else begin
      rd_index_q <= rd_index_q + index_t'(rd_pop);
      for (int bank = 0; bank < 2; bank++) begin
        if (bank_step[bank]) begin
          rd_count_q[bank] <= rd_count_q[bank] + count_t'(1);
          for (int j = 0; j < BANK_DEPTH - 1; j++) begin
            window_q[bank][j] <= window_q[bank][j+1];
          end
          window_q[bank][BANK_DEPTH-1] <= to_gray(rd_count_q[bank] + count_t'(BANK_DEPTH));
        end
      end
    end
  end

  // Positions past the visible run read as breaks. The reader shows nothing while its reset
  // is asserted, because the reset is asserted asynchronously and its first edge can leave
  // the write pointer synchronizer out of reset and clear the window, which shows old entries.
  assign rd_avail = tx_rst ? '0 : avail_now;
  assign rd_brk = tx_rst ? '1 : brk_now;

  assign rd_data0 = mem[rd_index_q].data;
  assign rd_seq0 = mem[rd_index_q].seq;
  assign rd_kind0 = mem[rd_index_q].kind;
  assign rd_data1 = mem[rd_index_q + index_t'(1)].data;
  assign rd_seq1 = mem[rd_index_q + index_t'(1)].seq;
  assign rd_kind1 = mem[rd_index_q + index_t'(1)].kind;

`ifndef SYNTHESIS
  count_t held [2];
  level_t occupancy;

  assign held[0] = wr_count_q[0] - rd_seen[0];
  assign held[1] = wr_count_q[1] - rd_seen[1];
  assign occupancy = level_t'(held[0]) + level_t'(held[1]);

  initial begin
    if (DEPTH < 4 || (DEPTH & (DEPTH - 1)) != 0) begin
      $error("lle_rsp_cdc: DEPTH must be a power of two of at least 4");
    end
  end

  // checks wait for each side's first reset, because the state is arbitrary until then
  logic core_reset_seen_q;
  logic tx_reset_seen_q;

  initial begin
    core_reset_seen_q = 1'b0;
    tx_reset_seen_q = 1'b0;
  end

  always @(posedge core_clk) begin
    if (core_rst) begin
      core_reset_seen_q <= 1'b1;
    end
  end

  always @(posedge tx_clk) begin
    if (tx_rst) begin
      tx_reset_seen_q <= 1'b1;
    end
  end

  write_into_full: assert property (@(posedge core_clk) disable iff (core_rst || !core_reset_seen_q) wr_valid |-> occupancy < level_t'(DEPTH))
    else $error("lle_rsp_cdc: write into a full FIFO");

  pop_beyond_visible: assert property (@(posedge tx_clk) disable iff (tx_rst || !tx_reset_seen_q) level_t'(rd_pop) <= avail_now)
    else $error("lle_rsp_cdc: pop of %0d with %0d entries visible", rd_pop, avail_now);

  // The reader may see only entries written since the last reset of either side, and the
  // writer may free only entries that the reader took since then, in reset or out of it.
  // A reset input rises as soon as the asynchronous reset behind it falls, clock or not,
  // so the epoch counts every reset of the FIFO.
  int unsigned epoch;
  int unsigned entry_epoch [DEPTH];
  int unsigned popped_epoch_q;
  int unsigned popped_q;
  int unsigned freed_epoch_q;
  int unsigned freed_total_q;
  int unsigned popped_now;
  int unsigned freed_now;
  level_t stored;
  logic stale_visible;

  initial begin
    epoch = 0;
    popped_epoch_q = 0;
    popped_q = 0;
    freed_epoch_q = 0;
    freed_total_q = 0;
  end

  always @(posedge core_rst or posedge tx_rst) begin
    epoch = epoch + 1;
  end

  always @(posedge core_clk) begin
    if (core_rst === 1'b0 && wr_valid) begin
      entry_epoch[wr_index_q] <= epoch;
    end
  end

  always @(posedge tx_clk) begin
    if (tx_rst === 1'b0) begin
      popped_epoch_q <= epoch;
      popped_q <= (popped_epoch_q == epoch ? popped_q : 0) + 32'(rd_pop);
    end
  end

  always @(posedge core_clk) begin
    if (core_rst === 1'b0) begin
      freed_epoch_q <= epoch;
      freed_total_q <= freed_now;
    end
  end

  assign popped_now = popped_epoch_q == epoch ? popped_q : 0;
  assign freed_now = (freed_epoch_q == epoch ? freed_total_q : 0) + 32'(freed);
  assign stored = level_t'(count_t'(wr_count_q[0] - rd_count_q[0])) + level_t'(count_t'(wr_count_q[1] - rd_count_q[1]));

  always_comb begin
    stale_visible = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      stale_visible = stale_visible || (level_t'(i) < rd_avail && entry_epoch[rd_index_q + index_t'(i)] != epoch);
    end
  end

  // the guards are sampled with the rest, so the edge that first resets a side is left out
  logic reset_seen;

  assign reset_seen = core_reset_seen_q === 1'b1 && tx_reset_seen_q === 1'b1;

  read_from_epoch: assert property (@(posedge tx_clk) reset_seen |-> !stale_visible)
    else $error("lle_rsp_cdc: an entry shown to the reader is from before the last reset");

  read_written: assert property (@(posedge tx_clk) reset_seen |-> rd_avail <= stored)
    else $error("lle_rsp_cdc: reader shows %0d entries, %0d stored", rd_avail, stored);

  freed_taken: assert property (@(posedge core_clk) reset_seen |-> freed_now <= popped_now)
    else $error("lle_rsp_cdc: %0d entries freed since the last reset, %0d taken", freed_now, popped_now);
`endif

endmodule
