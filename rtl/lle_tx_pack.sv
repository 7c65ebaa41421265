module lle_tx_pack
  import lle_pkg::IDLE_WORD, lle_pkg::ALIGN_WORD, lle_pkg::SOB_BYTE, lle_pkg::EOB_BYTE;
  import lle_pkg::CRC_POLY, lle_pkg::CRC_INIT, lle_pkg::KIND_ERROR;
(
  input  logic tx_clk,
  input  logic tx_rst,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] cfg_tx,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [4:0] rd_avail,
  input  logic [15:0] rd_brk,
  input  logic [63:0] rd_data0,
  input  logic [7:0] rd_seq0,
  input  logic [1:0] rd_kind0,
  input  logic [63:0] rd_data1,
  input  logic [7:0] rd_seq1,
  input  logic [1:0] rd_kind1,
  output logic [1:0] rd_pop,
  input  logic [15:0] tx_released,
  input  logic [7:0] tx_next_seq,
  input  logic [7:0] tx_taken,
  input  logic rx_aligned,
  input  logic core_ready,
  // the transmit multiplexer's half leg enable, which changes between the old clock's last
  // pulse and the new clock's first
  input  logic half_rate,
  output logic [31:0] tx_lane0,
  output logic [31:0] tx_lane1,
  output logic [31:0] tx_lane2,
  output logic [31:0] tx_lane3
);

  localparam int CRC_BITS = 24;
  localparam int BEAT_BITS = 128;
  localparam int STARTUP_ALIGNS = 4;

  // A credit burst is forced at this age. The worst case then puts the credit beat 11
  // beats later (a burst of 10 beats and one alignment beat), well inside 256.
  localparam logic [7:0] KEEPALIVE_AGE = 8'd239;

  // Dependence of each CRC output bit on {state, beat}, from the bit-serial definition:
  // the beat enters most significant bit first.
  function automatic logic [CRC_BITS-1:0][CRC_BITS+BEAT_BITS-1:0] crc_matrix();
    logic [CRC_BITS-1:0][CRC_BITS+BEAT_BITS-1:0] state;
    logic [CRC_BITS+BEAT_BITS-1:0] feedback;
    for (int i = 0; i < CRC_BITS; i++) begin
      state[i] = '0;
      state[i][BEAT_BITS+i] = 1'b1;
    end
    for (int bit_index = BEAT_BITS - 1; bit_index >= 0; bit_index--) begin
      feedback = state[CRC_BITS-1];
      feedback[bit_index] = !feedback[bit_index];
      for (int i = CRC_BITS - 1; i > 0; i--) begin
        state[i] = state[i-1] ^ (CRC_POLY[i] ? feedback : '0);
      end
      state[0] = CRC_POLY[0] ? feedback : '0;
    end
    return state;
  endfunction

  localparam logic [CRC_BITS-1:0][CRC_BITS+BEAT_BITS-1:0] CRC_MATRIX = crc_matrix();

  typedef enum logic [1:0] {
    PHASE_SLOT,
    PHASE_DATA,
    PHASE_END
  } phase_t;

  typedef enum logic [2:0] {
    CHOICE_IDLE,
    CHOICE_ALIGN,
    CHOICE_RESULT,
    CHOICE_ERROR,
    CHOICE_CREDIT
  } choice_t;

  // configuration copy, loaded during reset
  logic [15:1] burst_room_q;
  logic [7:0] align_limit_q;
  logic [4:0] cfg_burst_max;
  logic [7:0] cfg_align_interval;
  logic [3:0] cfg_burst_beats;

  assign cfg_burst_max = cfg_tx[4:0] >= 5'd2 && cfg_tx[4:0] <= 5'd16 ? cfg_tx[4:0] : 5'd16;
  assign cfg_align_interval = cfg_tx[15:8] < 8'd16 ? 8'd16 : cfg_tx[15:8];
  assign cfg_burst_beats = 4'd2 + 4'((cfg_burst_max + 5'd1) >> 1);

  always_ff @(posedge tx_clk) begin
    if (tx_rst) begin
      for (int i = 1; i < 16; i++) begin
        burst_room_q[i] <= 5'(i) < cfg_burst_max;
      end
      // no burst starts once this many beats have passed since the last alignment beat
      align_limit_q <= cfg_align_interval - 8'(cfg_burst_beats);
    end
  end

  // status and credit inputs
  logic aligned_tx;
  logic [31:0] credit_word_q;
  logic [31:0] credit_last_q;
  logic credit_sent_q;

  lle_sync #(.WIDTH(1)) u_aligned_sync (
    .clk(tx_clk),
    .rst(tx_rst),
    .d(rx_aligned),
    .q(aligned_tx)
  );

  always_ff @(posedge tx_clk) begin
    credit_word_q <= {tx_released, tx_next_seq, tx_taken};
  end

  // state
  phase_t phase_q;
  logic [31:0] lane_q [4];
  logic [63:0] stage0_q;
  logic [63:0] stage1_q;
  logic [13:0] rest_q;
  logic [2:0] align_count_q;
  logic half_rate_q;
  logic [7:0] since_align_q;
  logic [7:0] credit_age_q;
  logic lanes_start_q;
  logic [CRC_BITS-1:0] crc_q;

  // run length of the burst at the head
  logic [15:1] joins;
  logic [15:1] take;
  logic [4:0] run_count;
  logic run_open;
  logic head_valid;
  logic head_error;

  // the FIFO reports every position past its visible run as a break, so rd_avail
  // matters here only for the head
  always_comb begin
    for (int i = 1; i < 16; i++) begin
      joins[i] = !rd_brk[i] && burst_room_q[i];
    end
    run_open = 1'b1;
    for (int i = 1; i < 16; i++) begin
      run_open = run_open && joins[i];
      take[i] = run_open;
    end
    run_count = take[1] ? 5'd0 : 5'd1;
    for (int i = 1; i < 16; i++) begin
      if (take[i] && (i == 15 || !take[i+1])) begin
        run_count = run_count | 5'(i + 1);
      end
    end
  end

  assign head_valid = rd_avail != 5'd0;
  assign head_error = rd_kind0 == KIND_ERROR;

  // beat choice between bursts
  choice_t choice;
  logic align_due;
  logic rate_changed;
  logic keepalive_due;
  logic credit_changed;

  // The first beat at a new rate is already an alignment beat, and the count of 4 starts
  // after it; a burst under way ends first.
  assign rate_changed = half_rate != half_rate_q;
  assign align_due = rate_changed || align_count_q != 3'(STARTUP_ALIGNS) || since_align_q >= align_limit_q;
  assign keepalive_due = credit_age_q >= KEEPALIVE_AGE;
  assign credit_changed = !credit_sent_q || credit_word_q != credit_last_q;

  always_comb begin
    if (align_due) begin
      choice = CHOICE_ALIGN;
    end else if (!core_ready) begin
      choice = CHOICE_IDLE;
    end else if (keepalive_due) begin
      choice = CHOICE_CREDIT;
    end else if (head_valid && head_error) begin
      choice = CHOICE_ERROR;
    end else if (head_valid) begin
      choice = CHOICE_RESULT;
    end else if (credit_changed) begin
      choice = CHOICE_CREDIT;
    end else begin
      choice = CHOICE_IDLE;
    end
  end

  // burst CRC over the beat now on the lanes
  logic [BEAT_BITS-1:0] lanes_beat;
  logic [CRC_BITS-1:0] crc_base;
  logic [CRC_BITS-1:0] crc_next;

  assign lanes_beat = {lane_q[3], lane_q[2], lane_q[1], lane_q[0]};
  assign crc_base = lanes_start_q ? CRC_INIT : crc_q;

  always_comb begin
    for (int i = 0; i < CRC_BITS; i++) begin
      crc_next[i] = ^(CRC_MATRIX[i] & {crc_base, lanes_beat});
    end
  end

  always_ff @(posedge tx_clk) begin
    crc_q <= crc_next;
  end

  // next beat
  logic [31:0] start_word;
  logic [31:0] status_word;
  logic abort;

  assign status_word = {31'd0, aligned_tx};
  // A burst stops when the core side goes into reset, and also when it still has entries
  // to take but the FIFO shows none, which only a reset of the FIFO can cause. The second
  // case covers a core_ready that falls a few cycles after the FIFO was emptied.
  assign abort = phase_q != PHASE_SLOT && (!core_ready || (phase_q == PHASE_DATA && rest_q[0] && rd_avail == 5'd0));

  always_comb begin
    start_word = {SOB_BYTE, 4'h0, 4'h0, 8'h00, 8'h00};
    if (choice == CHOICE_RESULT) begin
      start_word[15:8] = 8'(run_count);
      start_word[7:0] = rd_seq0;
    end else if (choice == CHOICE_ERROR) begin
      start_word[19:16] = 4'h1;
      start_word[7:0] = rd_seq0;
    end
  end

  always_comb begin
    rd_pop = 2'd0;
    if (phase_q == PHASE_SLOT && choice == CHOICE_RESULT) begin
      rd_pop = take[1] ? 2'd2 : 2'd1;
    end else if (phase_q == PHASE_SLOT && choice == CHOICE_ERROR) begin
      rd_pop = 2'd1;
    end else if (phase_q == PHASE_DATA && !abort && rest_q[0]) begin
      rd_pop = rest_q[1] ? 2'd2 : 2'd1;
    end
  end

  always_ff @(posedge tx_clk) begin
    if (tx_rst) begin
      phase_q <= PHASE_SLOT;
      for (int lane = 0; lane < 4; lane++) begin
        lane_q[lane] <= IDLE_WORD;
      end
      lanes_start_q <= 1'b0;
      rest_q <= '0;
      align_count_q <= '0;
      half_rate_q <= half_rate;
      since_align_q <= '0;
      credit_age_q <= '0;
      credit_sent_q <= 1'b0;
      credit_last_q <= '0;
    end else begin
      lanes_start_q <= 1'b0;
      if (since_align_q != 8'hFF) begin
        since_align_q <= since_align_q + 8'd1;
      end
      if (credit_age_q != 8'hFF) begin
        credit_age_q <= credit_age_q + 8'd1;
      end

      // the host learns that a core reset has ended from the first credit word after it
      if (!core_ready) begin
        credit_sent_q <= 1'b0;
      end

      if (abort) begin
        // the host drops the cut burst for want of its end beat
        phase_q <= PHASE_SLOT;
        for (int lane = 0; lane < 4; lane++) begin
          lane_q[lane] <= IDLE_WORD;
        end
      end else if (phase_q == PHASE_DATA) begin
        lane_q[0] <= stage0_q[31:0];
        lane_q[1] <= stage0_q[63:32];
        lane_q[2] <= stage1_q[31:0];
        lane_q[3] <= stage1_q[63:32];
        rest_q <= rest_q >> 2;
        if (!rest_q[0]) begin
          phase_q <= PHASE_END;
        end
      end else if (phase_q == PHASE_END) begin
        lane_q[0] <= {EOB_BYTE, crc_next};
        lane_q[1] <= '0;
        lane_q[2] <= '0;
        lane_q[3] <= '0;
        phase_q <= PHASE_SLOT;
      end else begin
        case (choice)
          CHOICE_ALIGN: begin
            for (int lane = 0; lane < 4; lane++) begin
              lane_q[lane] <= ALIGN_WORD;
            end
            since_align_q <= '0;
            if (align_count_q != 3'(STARTUP_ALIGNS)) begin
              align_count_q <= align_count_q + 3'd1;
            end
          end
          CHOICE_RESULT, CHOICE_ERROR, CHOICE_CREDIT: begin
            lane_q[0] <= start_word;
            lane_q[1] <= credit_word_q;
            lane_q[2] <= status_word;
            lane_q[3] <= '0;
            lanes_start_q <= 1'b1;
            credit_last_q <= credit_word_q;
            credit_sent_q <= 1'b1;
            if (choice == CHOICE_CREDIT) begin
              credit_age_q <= '0;
            end
            phase_q <= choice == CHOICE_RESULT ? PHASE_DATA : PHASE_END;
            rest_q <= choice == CHOICE_RESULT ? take[15:2] : '0;
          end
          default: begin
            for (int lane = 0; lane < 4; lane++) begin
              lane_q[lane] <= IDLE_WORD;
            end
          end
        endcase
      end

      // a change of rate restarts the alignment beats that start the link, so that a
      // retrain without a reset gets them too
      half_rate_q <= half_rate;
      if (rate_changed) begin
        align_count_q <= '0;
      end
    end
  end

  // staged result pair, taken from the FIFO one beat ahead of the lanes
  always_ff @(posedge tx_clk) begin
    if (rd_pop != 2'd0) begin
      stage0_q <= rd_data0;
      stage1_q <= rd_pop == 2'd2 ? rd_data1 : '0;
    end
  end

  assign tx_lane0 = lane_q[0];
  assign tx_lane1 = lane_q[1];
  assign tx_lane2 = lane_q[2];
  assign tx_lane3 = lane_q[3];

`ifndef SYNTHESIS
  // checks wait for the first reset, because the state is arbitrary until then
  logic reset_seen_q;

  initial reset_seen_q = 1'b0;

  always_ff @(posedge tx_clk) begin
    if (tx_rst) begin
      reset_seen_q <= 1'b1;
    end
  end

  pair_in_sequence: assert property (@(posedge tx_clk) disable iff (tx_rst || !reset_seen_q)
      rd_pop == 2'd2 |-> rd_seq1 == rd_seq0 + 8'd1 && rd_kind1 != KIND_ERROR && rd_kind0 != KIND_ERROR)
    else $error("lle_tx_pack: result pair out of sequence");

  burst_size: assert property (@(posedge tx_clk) disable iff (tx_rst || !reset_seen_q)
      phase_q == PHASE_SLOT && choice == CHOICE_RESULT |-> run_count != 5'd0 && (run_count == 5'd1 || burst_room_q[run_count-5'd1]))
    else $error("lle_tx_pack: burst of %0d results", run_count);
`endif

endmodule
