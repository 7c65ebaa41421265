Tulcana-LLE design review
=========================

The findings below are faults of the plan and the design, each with its failing case, its
severity, the fix taken into the implementation plan and the interface, and the run that
covers it. Testbench runs are named by their plusargs. R1 to R11 were found in the plan
before the RTL, M1 to M5 by the protocol models in model/, V1 to V6 after the first
placements, and P1 to P4 in the first full sign-off pass, where each covering test failed on
the RTL before its fix, and L1 in the layout of that pass. Q1 to Q5 are cases of the queue
credit rule of P1, worked against the requirements and the implementation plan before its
RTL. Cases that the design already
handled are kept with the test that shows it.

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 34 25

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Rotating dispatch spreads a port's consecutive requests over four engines. With
       engine latencies of 10, 9, 8 and 7 cycles, port 0's requests of cycles 0 to 3 all
       return in cycle 10 into one reorder buffer write port, and three results are lost.
       A combinational ready leaves 62 ps.
     - serious
     - ``lle_result_route`` registers each engine's result in a two-entry skid buffer with
       a registered ``engE_rsp_ready``. A per-port ``lle_result_merge`` writes one result a
       cycle, and an uncontended result passes straight through, so the 6-cycle path
       holds.
     - +test=workload (four results for one port in one cycle over 64 contexts, lone
       result at the partition within 6 cycles), +test=stalls (one-cycle engine stall at
       full load), model ``release_merge``
   * - R2
     - An 8-entry result FIFO against a release loop of 11 to 13 cycles lets the full
       flag overrun by up to five. A transmit reset empties the FIFO without read
       increments.
     - serious
     - 16 entries, and a count of free entries at the top returned from the FIFO's read
       side and reloaded while ``rsp_tx_ready`` is low.
     - +test=workload (``result_rate_pct`` >= 99 over several transmit phase offsets,
       context 0 held back while 1 to 63 complete, then 64 releases in 64 cycles),
       +test=halfrate, +test=resets (overflow assertion, result in the first cycle after
       the reset), model ``release_reset``
   * - R3
     - A two-beat unpack window against keys that span three beats, and short keys
       (2, 9, 9, 9 puts the fourth header on lane 7 of beat 2 and its last segment on
       lane 0 of beat 4, and back-to-back 2-segment keys close three requests in one
       beat).
     - serious
     - The header is held from its own beat, at most one request starts in each beat,
       and the host pads the rest of a beat after a short request.
     - tests/unit/rx_unpack (every start lane and key length, the 2-9-9-9 sequence, a run
       of 2-segment keys)
   * - R4
     - Configuration requests never complete: a configuration write takes a context, but
       only engine results set valid flags.
     - serious
     - ``lle_cfg`` completes each request under its context with read data or an
       acknowledge, as a fifth input of ``lle_result_merge``.
     - +test=config (writes and reads among back-to-back searches on every port,
       completions in order, all credits back at the end)
   * - R5
     - An uneven split of shared engine queues leaves a request FIFO backlog that the
       credits do not bound.
     - serious
     - Each engine queue keeps a 16-entry region per port, and in cycle ``t`` port ``p``
       writes only engine ``(p + t) mod 4``. A credit covers an entry of the port's own
       regions, and the specification derives the request FIFO depth.
     - +test=stalls (stall pattern, overflow assertion on ``lle_req_cdc``), model ``link``
       (outstanding requests never exceed credits)
   * - R6
     - Ingress holds one request, but stopping the partition takes four cycles.
     - serious
     - ``lle_ingress`` has a 4-entry FIFO behind the boundary register, and ``lle_req_out``
       sends only with an ingress credit.
     - +test=stalls (all four ports back to back while engines 2 and 3 stall for 500
       cycles, nothing lost, contexts in order), +test=workload (``request_rate_pct`` >= 99)
   * - R7
     - The request acknowledge is sent once, so its loss deadlocks the port.
     - serious
     - Every credit word carries the next expected request sequence number, crossed
       from core to transmit like the released count.
     - model ``link`` (loss both ways, receive reset), +test=crc (bad request burst then
       bad result burst), +test=resets (receive reset, request in the first cycle after
       it)
   * - R8
     - The replay window is counted at the host but wraps at the port.
     - serious
     - 8-bit sequence numbers. The controller compares the requested number with the
       last released one and answers a request outside the window with an error word.
       The host's window is derived in the specification and bounded by M1.
     - +test=replay (replay at the derived limit and one beyond, against the reference
       model), model ``release_replay``
   * - R9
     - Receive and transmit configuration cannot be held static while the domain runs.
     - serious
     - Written in the core domain and copied into the receive or transmit domain only
       at that domain's reset, whole (see V5).
     - +test=config (each field written mid-traffic takes effect only after that
       domain's next reset, traffic clean), crossings check passing with that reason
   * - R10
     - The partition outline is too small for the plan's own flip-flops (7,832 flops,
       112 x 56 um gives 62 % utilization, 71 % after scan).
     - serious
     - Outline sized from the flip-flop count, about 131 x 66 um, with row, top band and
       die derived again (about 580 x 170 um). First synthesis replaces the estimate.
     - floorplan check in CI (54 % at the partition after first synthesis)
   * - R11
     - The top band is too shallow where two macro rows stack (61.6 um of a 70 um band is
       macro).
     - minor
     - Each reorder and replay pair sits in an x span that no queue group covers, the
       band is planned at about 90 um, and no row beside a macro is shorter than 14 um.
     - floorplan check (rejects rows under 14 um between macros), top global route
       without overflow
   * - M1
     - A result is lost on the result link. The host spends the returned credits on new
       requests, and 128 later releases overwrite the result before its replay request
       arrives.
     - serious
     - The host sends sequence number ``s`` only while ``s`` minus its oldest undelivered
       result is below 128, modulo 256.
     - model ``link`` and ``link_no_window_gate``, +test=replay (lost result burst, then a
       lost replay request)
   * - M2
     - A transmit reset clears the transmit side's copy of the credit word, and the next
       credit burst moves ``released`` and ``next_seq`` back.
     - serious
     - After a transmit reset no burst leaves until the credit word has crossed again
       from the core side.
     - model ``link`` and ``link_stale_credit_word``, tests/unit/tx_pack (no burst after a
       transmit reset before the credit word is fresh), +test=resets (every credit word
       checked against the previous one)
   * - M3
     - An entry released in the cycle the partition sees a transmit reset reaches the
       result FIFO after a 3-cycle hold, when the top has already reloaded its count.
     - serious
     - The core side drops FIFO writes and holds ``rsp_tx_ready`` low in the cycle it sees
       the reset and at least 4 cycles after it (ready stages to the top plus stages
       from release to the FIFO write).
     - model ``release_reset`` and ``release_short_reset_hold``, +test=resets
   * - M4
     - A freed count from a read in the reset cycle reaches the top after its reload,
       and the count reads 17.
     - serious
     - ``rsp_freed`` is zero and the read pointer crossing is cleared during the hold.
     - model ``release_reset`` and ``release_freed_not_cleared``, +test=resets
   * - M5
     - The replay controller reads the replay buffer in the cycle after a release,
       before that release's write has landed.
     - serious
     - Release stops in the cycle the request is checked, and the first replay buffer
       read follows every released entry's write.
     - model ``release_replay`` and ``release_replay_no_wait``, +test=replay (replay
       request in the cycle after the release of its own number)
   * - V1
     - Nothing holds a burst until its CRC is known, so a bad burst cannot be dropped whole:
       a burst of 40 requests with a wrong key bit in the first one.
     - none
     - Already handled. The interface limits a burst to 8 data beats (a start word with
       ``N`` above 8 is taken as idle), and the request FIFO writes a burst's requests ahead
       of the verdict and drops them all on a bad one. A directed test was added.
     - +test=crc (bursts of 8 data beats with keys of 2, 5, 7 and 9 segments, one bit wrong in
       a key word of the first or the last request or in the CRC word, and a start word with
       ``N`` of 9 to 15 ahead of a well-formed burst of ``N`` beats: each dropped whole and sent
       again exactly once, on every port)
   * - V2
     - Port 0's request with context 5 is inside engine 2 when ``core_rst_n`` alone is pulsed.
       Nothing resets or drains the engines, so engine 2 delivers the old result after the
       reset, and the new request with context 5 is answered with the old data. A bench whose
       engines share ``core_rst_n`` passes.
     - serious
     - ``engE_rst_n`` for each engine, from a register that takes the synchronized core reset.
       While it is low the engine drops every request and result that it holds, and the top
       takes no result until it has risen, at the same edge as ``engE_rsp_ready``. The bench's
       engines keep their results across a core reset unless ``engE_rst_n`` is low.
     - +test=resets (the next request of every port held in its engine across a core reset,
       then a new request with the same context at an engine before the old result is let
       go; all four ports released old data before the fix)
   * - V3
     - With keys of 9 segments, the second request's header lies in word 2 of the first
       request's second beat; a receiver that pads after every request that crosses a beat
       takes a wrong header and loses the rate of 4 requests in 5 beats.
     - none
     - Already handled. The interface starts each request right after the previous one unless
       that one started and ended in the same beat, and the receiver follows it. The interface
       now gives the example. A directed test was added.
     - +test=mixed (keys of 9 segments in bursts of 5 data beats, 4 requests each, and of 8
       segments in bursts of 8, 7 each, at 99.99 to 100.28% of the framing rate on every
       port, then mixed lengths back to back)
   * - V4
     - A reset of one domain clears Gray pointers and counts, several bits at once, while
       the other side of the crossing runs. A side that takes a cleared bit before it sees
       the reset sees unequal pointers: an old result under a good CRC, an old replay
       request passed again, or false credits. Equal synchronizer delays in simulation
       never show it.
     - serious
     - Each FIFO side and the credit crossing's transmit side already took the AND of
       both domains' resets, asserted asynchronously, and each core side waited for its
       port side, so the case as stated passes. An assertion that reaches a side's synchronizer after its first
       edge still passed old replay requests again, so each FIFO side now shows no entry
       and frees none while its reset is asserted.
     - tests/unit/cdc_reset ``fifo`` (every reset at every phase, both rates, with the
       synchronizer jitter model), the FIFO and credit crossing assertions, testbench runs
       with ``+sync_jitter``, ``run.sh --mutants``
   * - V5
     - ``TX_CFG`` is copied at the transmit edges after its reset is released. A write sent
       while the transmit side is held in reset lands at a time the host cannot see,
       because its completion returns through that side. At the last copy edge ``burst_max`` 3 to 4 (011 to 100) can be copied as 111 or 000
       and kept until the next transmit reset. RTL simulation only ever copies 3 or 4.
     - serious
     - The core side holds ``TX_CFG`` in registers that stand still once it sees the
       transmit reset released, and says so through a synchronizer. The packer stays in
       reset until it has loaded the held value, and ``rsp_tx_ready`` waits for that load.
       ``RX_CFG`` uses one bit, which cannot mix.
     - tests/unit/cdc_reset ``config`` (the write at the 1st to 8th core edge after the
       release, 0 to 400 ps of skew on each bit, both rates), +test=config
   * - V6
     - Holding each of 64 credits until release limits the request rate with a realistic
       engine latency: with engines of 40 cycles the credit loop is 82 core cycles and the
       request rate 93.6%. With latencies spread from 1 to 8 cycles the rate was 98.7 to
       99.4%.
     - serious
     - 128 host credits, one for each context; the send limit (M1) already bounds contexts
       and the replay window the same way, and no RTL holds the number. A hold register of the
       result route is free again in the cycle its merge takes it, where it waited a cycle, so
       that one engine passes a result a cycle to one port (the cause of the drop with spread
       latencies). Because the credits exceed what the top's queues hold for a port, an
       engine stall under full traffic can fill the request FIFO; the burst that finds it
       full is dropped whole and sent again by go-back-N.
     - +test=workload (engines of 40 cycles, request rate 99.97%), +test=spread (latencies of
       20 to 60 cycles, 99.97 to 100%), +test=stalls (bursts dropped whole during the stalls,
       99.8 to 99.9% afterwards)
   * - P1
     - A credit stood for a context, not for buffer space. With 128 host credits and two
       engines held not ready for 1,000 cycles under the full workload, each port's
       requests back up through its engine regions and ingress FIFO into the request FIFO,
       and the burst that finds it full is dropped whole although its CRC was good: 8
       go-back-N resends, two a port (seed 1). One engine held shows none, because the host
       runs out of context credits first.
     - serious
     - Queue credits (Tulcana-LLE interface, Credits). The top counts each port's requests as
       they leave its buffers (engine transfer, configuration slot, context drop) into the
       partition input ``req_taken``. The partition keeps the 8-bit count ``taken``, which
       crosses one step a cycle in Gray code into bits 7:0 of the credit word. The host
       sends a request of type 1 to 3 only while ``(s - taken) mod 256`` is below 40, and
       goes back N only after a credit word with ``taken`` equal to ``next_seq``.
     - +test=stalls (the ``backlog`` holds: one engine, two engines, one engine with a host
       pause, 0 resends each, request rate 99.97 to 100% afterwards), model ``link``,
       ``link_no_queue_gate`` and ``link_early_resend``
   * - P2
     - Replay requests take no credit. While port 0's transmit side is held in reset, its
       error slot cannot empty, and each further replay request outside the window waits at
       the ingress head. 40 of them fill the ingress and the request FIFO, and the last
       burst of them is dropped whole (2 requests never answered).
     - serious
     - The replay controller takes every request as it reaches the ingress head. A rejected
       request that meets a waiting error entry is merged into it: the entry takes the new
       sequence number, one error burst answers both, and ``RSP_ERR`` counts each.
     - +test=replay (40 distinct requests outside the window during one transmit reset, each
       answered, no burst dropped), model ``link`` and ``link_replay_waits``
   * - P3
     - A core reset of 40 cycles with the credit word zero before and after it. The packer
       sends a credit burst only when the word differs from the last one sent, so the first
       one after the reset waits for the keepalive age (177 cycles seen), and the host cannot
       tell that the reset has ended.
     - minor
     - The packer forgets the last credit word sent while ``core_ready`` is low, so the first
       credit burst leaves as soon as the core side is ready (10 cycles after the release).
     - +test=resets (first credit burst of every port within 40 cycles of an ordinary core
       reset, first result after another within 20 cycles of its engine)
   * - P4
     - A receive reset asserted 0 to 3 beats into an alignment run. The clock stops in reset,
       so the flags of the last words before it stay in the lane buffers and make run starts
       at the third and fourth edge after the release. With one idle beat before the host's
       next alignment run, 15 of 16 such resets locked with wrong lane delays and lost the
       next burst.
     - serious
     - The two edges at which the reset synchronizer holds the reset clear every lane flag
       behind the first. The interface asks the host for one beat other than an alignment
       beat after the reset, because the receiver takes words again only from the second beat.
     - +test=deskew (16 receive resets inside an alignment run, every port, no burst lost)
   * - Q1
     - Searches at the full rate, then configuration requests only. While the searches'
       results still reach the merge, the round robin gives the configuration completion
       about one cycle in four, so the slot takes about 0.25 requests a cycle against 0.79
       arriving. The requests wait at the ingress head, where no queue credit counts them,
       and 40 in the window overflow the request FIFO. A burst of configuration requests
       was dropped at cycle 675 with and without the queue credits.
     - serious
     - The merge takes the configuration completion ahead of the engines' results, so the
       slot takes a request every cycle and the results wait in their engines' buffers.
       The plan's claim that a port's slot is served at most every second cycle was wrong
       and is corrected, and the FIFO bound gains a row for configuration requests.
     - +test=config (its last part: searches at the full rate with engines of 40 cycles, then
       100 configuration reads a port, 0 resends)
   * - Q2
     - Replay requests take no credit. Two or more sent during a long transmit reset: the
       second waits at the ingress head behind the full error slot, and the searches behind
       it overflow the request FIFO.
     - serious
     - Settled by P2: every replay request is taken as it reaches the head, and a rejected
       one is merged into the waiting error entry.
     - As P2 (+test=replay, model ``link_replay_merge`` and ``link_replay_waits``, run
       with the queue credit model)
   * - Q3
     - The one-engine row of the request FIFO bound counted 7 or more takes not yet seen by
       the host. After a pause of the host with the held region full it has seen every take,
       and sends 23 requests in three bursts. The row also left out the running engines'
       queue pipelines and the partition's boundary register.
     - minor
     - The bound rests on the backlog of at most 23 draining at 0.75 a cycle against 0.79
       arriving, as the plan now argues, and the static column is gone.
     - +test=stalls (``backlog`` hold with a host pause from cycle 300 to 600 of the hold:
       16 or 17 requests of each port held at the top, 0 resends, 100% afterwards)
   * - Q4
     - The plan said the crossing register of ``taken`` lags by at most a few cycles. With
       four engines held, each with 10 requests of port 0, and then released, 40 are taken
       in about 10 cycles and the register shows the last about 30 cycles late.
     - minor
     - The sentence is corrected. A late ``taken`` only narrows the host's window, so the
       design is unchanged.
     - ``lle_credit_cdc`` assertions (the register never passes ``taken``, one Gray bit an
       edge, ``taken`` never passes ``next_seq``)
   * - Q5
     - The message model's opening comment scaled from 44 queue credits, where the rule
       has 40.
     - minor
     - The comment says 40.
     - model ``link``
   * - L1
     - The receive lanes were timed from two references. The partition counted them from the
       mean clock arrival at its own receive registers, and the top through the partition's
       view, whose arcs start at the clock pin, so the top met the partition's whole receive
       insertion (about 275 ps) as hold at the partition pin. The top put 7,357 hold buffers
       on the 1,024 receive lane bits at global route and 1,218 more in the ECO, and flat
       timing then missed setup by up to 98.7 ps on those lanes. In shift the transmit lanes
       missed output hold by 93.2 ps at SS on 512 outputs for the same reason.
     - serious
     - Both lane directions count from the PHY clock's edge at its own pin, at the partition,
       at the top and in the flat script, in the functional modes and for the transmit lanes
       in shift (implementation plan, Lane reference). The receive lanes' hold delay sits inside the
       partition beside the capture flops, and the floorplan check fails on any cell other
       than the port buffer on a top lane net.
     - runs/lanes.rst (partition slack, electrical and sdc checks), runs/closure_integration.rst
       (flat receive lanes +89.0 ps setup at SS, +11.5 ps hold at FF),
       ``scripts/check_floorplan.py --only lanes``
