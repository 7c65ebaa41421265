Link faults, second round: a burst at a new transmit rate, deskew pairing at depth 6
=====================================================================================

Two faults at the partition's link ports, mended after release 1.1 (commit dc3a053), with the
tests that show each one. Every test below was run on dc3a053 (the bench or unit bench of the
new commit copied into a checkout of dc3a053, or pointed at its RTL file) and on the mended
RTL; the figures are from seed 1 unless a line says otherwise.

Mends
-----

.. list-table::
   :header-rows: 1

   * - commit
     - change
   * - 35fa0ec
     - ``lle_clkmux`` gives out its half leg enable; ``lle_tx_pack`` takes the transmit
       multiplexer's enable as its rate input and counts a difference from its copy as
       alignment due in that cycle; ``u_tx_rate_sync`` is gone. ``lle_rx_deskew`` keeps every
       run start of the last ``DESKEW_DEPTH`` beats, each lane offers its oldest, and the
       lock waits until the 2 flags after the starts agree on every lane
   * - f20d066
     - partition flow constraints: the transmit half leg is closed at its gate, so that the
       enable's path into the packer is timed, bounded to one full-rate period; the bound from
       the rate selects to the scan clock went with the scan copy
   * - 53c6a0f
     - ``lle_rx_deskew``: a partial beat that drops the lock clears the flags of its word and
       every older one on each lane
   * - 190794e
     - mux simulation: after the half leg's enable falls, the first edge on ``clk_out`` comes
       at least 1.5 full-rate periods later (500 falls on seed 1, at least 1,344.0 ps; a mux
       with one synchronizer stage on the full leg fails it, 478.9 ps)
   * - 5e6052f
     - partition view constraints: the transmit half leg's enable is a false path in the view
   * - e419d89
     - top ECO stage: hold mended to 3 ps wherever it lies below, not only below zero

35fa0ec alone still paired a partial word on a late lane with a lone alignment beat on the
early lanes: at depth 6 with one lane 5 beats late, a partial word, 8 idle beats, 1 alignment
beat, 4 idle beats and 4 alignment beats set the lock with delays 4 and 0 on 2 of the idle
beats (unit bench, 10 errors), since both starts have clear flags after them. The lock dropped
at the first mismatch and was set again in time for the beat after the run of 4. 53c6a0f
removes the partial word's starts instead.

Tests
-----

.. list-table::
   :header-rows: 1

   * - test
     - dc3a053
     - mended RTL
   * - ``tests/unit/rx_deskew/run.sh``: per skew (74, among them sets of lanes late by
       ``DEPTH - 1``) a lock after reset and a relock 1 to 8 idle beats after a partial beat,
       each on 4 alignment beats alone and after an earlier run whose start is ``DEPTH - 1``
       beats before
     - FAIL: depth 6, 67,164 errors, 104 of 296 split locks after reset and 106 of 296 split
       relocks locked; depth 3, 7,697 errors, 2 of 74 and 2 of 74. The deskew of 35fa0ec:
       depth 6, 7,302 errors, 42 of 74 relocks and 188 of 296 split relocks; depth 3, 253
       errors
     - pass: depths 3 and 6, both simulators, seeds 1 to 3
   * - ``+test=deskew``: 16 rounds a port of a receive reset, 1 alignment beat, 1 idle beat
       and 4 alignment beats, with one lane, all lanes but one or a random set 2 beats late,
       then a burst of one request that must be taken at once
     - FAIL on seeds 1 to 4 at round 0 (``split alignment runs of 1 and 4 beats: the burst
       was not taken``), and in the four-state simulator on seed 1 on all four ports
     - pass: 64 of 64, seeds 1 to 4, and seeds 1 and 2 in the four-state simulator
   * - ``tests/unit/tx_pack/run.sh``: the rate input switched as the multiplexer does, 24
       changes on an idle link with the new clock starting 0 to 7 beats before the keepalive
       credit burst is due
     - FAIL in all six configurations and both simulators (the old packer fed through a
       two-flop copy, ``--rate-sync``): 10 of 24 changes gave a burst at the new rate before 4
       alignment beats in the four-state simulator
     - pass: 0 of 24, seeds 1 to 3
   * - ``+test=halfrate``: 10 transmit rate changes a port, alternating direction, in the 8
       beats before the predicted keepalive credit burst, both PHY clocks running
     - FAIL on seeds 1 to 4 with 4, 7, 6 and 7 of 40 changes giving a burst start at the new
       rate before 4 alignment beats; seed 1 in the four-state simulator, 4 of 40
     - pass: 0 of 40, seeds 1 to 8, and seeds 1 and 2 in the four-state simulator

Layout and sign-off
-------------------

Build relC, ``make signoff THREADS=8`` in a fresh clone of d14cd36 (the RTL of 53c6a0f):
stopped after the top's sign-off, with the partition SIGNOFF PASS (27 passed; setup +35.1 ps
at SS, hold +14.9 ps at FF) and the top's slack check failing 4 of 63 items:

- ``min_period/full/SS`` -92.3 ps at ``u_port0`` to ``u_port3`` ``tx_clk_full``: the slow
  view gave the pin a minimum period of 981.2 ps, twice the transmit half leg enable's half
  cycle into the packer, with both legs open at one period in the view's constraints. That
  path exists only at half rate. 5e6052f makes it a false path in the view, with the mux
  simulation's bound of 190794e for the switch to full rate: the view written from relC's
  routed partition with it gives 771.1 ps.
- ``hold`` -1.3 ps at FF in every mode, ``g_ingress[2]`` entry 3 ``QN`` to entry 1 ``SI``,
  where the flow's final report showed +0.1 ps and the ECO stage repaired only below zero.
  e419d89 repairs below a 3 ps margin.

A run of ``signoff run --release`` on the partition of relC, configuration of ef63734, failed
only the record check (29 of 32 figures within 2% of release 1.1's record), as the new
layout's figures differ; a release run needs this build's record first.

Build relE, commit bf78f92, in a fresh clone with an empty build folder: the steps of ``make
signoff`` (``make handoff-port``, then ``make final-top handoff-top PORT_VIEW_STAGE=final``,
``THREADS=8``, 1,051 s), the two sign-offs with ``--record`` side by side (partition ``-j 5``,
top ``-j 8``), then ``make scan-port scan-top`` and ``make -k targets`` at the final stage
beside them. The partition's final DEF is identical to relC's (same SHA-256). The top's ECO
left hold at +12.7 ps (core) and +10.9 ps (scan) in the flow's FF report.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - partition sign-off (``--record -j 5``)
     - SIGNOFF PASS, 27 passed; slack 54 of 54 items, setup +35.1 ps at SS, hold +14.9 ps at
       FF; static drop 0.43%; 28.21 mW; mutants 96.7% and 100% (control), the survivor the
       known equivalent ``wr_error_q`` mutant; coverage 100% and 100%
   * - top sign-off (``--record -j 8``)
     - still running when recorded, every check so far passed: slack 63 of 63 items, setup
       +7.4 ps at SS (full, half) and +1,296.0 ps (shift), hold +11.6 ps at FF in the
       sign-off's timing reports; bench 32 of 32; coverage; DRC; LVS; equivalence; power;
       mutants 96.7% and 90% (control), survivors 15 (below), 99 and 110 (in the plan)
   * - scan shift simulation
     - PASS at both levels (24 chains, 9,474 scan flops; 128 chains, 50,862)
   * - clock tree (``scripts/clock_tree.tcl``)
     - FAIL at the top: core skew 106.8 ps (shift) and 102.7 ps (full, half) at SS against
       100 ps; flat 84.5 ps and insertion 408.9 ps pass; port clocks pass (63.0 ps and
       328.1 ps at the top pins, 35.5 ps and 298.1 ps flat, 27.5 ps and 280.0 ps in the
       partition). The same check on relC's top gave the same 106.8 ps, so neither the view
       nor the ECO change moved it.
   * - flat timing
     - PASS in every mode: setup +3.7 ps at SS (full), hold +1.9 ps at FF (shift)
   * - SLVT, utilization and channel checks
     - PASS: SLVT 0.00%, partition utilization 54.31% at the floorplan, channels 11.880 um
   * - CI (``.ci/run``, fresh clone of bf78f92, empty home folder)
     - 18 passed, 0 failed, 3,706 s beside the sign-offs

Survivor 15 of the top's mutant check inverts ``partial && k >= int'(delay_q[i]) + 2`` in one
bit of ``u_port1``'s deskew flags; the bench passed it, and no test was written for it yet.

``signoff run --release`` was started on the partition of relE after its record run and had
not ended when this was recorded; the top's was not started.

