module lle_rx_unpack
  import lle_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic crc_check,
  input  logic [RX_LANES*32-1:0] beat_data,
  input  logic [RX_LANES-1:0] beat_align,
  input  logic beat_locked,
  output logic crc_first,
  output logic crc_take,
  input  logic [23:0] crc_remainder,
  output logic req_valid,
  output logic [REQ_BITS-1:0] req_data,
  output logic burst_end,
  output logic burst_good
);

  localparam int WORDS = RX_LANES;
  localparam int SLOTS = REQ_WORDS;
  localparam int SHIFTS = WORDS + 1;

  logic [31:0] word [WORDS];

  always_comb begin
    for (int i = 0; i < WORDS; i++) begin
      word[i] = beat_data[32*i +: 32];
    end
  end

  // beat type on lane 0
  logic any_align;
  logic clean;
  logic [3:0] sob_count;
  logic sob;

  assign any_align = |beat_align;
  assign clean = beat_locked && !any_align;
  assign sob_count = word[0][3:0];
  assign sob = clean && word[0][31:24] == SOB_BYTE && word[0][23:4] == '0
               && sob_count != 4'd0 && sob_count <= 4'(MAX_BURST_BEATS);

  // burst framing
  logic in_burst_q;
  logic [3:0] beats_left_q;
  logic bad_q;
  logic data_beat;
  logic eob_beat;

  assign data_beat = in_burst_q && beats_left_q != 4'd0;
  assign eob_beat = in_burst_q && beats_left_q == 4'd0;

  // header decode on every lane, picked by the one-hot position
  logic [WORDS-1:0] lane_pad;
  logic [WORDS-1:0] lane_ok;
  logic [WORDS-1:0] lane_cross;
  logic [WORDS-1:0] lane_late;
  logic [WORDS-1:0] lane_skip;
  logic [WORDS-1:0] lane_next [WORDS];
  logic [SLOTS-1:1] lane_mask [WORDS];

  always_comb begin
    for (int i = 0; i < WORDS; i++) begin
      logic [3:0] kind;
      logic [3:0] length;
      logic [4:0] last;
      kind = word[i][31:28];
      length = word[i][27:24];
      last = 5'(i) + {1'b0, length};
      lane_pad[i] = kind == TYPE_NONE;
      lane_ok[i] = (kind == TYPE_SEARCH || kind == TYPE_CFG_WRITE || kind == TYPE_CFG_READ
                    || kind == TYPE_REPLAY) && length >= 4'd2 && length <= 4'd9;
      lane_cross[i] = last >= 5'd8;
      lane_late[i] = last == 5'd16;
      lane_skip[i] = !lane_pad[i] && last >= 5'd15;
      if (lane_pad[i] || last <= 5'd7) begin
        lane_next[i] = WORDS'(1);
      end else if (last <= 5'd14) begin
        lane_next[i] = WORDS'(1) << (last - 5'd7);
      end else begin
        lane_next[i] = WORDS'(1) << (last - 5'd15);
      end
      for (int k = 1; k < SLOTS; k++) begin
        lane_mask[i][k] = k <= int'(length);
      end
    end
  end

  // header at the current position
  logic [WORDS-1:0] lane_q;
  logic skip_q;
  logic late_q;
  logic [31:0] header;
  logic header_pad;
  logic header_ok;
  logic header_cross;
  logic header_late;
  logic header_skip;
  logic [WORDS-1:0] header_next;
  logic [SLOTS-1:1] header_mask;

  always_comb begin
    header = '0;
    header_pad = 1'b0;
    header_ok = 1'b0;
    header_cross = 1'b0;
    header_late = 1'b0;
    header_skip = 1'b0;
    header_next = '0;
    header_mask = '0;
    for (int i = 0; i < WORDS; i++) begin
      header = header | (word[i] & {32{lane_q[i]}});
      header_pad = header_pad | (lane_pad[i] && lane_q[i]);
      header_ok = header_ok | (lane_ok[i] && lane_q[i]);
      header_cross = header_cross | (lane_cross[i] && lane_q[i]);
      header_late = header_late | (lane_late[i] && lane_q[i]);
      header_skip = header_skip | (lane_skip[i] && lane_q[i]);
      header_next = header_next | (lane_next[i] & {WORDS{lane_q[i]}});
      header_mask = header_mask | (lane_mask[i] & {(SLOTS-1){lane_q[i]}});
    end
  end

  logic parse;
  logic overrun;
  logic start;
  logic start_now;
  logic start_late;
  logic emit_late;
  logic parse_error;

  assign parse = data_beat && clean && !skip_q && !bad_q;
  assign overrun = (beats_left_q == 4'd1 && header_cross) || (beats_left_q == 4'd2 && header_late);
  assign start = parse && header_ok && !overrun;
  assign parse_error = parse && !header_pad && (!header_ok || overrun);

  // a 9-word request with its header on lane 7 ends on lane 0 two beats on, so it leaves
  // the crossbar one beat late; the beat between starts nothing
  assign start_now = start && !header_late;
  assign start_late = start && header_late;
  assign emit_late = late_q && data_beat && clean && !bad_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_burst_q <= 1'b0;
      beats_left_q <= 4'd0;
      bad_q <= 1'b0;
      lane_q <= WORDS'(1);
      skip_q <= 1'b0;
      late_q <= 1'b0;
    end else begin
      late_q <= start_late;
      if (!in_burst_q) begin
        if (sob) begin
          in_burst_q <= 1'b1;
          beats_left_q <= sob_count;
          bad_q <= 1'b0;
          lane_q <= WORDS'(1);
          skip_q <= 1'b0;
        end
      end else if (data_beat) begin
        if (!clean) begin
          in_burst_q <= 1'b0;
        end else begin
          beats_left_q <= beats_left_q - 4'd1;
          if (parse_error) begin
            bad_q <= 1'b1;
          end
          if (skip_q) begin
            skip_q <= 1'b0;
          end else begin
            lane_q <= header_next;
            skip_q <= header_skip;
          end
        end
      end else begin
        in_burst_q <= 1'b0;
      end
    end
  end

  assign crc_first = !in_burst_q && sob;
  assign crc_take = crc_first || (data_beat && clean);

  // crossbar selects, one stage ahead
  // slot k takes window word k-1+j for select bit j, and zero when no bit is set
  logic emit_q;
  logic [31:0] header_q;
  logic [SHIFTS-1:0] select_q [1:SLOTS-1];

  always_ff @(posedge clk) begin
    if (rst) begin
      emit_q <= 1'b0;
    end else begin
      emit_q <= start_now || emit_late;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      header_q <= header;
    end
    for (int k = 1; k < SLOTS; k++) begin
      select_q[k][0] <= emit_late;
      for (int j = 1; j < SHIFTS; j++) begin
        select_q[k][j] <= start_now && lane_q[j-1] && header_mask[k];
      end
    end
  end

  // crossbar
  logic [31:0] previous_q [WORDS];
  logic [31:0] window [2*WORDS];
  logic [31:0] slot [SLOTS];

  always_ff @(posedge clk) begin
    for (int i = 0; i < WORDS; i++) begin
      previous_q[i] <= word[i];
    end
  end

  always_comb begin
    for (int i = 0; i < WORDS; i++) begin
      window[i] = previous_q[i];
      window[WORDS+i] = word[i];
    end
    slot[0] = header_q;
    for (int k = 1; k < SLOTS; k++) begin
      slot[k] = '0;
      for (int j = 0; j < SHIFTS; j++) begin
        if (k - 1 + j < 2*WORDS) begin
          slot[k] = slot[k] | (window[k-1+j] & {32{select_q[k][j]}});
        end
      end
    end
  end

  // request register
  logic valid_q;
  logic [REQ_BITS-1:0] data_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= emit_q;
    end
  end

  always_ff @(posedge clk) begin
    if (emit_q) begin
      for (int k = 0; k < SLOTS; k++) begin
        data_q[32*k +: 32] <= slot[k];
      end
    end
  end

  assign req_valid = valid_q;
  assign req_data = data_q;

  // burst verdict
  // it leaves after the last request of its burst and before the first of the next
  logic end_q;
  logic frame_ok_q;
  logic [23:0] crc_field_q;
  logic burst_end_q;
  logic burst_good_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      end_q <= 1'b0;
      frame_ok_q <= 1'b0;
      burst_end_q <= 1'b0;
      burst_good_q <= 1'b0;
    end else begin
      end_q <= eob_beat || (data_beat && !clean);
      frame_ok_q <= eob_beat && clean && word[0][31:24] == EOB_BYTE && !bad_q;
      burst_end_q <= end_q;
      burst_good_q <= end_q && frame_ok_q && (!crc_check || crc_remainder == crc_field_q);
    end
  end

  always_ff @(posedge clk) begin
    if (eob_beat) begin
      crc_field_q <= word[0][23:0];
    end
  end

  assign burst_end = burst_end_q;
  assign burst_good = burst_good_q;

endmodule
