Release runs
============

A release run is ``make signoff THREADS=8`` in a fresh clone of one commit with an empty
build folder: both levels from their RTL to GDS and hand-off, the sign-off command on each
(the partition's run at 6 jobs beside the top's build, the top's at 4 jobs), then the scan
shift simulation and the own target checks on the routed netlists.

Run of 8bd3fca
--------------

Wall time 4,960 s (82.7 minutes): the partition to its hand-off and the top to GDS beside the
partition's sign-off (18 minutes), the top's sign-off (63 minutes), then the scan and target
checks.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - partition sign-off
     - SIGNOFF PASS, 27 passed; setup +43.4 ps at SS, hold +10.1 ps at FF, static drop 0.42%,
       28.07 mW, die 11,595 um2
   * - top sign-off
     - SIGNOFF FAIL, 29 passed, failed: slack (62 of 63 items); setup +36.6 ps at SS, hold
       -2.9 ps at FF in shift on one end (``eng2_req_ready`` into ``u_queue2.req_valid``), in
       full and half +5.3 ps; static drop 1.565% (VDD) and 1.43% (VSS); DRC, routing, LVS,
       exceptions, clocks and levels passed; 87,966 placed cells
   * - scan shift simulation
     - PASS at both levels (24 chains of at most 420 flops in the partition, 128 at the top)
   * - clock tree (``scripts/clock_tree.tcl``)
     - PASS: core insertion 413.9 ps and skew 91.0 ps at the top, 85.6 ps flat (shift); port
       insertion 324.2 ps and skew 61.4 ps at the top pins, 293.7 ps and 36.6 ps flat
   * - flat timing
     - full and half pass (setup +33.6 ps at SS, hold +4.6 ps at FF); shift fails, setup
       -9.8 ps at SS on 18 ends (``scan_en`` into ``u_port3``), hold -10.2 ps at FF on 210 ends
       (engine outputs such as ``eng0_req_data[223]``)
   * - SLVT, utilization and channel checks
     - not run by the release run, since ``make targets`` stopped at the flat timing's failure
       (``make -k`` since); ``make targets-layout TARGET_STAGE=final`` on the same build
       afterwards: SLVT 0.00%, partition utilization 54.31% at the floorplan, channels
       11.880 um, all met

The one slack miss is the tester input's shift hold traced and fixed in
``runs/top_shift_hold.rst`` (Tester inputs in shift). An earlier release run of a40727e, with
the old grid, was stopped after its partition sign-off (SIGNOFF PASS, 27 passed) to take the
grid of the fourth IR pass.
