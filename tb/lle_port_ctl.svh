class lle_port_ctl;
  // request traffic
  bit traffic_on;
  longint max_new;
  int length_min;
  int length_max;
  int length_script[$];
  int burst_beats_min;
  int burst_beats_max;
  int pad_percent;
  bit junk_padding;
  int junk_beat_percent;
  int gap_beats_max;
  int align_limit;
  bit ignore_credits;
  int config_percent;
  config_op_t config_queue[$];
  corrupt_t corrupt_queue[$];
  int corrupt_results;
  bit poison;
  bit link_lost;
  int ack_timeout;
  int replay_timeout;
  int idle_after_reset;

  // alignment beats after a receive reset or a partial alignment beat, and the lanes of a
  // partial alignment beat to send between bursts, then idle_after_partial idle beats
  int align_beats;
  logic [7:0] partial_lanes;
  // a first run of lead_align beats after a receive reset, starting DESKEW_DEPTH - 1 beats
  // before the run of align_beats
  int lead_align;
  int idle_after_partial;
  // alignment beats from the next planned beat on, through the next receive reset and for
  // release_align beats after its release, then idle_after_reset idle beats and align_beats
  // alignment beats as after any receive reset
  bit align_across_reset;
  int release_align;

  // lane skew taken at the next receive reset
  int lane_skew[8];
  bit skew_change;

  // replay requests named by the test
  replay_req_t replay_queue[$];

  // link configuration as loaded at the last domain reset
  bit crc_check;
  logic [31:0] tx_cfg;

  // host state
  longint new_count;
  longint send_count;
  longint released;
  longint delivered;
  logic [7:0] next_seq;
  logic [7:0] taken;
  realtime credit_time;
  bit replay_wait;
  bit in_burst;
  bit switching;
  bit realign;

  // lane decoder state
  int result_bursts;
  int credit_bursts;
  int error_bursts;
  int bad_host_bursts;
  int largest_burst;
  int largest_gap_align;
  int largest_gap_start;
  int credit_limited;
  int window_limited;
  int queue_limited;
  int rewinds;

  // data beats and requests of each burst while the packing is watched
  bit pack_watch;
  int pack_beats[$];
  int pack_requests[$];

  // alignment spacing while results wait, over a window of result indices
  longint watch_from;
  longint watch_to;
  int smallest_gap;
  int status_aligned;
  int status_cleared;

  // overrun faults whose last request starts in the last data beat
  int overruns_crossing;

  function new();
    traffic_on = 0;
    max_new = -1;
    length_min = 7;
    length_max = 7;
    burst_beats_min = 8;
    burst_beats_max = 8;
    pad_percent = 0;
    junk_padding = 0;
    junk_beat_percent = 0;
    gap_beats_max = 0;
    align_limit = 64;
    ignore_credits = 0;
    config_percent = 0;
    corrupt_results = 0;
    poison = 0;
    switching = 0;
    realign = 0;
    link_lost = 0;
    ack_timeout = 160;
    replay_timeout = 600;
    idle_after_reset = 4;
    align_beats = 8;
    lead_align = 0;
    align_across_reset = 0;
    release_align = 0;
    partial_lanes = 0;
    idle_after_partial = 8;
    skew_change = 0;
    crc_check = 1;
    status_aligned = 0;
    status_cleared = 0;
    in_burst = 0;
    result_bursts = 0;
    credit_bursts = 0;
    error_bursts = 0;
    bad_host_bursts = 0;
    largest_burst = 0;
    largest_gap_align = 0;
    largest_gap_start = 0;
    credit_limited = 0;
    window_limited = 0;
    queue_limited = 0;
    rewinds = 0;
    pack_watch = 0;
    watch_from = 0;
    watch_to = 0;
    smallest_gap = 0;
    tx_cfg = TX_CFG_DEFAULT;
    clear_state();
  endfunction

  function void clear_state();
    new_count = 0;
    send_count = 0;
    released = 0;
    delivered = 0;
    next_seq = 0;
    taken = 0;
    credit_time = 0;
    replay_wait = 0;
  endfunction

  function longint outstanding();
    return new_count - released;
  endfunction

  function bit idle();
    return send_count == new_count && next_seq == new_count[7:0] && config_queue.size() == 0 &&
           replay_queue.size() == 0 && corrupt_queue.size() == 0 && !in_burst;
  endfunction
endclass
