Link faults: receive lock, transmit alignment after a rate change, the transmit side in a core reset
=====================================================================================================

Three faults at the partition's link ports and four assertions of the credit crossing,
mended after release 1.0 (commit e9a9897), with the tests that show each one. Every test
below was run on e9a9897 (the bench or unit bench of the new commit copied into a checkout
of e9a9897) and on the mended RTL; the figures are from seed 1 unless a line says
otherwise.

Mends
-----

.. list-table::
   :header-rows: 1

   * - commit
     - change
   * - 9c3c68e
     - ``lle_rx_deskew`` locks in the cycle in which the last lane's run start is seen, and
       the output takes each lane's word by its new age at once
   * - 3cec481
     - ``lle_port`` copies ``tx_half_rate`` into the transmit clock, and ``lle_tx_pack``
       restarts its 4 starting alignment beats when the copy changes; the packer's
       ``core_ready`` is also low while ``tx_core_rst`` is asserted
   * - b0f0d78
     - ``!$past(core_rst)`` guards on ``next_seq_step``, ``released_gray_step``,
       ``seq_gray_step`` and ``taken_gray_step``; ``pulse`` back in the crossing reset
       test's default list
   * - 3324e2d
     - ``u_core_ready_sync`` takes the core reset synchronizer's output and is held clear by
       ``tx_core_rst``
   * - 06f28f1
     - partition flow constraints: the rate selects' paths to the scan clock take the scan
       period (the new copy is a scan flip-flop)

3cec481 alone still let the packer start a credit burst after a core reset shorter than a
core cycle at the partition's pin: with a probe on the packer in
``tests/unit/cdc_reset/run.sh --test pulse``, one start beat per reset, 2.0 to 2.8 ns after
the fall, while the ready copy still showed the value from before the reset. With 3324e2d
no start beat came before the copy rose. The probe was not committed.

Tests
-----

.. list-table::
   :header-rows: 1

   * - test
     - e9a9897
     - mended RTL
   * - ``+test=deskew``: a burst right after exactly 4 alignment beats, after a receive
       reset and after a partial alignment beat, on every port (24 rounds)
     - FAIL: 0 of 48 and 0 of 48 bursts taken at once (four-state simulator, which runs on
       after the first failure); first line ``round 0, after a receive reset: the burst right
       after exactly 4 alignment beats was not taken``
     - pass: 48 of 48 and 48 of 48, seeds 1 to 5
   * - ``tests/unit/rx_deskew/run.sh``, depths 3 and 6, both simulators
     - FAIL: the beat after 4 alignment beats locked in 0 of 58 locks after reset and 0 of
       58 relocks
     - pass: 58 of 58 and 58 of 58 in all four combinations
   * - ``+test=halfrate``: four transmit rate changes a port with both PHY clocks running,
       at least 4 alignment beats before the next burst
     - FAIL: all 16 changes, with 0 or 1 alignment beats
     - pass: 4 alignment beats at every change (4 or 5 over 10 seeds)
   * - ``tests/unit/tx_pack/run.sh``: 40 rate changes under full load
     - a packer without the restart fails all six configurations (``burst after 0/1
       alignment beats``)
     - pass
   * - ``+test=resets``: 36 core resets of 0.3 to 10 core cycles at each transmit rate on
       every port, with a lane monitor in every run: no start of burst from the transmit
       edge after ``core_rst_n`` falls until the core side is ready, and zero counts in the
       first credit burst that ends after the fall
     - FAIL: 472 failures with the error limit raised; of the task's 288 port resets, 256
       started a burst inside the reset and 124 of those sent the old credit word first
       (for example released 51, next_seq 68, taken 62 after a reset of 0.44 core cycles)
     - pass
   * - ``tests/unit/cdc_reset/run.sh --test pulse``, four-state simulator, full rate
     - FAIL: ``next_seq_step`` 30, ``released_gray_step`` 30, ``seq_gray_step`` 29 and
       ``taken_gray_step`` 29 times, the test's own checks passing
     - pass, both simulators, both rates

Layout and sign-off
-------------------

Build relA, ``make signoff THREADS=8`` in a fresh clone of 5efd1c3 (the RTL and flow of
the release run below, with the bench of before the new tests): exit status 0 in 6,939 s.
Partition SIGNOFF PASS (27 passed), top SIGNOFF PASS (30 passed); partition setup +59.4 ps
at SS and hold +11.2 ps at FF; top setup +28.5 ps and hold +4.0 ps; flat hold +2.9 ps at
FF (shift); scan shift, clock trees, SLVT, utilization and channels passing. The whole run
was repeated on the final commit as the release run of 3d23741 (``runs/release.rst``).

CI (``.ci/run`` in a fresh clone of 3d23741, empty home folder): 18 passed, 0 failed, 648 s,
beside the top's sign-off of that release run.
