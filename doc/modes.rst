Tulcana-LLE modes: skew, insertion and crossings
================================================

The block closes timing in three modes on one layout. ``full`` runs every port clock at
1.125 GHz, ``half`` runs the port clocks at 562.5 MHz, and ``shift`` replaces every clock
by the tester's 200 MHz ``scan_clk``. The core clock is 1.125 GHz in ``full`` and ``half``.
Each mode has its own constraints (``constraints/LEVEL.MODE.sdc``), which select the clock
multiplexer legs by case analysis. Figures below are at SS, without derates, unless a corner is
named, and name the run that measured them. They come from release 1.0 (the build of
d90cf28); the clock tree and flat timing figures of release 1.1 (the build of 3d23741) and
of the current build, relF, are in ``runs/release.rst``.

Clock trees
-----------

Each partition has three trees. The receive and transmit trees start at the output of
their glitch-free multiplexer (``u_rx_clkmux``, ``u_tx_clkmux``), so one tree serves the
full-rate, half-rate and scan clocks. The core tree starts at the partition's ``core_clk``
pin. At the top, ``core_clk`` leaves the top's scan multiplexer and reaches every top
register, every macro clock pin and the ``core_clk`` pin of each partition, where the
partition's own core tree continues.

.. list-table:: Partition clock trees at SS, from the clock's source pin (``scripts/clock_tree.tcl`` on the routed partition of the release run of d90cf28)
   :header-rows: 1

   * - tree
     - full: insertion, skew
     - half: insertion, skew
     - shift: insertion, skew
     - target
   * - receive, multiplexer included
     - 275.7 ps, 27.0 ps
     - 275.7 ps, 28.1 ps
     - 257.9 ps, 23.9 ps
     - 350 ps, 80 ps
   * - transmit, multiplexer included
     - 259.4 ps, 19.0 ps
     - 260.4 ps, 20.1 ps
     - 240.8 ps, 15.9 ps
     - 350 ps, 80 ps
   * - core, from the partition pin
     - 143.2 ps, 18.8 ps
     - 143.2 ps, 18.8 ps
     - 143.2 ps, 18.8 ps
     - share of the top's 600 ps and 100 ps

Insertion is the latest arrival at a register, and skew the latest late arrival less the
earliest early arrival, with the derates taken out. At the fast corner the worst port tree
insertion is 153.7 ps and the worst skew 16.6 ps (receive, half, same run).

In ``shift`` the core tree and the two port trees are driven by the tester's clock through
different paths: the core clock through the top's scan multiplexer, the port clocks through
each partition's multiplexers. The partition's constraints name the clock at its core clock
input ``scan_core_clk`` and the one at its scan and PHY clock inputs ``scan_clk``, one
tester clock with two names, so that the core-side ports count from the core registers'
mean arrival and the scan and PHY-side ports from the port trees'. The paths between the
trees are ordinary timed paths in this mode, and hold repair pads them.

Crossings
---------

In ``full`` and ``half`` the core clock and the eight port clocks are asynchronous to each
other. Every crossing uses one of the schemes below, and the sign-off's crossings check
verifies the synchronizer and qualified ones on the final netlist (17 of 17 items in the
partition's whole run and 12 of 12 in the top's, the release run of d90cf28). In
``shift`` the partition's constraints name the tester's clock twice (``scan_clk``,
``scan_core_clk``), and its configuration lists the two as related clocks.

.. list-table::
   :header-rows: 1

   * - crossing
     - scheme
     - timing constraint
   * - request FIFO published pointer (receive to core), read pointer (core to receive)
     - Gray code, two-flop synchronizer
     - ``set_max_delay`` of the shorter period, no hold check
   * - request FIFO entries
     - read only after the published pointer has crossed
     - as above
   * - result FIFO write pointer and run-break bits (core to transmit), read pointer and freed count (transmit to core)
     - Gray code, two-flop synchronizer
     - as above
   * - released count and next expected sequence number (core to transmit)
     - Gray code, two-flop synchronizer
     - as above
   * - receive side aligned, into the transmit status word
     - single bit, two-flop synchronizer
     - one port period
   * - ``TX_CFG`` copy
     - frozen core-side register, frozen flag synchronized, packer held in reset until loaded
     - core-to-transmit bound
   * - ``RX_CFG.crc_check``
     - one bit copied at the receive reset's release
     - two core periods
   * - resets
     - asserted asynchronously, released through a synchronizer in each domain; a FIFO side takes the AND of both sides' resets
     - one core period from the pins
   * - rate selects
     - two falling-edge stages in each multiplexer leg
     - one core period from the pins

In ``half`` the port periods double and the same bounds apply with the shorter period
(the core's). In ``shift`` every clock is ``scan_clk``, so every crossing is a synchronous
path timed at 5 ns, and the resets reach the registers from the pins through the
synchronizers' scan bypass.

Top level
---------

The figures below come from ``make targets TARGET_STAGE=final`` in the release run of d90cf28 (both
levels), at SS without derates. The top rows time each partition by its view,
the flat rows take both levels' netlists and extracted wires together.

.. list-table::
   :header-rows: 1

   * - tree
     - level
     - insertion
     - skew
     - target
   * - ``core_clk`` (full, half)
     - top
     - 412.1 ps
     - 80.6 ps
     - 600 ps, 100 ps
   * - ``core_clk`` (full, half)
     - flat
     - 403.2 ps
     - 68.8 ps
     - 600 ps, 100 ps
   * - ``scan_clk`` through the core tree (shift)
     - top, flat
     - 533.3 ps, 524.4 ps
     - 84.4 ps, 72.6 ps
     - 100 ps skew
   * - ``pP_rx_clk``, top pin to the partition's pin
     - top
     - 324.2 ps
     - 61.4 ps
     - 350 ps, 80 ps
   * - ``pP_rx_clk``, top pin to the partition's registers
     - flat
     - 293.7 ps
     - 28.8 ps
     - 350 ps, 80 ps
   * - ``pP_tx_clk``, top pin to the partition's pin
     - top
     - 307.8 ps
     - 53.3 ps
     - 350 ps, 80 ps
   * - ``pP_tx_clk``, top pin to the partition's registers
     - flat
     - 278.4 ps
     - 20.7 ps
     - 350 ps, 80 ps

Every figure meets its target. The core tree's earliest sink is ``u_port1``'s ``core_clk`` pin at
331.6 ps and its latest ``u_port3``'s at 412.1 ps. At the fast corner the core tree's skew
is 53.4 ps at the top (54.5 ps in shift, same run).

In ``shift`` each partition's port trees take ``scan_clk`` from its ``scan_clk`` pin, which
the top delays to match its ``core_clk`` pin, and then through the multiplexer and the port
tree. Flat, they reach their registers at 548 to 655 ps at SS, against 452 to 524 ps on the
core tree (same run). The top does not see this, since it times each partition by its view.
Flat timing does, and passes in shift: setup +271.3 ps at SS, hold +1.6 ps at FF,
the worst inside ``u_port0``. Two things at the top's flow keep it so
(``runs/flat_shift.rst``, sixth pass): the route from ``scan_en`` to the partitions is
bounded by the 500 ps that their budget leaves it, and the route stage pads the tester
outputs and the scan inputs into the partitions to 10 ps of hold on a flat reading, since
the top counts the tester's reference from the mean over its own registers and the whole
block from the mean over both levels'.
