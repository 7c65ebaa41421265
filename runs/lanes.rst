One reference for the lane budgets
==================================

The partition timed its receive lanes from the mean clock arrival at its own registers. The
top timed the same lanes through the partition's timing view, whose arcs start at the
partition's clock pin, so it saw the partition's whole receive insertion as a hold
requirement at the partition pin. On the clean build of commit 9f743b6 the top repaired it
with hold buffers on the 1,024 receive lane bits, and the flat timing, which read the
partition's mean, then missed setup on the same lanes:

::

   flat timing, slow corner, propagated clocks
   full   setup  p3_rx_clk       -98.7      256  u_port3/u_rx_deskew.word_q[5][0][20]$_DFF_P_/D
   full   setup  p0_rx_clk       -93.3      256  u_port0/u_rx_deskew.word_q[1][0][13]$_DFF_P_/D

   [INFO RSZ-0046] Found 43 endpoints with hold violations.      (top, clock tree stage)
        0 |       0 |       0 |            0 |    +0.0% | -194.379 | ... | u_port0/rx_lane2[14]

The floorplan check, extended by commit e571302, fails on that top's final database on
1,025 of its 1,536 lane pins: each receive bit reaches its partition through a hold buffer
behind its port buffer (``p0_rx_lane0[0]: net net31055 beyond port buffer input31055 meets
hold46250/A``), and ``p3_tx_lane0[14]`` through a ``max_length`` repeater ahead of its port
buffer. In shift the transmit lanes missed output hold at the top by 93.2 ps at SS on 512
outputs: the view launches them on the partition's transmit tree from the PHY clock pin,
and the top's budget counted from the mean scan clock arrival at the top's own registers,
behind the core tree.

Cause and fix
-------------

The sign-off's budget check restates each port budget against the mean arrival of its clock
at the registers of the level it times, the partitions being macros at the top. A PHY clock
reaches no register of the top, so there it applies the pin, whatever the constraints say.
The lanes now count from the PHY clock's edge at its pin at both levels and in the flat
timing (implementation plan, Lane reference):

- the partition's receive lanes from ``rx_clk`` at its pin, minimum 0, so that its own hold
  repair puts the receive insertion's hold delay ahead of the capture registers (commit
  92f35cc),
- the top's lanes against the PHY clocks themselves rather than ``at_mean_arrival``, which
  changes nothing at the top but keeps the pin in the flat timing (commit 8434977),
- in shift, the transmit lanes from the scan clock's edge at each port's transmit clock pin
  (``-reference_pin`` on the port) at the top, and from the pin at the partition.

The receive lanes in shift stay on the mean scan clock arrival at every level. Their registers
are clocked through the scan leg of the partition's clock multiplexer, behind the top's core
tree, and counted from the PHY clock pin their hold calls for a delay as long as the whole
scan insertion. On the top at global route of commit e571302, timed flat at FF with the
partition's full-rate delay, the pin reference for them missed hold by 196.7 ps on 1,863
ends; with the mean, no path across a partition's edge in shift had less than 26.9 ps.

In the partition the receive lanes take 14.6 hold cells a bit, on average 4.0 um
from the capture register and 8.2 um from the pin (the pin is 7.9 um from the register).

Results
-------

Before is the clean build of commit 9f743b6 (partition final, top final). After is the build
of commit e571302 at 3 threads: the partition to its hand-off, the top to global route
(see below). Hold buffers are the repair's own counts (RSZ-0032) in each stage's log, summed
over its hold repairs.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - partition hold buffers, clock tree stage
     - 3,006
     - 5,418
   * - partition hold buffers, global route
     - 43
     - 520
   * - partition hold buffers, ECO
     - 291
     - 191
   * - partition utilization after the ECO
     - 60.7%
     - 62.9%
   * - partition sign-off, setup at SS, full and half (ps)
     - +41.4 (port-3, aba5c14)
     - +40.1 (output ``tx_lane0[14]``; registers +56.1)
   * - partition sign-off, hold at FF, every mode (ps)
     - +10.0 to +11.5 (port-3, aba5c14)
     - +12.7
   * - top hold buffers, clock tree stage
     - 12,297
     - 3,684
   * - top hold buffers, global route
     - 7,445
     - 12,654
   * - top hold buffers, ECO
     - 1,218
     - not reached
   * - top hold cells in the partitions' band (below 82 um)
     - 9,009 (final)
     - 0 (global route)
   * - top lane pins with another cell than the port buffer
     - 1,025 of 1,536 (final)
     - 0 (global route)
   * - top worst hold before the clock tree stage's repair (ps)
     - -194.4 at ``u_port0/rx_lane2[14]``
     - -63.6 at a top register's scan input
   * - top transmit lanes, output hold in shift at SS, FF (ps)
     - -141.8, -112.4 (512 of 512 ends)
     - +376.8, +201.8
   * - flat, receive lanes, setup at SS in full (ps)
     - -98.7 (256 ends a port)
     - no lane in the worst paths; each receive clock's worst end +107.5 or an
       internal reset
   * - flat, receive lanes, hold at FF in full (ps)
     - above +54.1, the tenth worst path across an edge
     - +29.6

The partition's sign-off figures are from ``signoff run --only slack,electrical,sdc`` on
that build (SIGNOFF PARTIAL, 3 checks run and passed): slack passed
54 of 54 items, electrical 19 of 19 and sdc, which holds the lane budgets against the pin,
34 of 34. Its setup at SS in shift is +627.7 ps (``scan_en``), its hold at SS +36.5 ps and its
output hold in shift at FF +37.0 ps.

The top's rows after the change come from its global-route database with placement
parasitics (flow reports ``route_global.*``, flat timing on the same
database). The transmit lanes' output hold in shift was measured
on that same database with the constraints before and after the change. The flat figure
before is from ``build/targets`` of the clean build (``signoff/pending``, ``top_flat``).

The top's hold repair at global route grew in the core clock domain instead. Its first hold
repair there met -269.3 ps on scan inputs of the ingress entries (``g_ingress[1]`` to
``g_ingress[3]``, about 70 ps of core clock skew between the entries), against -77.6 ps before,
and added 11,512 buffers there. This follows the core tree and the scan order of each
build, and is the skew across the hierarchy that stays open.

What was not run
----------------

- The top's detailed route left 304 violations in the band above ``u_port2`` (x 340 to
  360 um, y 80 to 120 um), against none before, and 13 wiring faults once allowed to go on
  with ``ROUTE_DRC_ALLOWED=400``. The incremental global route after the repairs had left an
  overflow of 20,363 on 65,544 nets, against 10,258 on 43,953 before. No routed top, ECO or GDS was built after the change, so the
  top's sign-off slack was not run, and its hold buffers after the ECO are not known.
- The flat timing ran on the top's global-route database with placement parasitics, not on
  routed ones, and the clock tree check did not run.

Found on the way
----------------

- The floorplan check's scan part fails on the top's placed and final databases of commit
  9f743b6 alike: its 96 unused scan outputs reach their tie cells through output buffers,
  and the check asks for the tie cell on the pin's net.
- ``p3_tx_lane0[14]`` carried a ``max_length`` repeater ahead of its port buffer on that final
  database, which the lane check now fails on.
