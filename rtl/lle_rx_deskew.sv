module lle_rx_deskew
  import lle_pkg::*;
#(
  parameter int DEPTH = 4
) (
  input  logic clk,
  input  logic rst,
  input  logic [RX_LANES*32-1:0] lanes,
  output logic [RX_LANES*32-1:0] beat_data,
  output logic [RX_LANES-1:0] beat_align,
  output logic beat_locked
);

  localparam int LANES = RX_LANES;
  localparam int AGE_BITS = $clog2(DEPTH + 1);
  localparam int DELAY_BITS = $clog2(DEPTH);

  // run starts are taken three words behind the input register, so a run that begins
  // while the reset synchronizer releases is still seen at its first word
  localparam int EDGE = 3;
  localparam int LAST = (DEPTH - 1 > EDGE + 1) ? DEPTH - 1 : EDGE + 1;

  if (DEPTH < 3 || DEPTH > 6) begin : depth_check
    $error("lle_rx_deskew: DEPTH %0d outside 3 to 6", DEPTH);
  end

  // input registers and lane buffers, word k is k beats old
  logic [31:0] word_q [LANES][DEPTH];
  logic [LAST:1] flag_q [LANES];
  logic [LAST:0] flag [LANES];

  // The clock stops in reset, so the flags of words from before it are cleared on the
  // reset's own edges. The input register takes its first new word at the first of them.
  always_ff @(posedge clk) begin
    for (int i = 0; i < LANES; i++) begin
      word_q[i][0] <= lanes[32*i +: 32];
      for (int k = 1; k < DEPTH; k++) begin
        word_q[i][k] <= word_q[i][k-1];
      end
      flag_q[i][1] <= word_q[i][0] == ALIGN_WORD;
      for (int k = 2; k <= LAST; k++) begin
        flag_q[i][k] <= rst ? 1'b0 : flag_q[i][k-1];
      end
    end
  end

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      flag[i] = {flag_q[i], word_q[i][0] == ALIGN_WORD};
    end
  end

  // age of the latest run start on each lane, DEPTH when none is in the window; age_next
  // is the age that the lane takes at the coming edge, counting a run start seen now
  logic [AGE_BITS-1:0] age_q [LANES];
  logic [AGE_BITS-1:0] age_next [LANES];
  logic [LANES-1:0] seen_next;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      if (flag[i][EDGE] && !flag[i][EDGE+1]) begin
        age_next[i] = '0;
      end else if (age_q[i] != AGE_BITS'(DEPTH)) begin
        age_next[i] = age_q[i] + 1'b1;
      end else begin
        age_next[i] = age_q[i];
      end
      seen_next[i] = age_next[i] != AGE_BITS'(DEPTH);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < LANES; i++) begin
      age_q[i] <= rst ? AGE_BITS'(DEPTH) : age_next[i];
    end
  end

  // lock, in the cycle in which the last lane's run start is seen: the output takes each
  // lane's word by its new age at once, so the word after the fourth alignment beat of a
  // run is already locked
  logic locked_q;
  logic lock_now;
  logic [DELAY_BITS-1:0] delay_q [LANES];
  logic [DELAY_BITS-1:0] select [LANES];
  logic partial;

  assign lock_now = !rst && !locked_q && &seen_next;

  always_ff @(posedge clk) begin
    if (rst) begin
      locked_q <= 1'b0;
    end else if (locked_q) begin
      locked_q <= !partial;
    end else if (lock_now) begin
      locked_q <= 1'b1;
    end
  end

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      select[i] = lock_now ? DELAY_BITS'(age_next[i]) : delay_q[i];
    end
  end

  always_ff @(posedge clk) begin
    if (lock_now) begin
      for (int i = 0; i < LANES; i++) begin
        delay_q[i] <= select[i];
      end
    end
  end

  // deskewed beat
  logic [31:0] out_q [LANES];
  logic [LANES-1:0] out_align_q;
  logic out_locked_q;

  always_ff @(posedge clk) begin
    for (int i = 0; i < LANES; i++) begin
      logic [DEPTH-1:0] flags;
      flags = flag[i][DEPTH-1:0];
      out_q[i] <= word_q[i][select[i]];
      out_align_q[i] <= flags[select[i]];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_locked_q <= 1'b0;
    end else begin
      out_locked_q <= (locked_q && !partial) || lock_now;
    end
  end

  assign partial = out_locked_q && |out_align_q && !(&out_align_q);

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      beat_data[32*i +: 32] = out_q[i];
    end
  end

  assign beat_align = out_align_q;
  assign beat_locked = out_locked_q;

endmodule
