Receive deskew: a partial beat inside a run, and build relF
============================================================

After the second round of link faults (``runs/link_faults_second.rst``) a partial
alignment beat that dropped the lock cleared the alignment flags of its word and of every
older word on each lane (53c6a0f). On a lane that the partial beat caught inside a run (a
late lane still carrying alignment words while the early lanes carry the next beat), the
next word of that run then had a clear older neighbour and was taken as a run start. That
false start was still in the window, and the lane's oldest start, when the next run of 4
alignment beats reached the lock, so the lanes' starts disagreed and the link did not lock:
the burst after the 4 alignment beats was lost and came through only by go-back-N. At depth
6 the false start could also pair with the early lanes' start and set wrong delays.

Mend
----

.. list-table::
   :header-rows: 1

   * - commit
     - change
   * - e056962
     - ``lle_rx_deskew``: the flags stay; a second bit beside each word (``stale_q``) marks
       the partial word and every older one, shifts with the flags, and must be clear in the
       start condition (``doc/plan.rst``, Deskew)

Tests
-----

Each test was run on the deskew of fb2cfd8 (the file put in place of the mended one) and on
e056962.

.. list-table::
   :header-rows: 1

   * - test
     - fb2cfd8
     - e056962
   * - ``+test=deskew``, 48 new rounds on all ports: receive resets inside long alignment
       runs (3 to 9 more alignment beats after the release) and partial beats, each followed
       by 1 to 3 idle beats, 4 alignment beats and a burst (cf8a706)
     - fails on seeds 1 to 4: of the 96 reset rounds 53, 60, 56 and 67 took their burst at
       once, every loss in a round with 1 idle beat; 129, 108, 120 and 87 errors. The
       four-state simulator fails seed 1 with 129.
     - passes on seeds 1 to 8 (Verilator) and 1 and 2 (four-state): 96 of 96 reset rounds
       and 96 of 96 partial rounds
   * - unit bench ``tests/unit/rx_deskew/run.sh``, new relock after a lock on a run whose
       end is a partial beat, 1 to ``DEPTH`` idle beats, 4 alignment beats (de93f1b)
     - fails at depth 3 (seed 1: 144 of 216 equal-delay relocks, 3,936 errors) and depth 6
       (246 of 432 and 237 of 432, 33,653 errors), both simulators, seeds 1 to 3
     - passes at depths 3 and 6, both simulators, seeds 1 to 3

Mutants of the mended deskew, each in a copy of the RTL outside the repository:

.. list-table::
   :header-rows: 1

   * - mutant
     - bench (``+test=deskew``, seeds 1 and 2)
     - unit bench (seed 1, both depths)
   * - ``!stale_q`` term left out of the start condition
     - killed in every port (29 and 30 of 96 partial rounds taken)
     - killed by the older partial-beat relocks, not by the new case
   * - stale set forced to 0 on one lane (lane 3 in the bench, lanes 0 and 5 in the unit bench)
     - killed in every port (66 and 70 of 96 partial rounds taken)
     - killed by the older partial-beat relocks only, in few rounds (1 and 4 of 74 at depth 3)
   * - stale set inverted at bit k = 2 to 5
     - killed (the link never aligns)
     - not run
   * - stale set inverted at bit 6
     - survives: equivalent, since bit 6 is never read (the start condition reads bits 3 to
       5, and each bit feeds only the next)
     - not run
   * - the bound ``k >= delay + 2`` moved to ``+ 1``
     - not run
     - killed by the new case (unequal-delay rounds)
   * - the bound moved to ``+ 3``; the shift term ``|| stale_q[k-1]`` left out
     - not run
     - killed by the older partial-beat relocks, not by the new case
   * - the comparison alone flipped at one bit k = 3, 4 or 5
     - survives; not shown to be equivalent
     - not run

The bench's build with the kit's cell models (``tests/unit/cdc_reset/bench_jitter.sh
--seeds 1 4 deskew``) fails seed 3 in the older ``short_alignment_runs`` rounds (rounds 2
and 18 miss their burst after a receive reset); the new rounds pass there on all four
seeds. That build was not run on the bench before these rounds, so whether it failed there
before is not known; it is a listed miss (``doc/plan.rst``).

Clock tree reading
------------------

The own clock tree check read the partition's view at the ends of its tables, which put
about 22 ps of skew into the top's core tree that the tree did not have
(``runs/top_clock.rst``, Reading the partition's view at its pin's transition; 78db3b0).

Top layout
----------

The first top layout of this RTL (build relF at 78db3b0, ``make final-top handoff-top
PORT_VIEW_STAGE=final THREADS=8``) ended at -109.6 ps of setup at SS (1,362 failing ends)
after the ECO, from -257.2 ps at the routed stage. At its global route it had -14.4 ps. The
design repair on the global routes then buffered 9,392 nets (4,853 long wires) with chains of
small buffers on the request buses from the partitions to the ingress queues, and the
timing repair's start fell to -289.5 ps. That repair first sized its way to -33.9 ps, then
its hold steps on the ingress queues' scan hops took hold from -35.8 ps to -141.9 ps, and the
whole repair was taken back as costing hold. The build before (relE) had started that repair
at -493.4 ps and recovered to -20.5 ps. Keeping the clock tree's cells in place
(``-skip_cell_moves``) or repairing without incremental routes gave the same tables, step
for step.

Without the design repair on the global routes (c15845b) the global routes showed no slew,
capacitance or fanout violation, timing repair started near zero against its 10 ps margin,
and a trial (relFa) closed; relF was then rebuilt from the tree's database with the
committed script and gave the same final DEF, byte for byte:

.. list-table::
   :header-rows: 1

   * - stage (relF, c15845b)
     - SS setup (ps)
     - FF hold (ps)
     - notes
   * - global route
     - -14.4
     - -
     - before repair
   * - routed global
     - +17.4
     - -
     - hold repaired to 9.1 ps at the stage's own estimate
   * - final (after the ECO)
     - +13.8
     - +6.0
     - 0 router violations, 0 antenna violations, no slew, capacitance or fanout
       violation at either corner

The partition of relF (RTL of e056962, ``make handoff-port THREADS=8``): sign-off record run
(``signoff run --record -j 6``) SIGNOFF PASS, 27 passed, setup +22.2 ps at SS, hold +11.6
ps at FF, 28.44 mW, 2,909 s.
