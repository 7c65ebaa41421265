  // included inside lle_tb, whose sequencing tasks these use

  // The core reset synchronizer, the core_ready crossing and a two-beat credit burst take
  // about 10 cycles. A credit age that wrapped during the reset would take 100 or more.
  localparam int CREDIT_AFTER_RESET = 40;

  // the first credit burst of every port after the core reset that ended last
  task automatic first_credit(string what);
    int earlier[PORTS];
    int waited;
    bit waiting;
    for (int p = 0; p < PORTS; p++) earlier[p] = host[p].credit_bursts;
    waited = 0;
    do begin
      cycles(1);
      waited++;
      waiting = 0;
      for (int p = 0; p < PORTS; p++) if (host[p].credit_bursts == earlier[p]) waiting = 1;
    end while (waiting && waited < CREDIT_AFTER_RESET);
    for (int p = 0; p < PORTS; p++)
      if (host[p].credit_bursts == earlier[p])
        fail($sformatf("port %0d: no credit burst within %0d cycles of %s", p, CREDIT_AFTER_RESET, what));
    note($sformatf("first credit bursts %0d cycles after %s", waited, what));
  endtask

  // A core reset longer than the credit keepalive age, with the credit word zero before and
  // after it, so only the age, held at its top value, can start the first credit burst. Then
  // one of ordinary length in the same state, which the age does not cover, and one with a
  // request from every port as it ends.
  task automatic long_core_reset();
    longint index[PORTS];
    traffic(4'hF, 0);
    wait_quiet(4'hF, 6000, "before the long core reset");
    core_reset(40);
    cycles(40);

    core_reset(300);
    first_credit("a core reset longer than the keepalive age");
    cycles(60);

    core_reset(40);
    first_credit("a core reset with the credit word zero before and after it");
    cycles(60);

    core_reset(40);
    for (int p = 0; p < PORTS; p++) begin
      index[p] = model[p].accepted();
      host[p].max_new = host[p].new_count + 1;
    end
    traffic(4'hF, 1);
    for (int p = 0; p < PORTS; p++) begin
      real delay;
      wait_for(p, index[p] + 1, 2000, "first request after a core reset");
      wait_quiet(4'(1 << p), 2000, "first request after a core reset");
      delay = (model[p].rec[index[p]].t_lane - model[p].rec[index[p]].t_taken) / core_period_ns;
      note($sformatf("port %0d: first result after the core reset on the lanes %.1f core cycles after its engine", p, delay));
      if (delay > 20.0) fail($sformatf("port %0d: the first result after a core reset took %.1f core cycles to the lanes", p, delay));
      host[p].max_new = -1;
    end
    traffic(4'hF, 0);
    readout(4'hF);
  endtask

  // While the transmit side is held in reset the error slot cannot empty. Replay requests
  // take no credit, so 40 of them outside the window would fill the ingress and the request
  // FIFO behind a waiting one, and bursts would be dropped. Each must be taken at once:
  // answered by the error burst of a later request that it merged into, or by its own.
  task automatic blocked_replays(int p);
    int offsets[$];
    longint next_release;
    int errors;
    int bursts_dropped;

    offsets = '{0, 1, -129, -200, 100, -130, 2};
    // Distinct modulo 256, so that each error burst names exactly one of them. An offset of
    // k and one of k - 256 name the same sequence number.
    while (offsets.size() < 40) begin
      int offset;
      bit named;
      offset = rng.chance(50) ? rng.range(0, 127) : -rng.range(129, 255);
      named = 0;
      foreach (offsets[i]) if (8'(offsets[i] - offset) == 8'd0) named = 1;
      if (named) continue;
      offsets.push_back(offset);
    end
    traffic(4'(1 << p), 0);
    wait_quiet(4'(1 << p), 4000, "before the blocked replays");
    next_release = model[p].accepted();
    errors = model[p].errors_seen;
    bursts_dropped = model[p].bursts_dropped;

    settle();
    tx_rst_n[p] = 0;
    foreach (offsets[i]) replay(p, 8'(next_release + offsets[i]), 1);
    while (host[p].replay_queue.size() != 0) cycles(4);
    cycles(200);
    settle();
    host[p].tx_cfg = registers.tx_cfg[p];
    tx_rst_n[p] = 1;

    wait_quiet(4'(1 << p), 4000, "after the blocked replays");
    note($sformatf("port %0d: %0d error bursts for %0d replay requests outside the window", p,
                   model[p].errors_seen - errors, offsets.size()));
    if (model[p].errors_seen == errors)
      fail($sformatf("port %0d: no error burst for %0d replay requests outside the window", p, offsets.size()));
    if (model[p].pending.size() != 0)
      fail($sformatf("port %0d: %0d replay requests outside the window not answered", p, model[p].pending.size()));
    if (model[p].bursts_dropped != bursts_dropped)
      fail($sformatf("port %0d: %0d bursts dropped while the transmit side was in reset", p,
                     model[p].bursts_dropped - bursts_dropped));
  endtask
