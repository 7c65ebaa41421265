class lle_engine_ctl;
  // request side
  int ready_percent;
  int stall_count;
  bit stalled;

  // result side
  int latency_min;
  int latency_max;
  int grid;
  int hold_count;

  // stray results offered first, by port and context
  int stray_port[$];
  logic [6:0] stray_ctx[$];

  int requests;
  int results;
  int resets;
  int pending;
  int offer_cycles;
  int blocked_cycles;

  function new();
    ready_percent = 100;
    stall_count = 0;
    stalled = 0;
    latency_min = 2;
    latency_max = 2;
    grid = 0;
    hold_count = 0;
    requests = 0;
    results = 0;
    resets = 0;
    pending = 0;
    offer_cycles = 0;
    blocked_cycles = 0;
  endfunction
endclass
