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
  localparam int DELAY_BITS = $clog2(DEPTH);

  // Run starts are looked for from three words behind the input register, so that a run that
  // begins while the reset synchronizer releases is still seen at its first word. Every start
  // in the window is kept: a start at position EDGE + a is a beats old, for a of 0 to DEPTH - 1.
  localparam int EDGE = 3;
  localparam int LAST = EDGE + DEPTH;
  // alignment flags of the words after a run start that must agree on every lane
  localparam int AFTER = 2;

  if (DEPTH < 3 || DEPTH > 6) begin : depth_check
    $error("lle_rx_deskew: DEPTH %0d outside 3 to 6", DEPTH);
  end

  // input registers and lane buffers, word k is k beats old
  logic [31:0] word_q [LANES][DEPTH];
  logic [LAST:1] flag_q [LANES];
  logic [LAST:0] flag [LANES];
  // words that may hold no run start: the partial word that dropped the lock, and older
  logic [LAST:1] stale_q [LANES];

  // lock state, below
  logic locked_q;
  logic lock_now;
  logic [DELAY_BITS-1:0] delay_q [LANES];
  logic [DELAY_BITS-1:0] select [LANES];
  logic partial;

  // The clock stops in reset, so the flags of words from before it are cleared on the
  // reset's own edges. The input register takes its first new word at the first of them.
  // When a partial beat drops the lock, its word and every older one are marked stale on
  // each lane, so that no start from them pairs with a later run. Their flags stay: on a
  // lane that the partial beat caught inside a run, the rest of that run is no start.
  always_ff @(posedge clk) begin
    for (int i = 0; i < LANES; i++) begin
      word_q[i][0] <= lanes[32*i +: 32];
      for (int k = 1; k < DEPTH; k++) begin
        word_q[i][k] <= word_q[i][k-1];
      end
      flag_q[i][1] <= word_q[i][0] == ALIGN_WORD;
      stale_q[i][1] <= 1'b0;
      for (int k = 2; k <= LAST; k++) begin
        flag_q[i][k] <= !rst && flag_q[i][k-1];
        stale_q[i][k] <= !rst && ((partial && k >= int'(delay_q[i]) + 2) || stale_q[i][k-1]);
      end
    end
  end

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      flag[i] = {flag_q[i], word_q[i][0] == ALIGN_WORD};
    end
  end

  // Each lane offers its oldest run start in the window with the flags of the AFTER words
  // that follow it. The oldest, not the latest: an early lane's next run may start no later
  // than the skew after its first, while the late lane shows its first. The flags after the
  // start tell a partial word, followed by other beats, from the start of a full run.
  logic [DELAY_BITS-1:0] age [LANES];
  logic [AFTER-1:0] after [LANES];
  logic [LANES-1:0] seen;
  logic [LANES-1:0] agree;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      seen[i] = 1'b0;
      age[i] = '0;
      after[i] = '0;
      for (int a = 0; a < DEPTH; a++) begin
        if (flag[i][EDGE+a] && !flag[i][EDGE+a+1] && !stale_q[i][EDGE+a]) begin
          seen[i] = 1'b1;
          age[i] = DELAY_BITS'(a);
          for (int k = 0; k < AFTER; k++) begin
            after[i][k] = flag[i][EDGE+a-1-k];
          end
        end
      end
      agree[i] = after[i] == after[0];
    end
  end

  // lock, in the first cycle in which every lane offers a start and the starts agree: the
  // output takes each lane's word by its start's age at once, so the word after the fourth
  // alignment beat of a run is already locked
  assign lock_now = !rst && !locked_q && &seen && &agree;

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
      select[i] = lock_now ? age[i] : delay_q[i];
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
