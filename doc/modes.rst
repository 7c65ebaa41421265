Tulcana-LLE modes: skew, insertion and crossings
================================================

The block closes timing in three modes on one layout. ``full`` runs every port clock at
1.125 GHz, ``half`` runs the port clocks at 562.5 MHz, and ``shift`` replaces every clock
by the tester's 200 MHz ``scan_clk``. The core clock is 1.125 GHz in ``full`` and ``half``.
Each mode has its own constraints (``constraints/LEVEL.MODE.sdc``), which select the clock
multiplexer legs by case analysis. Figures below are at SS with the sign-off's 5% derates
unless a corner is named, and name the run that measured them.

Clock trees
-----------

Each partition has three trees. The receive and transmit trees start at the output of
their glitch-free multiplexer (``u_rx_clkmux``, ``u_tx_clkmux``), so one tree serves the
full-rate, half-rate and scan clocks. The core tree starts at the partition's ``core_clk``
pin. At the top, ``core_clk`` leaves the top's scan multiplexer and reaches every top
register, every macro clock pin and the ``core_clk`` pin of each partition, where the
partition's own core tree continues.

.. list-table:: Partition clock trees at SS, from the clock's source pin (``scripts/clock_tree.tcl`` on the routed partition, commit 1cb32e4)
   :header-rows: 1

   * - tree
     - full: insertion, skew
     - half: insertion, skew
     - shift: insertion, skew
     - target
   * - receive, multiplexer included
     - 275.2 ps, 29.4 ps
     - 275.8 ps, 30.5 ps
     - 258.9 ps, 26.3 ps
     - 350 ps, 80 ps
   * - transmit, multiplexer included
     - 248.6 ps, 19.9 ps
     - 247.3 ps, 20.9 ps
     - 230.7 ps, 16.8 ps
     - 350 ps, 80 ps
   * - core, from the partition pin
     - 128.1 ps, 17.5 ps
     - 128.1 ps, 17.5 ps
     - 128.1 ps, 17.5 ps
     - share of the top's 600 ps and 100 ps

Insertion is the latest arrival at a register, and skew the latest late arrival less the
earliest early arrival, with the derates taken out. At the fast corner the worst port tree
insertion is 156.2 ps and the worst skew 18.7 ps. The sign-off's port skew at the port
registers was at most 4.6 ps in every mode and corner (its clocks check, commit 1cb32e4).
The partition's slow view gives the top 101 to 154 ps for the core tree, depending on the
input slew, and the top balances its registers and macros against that.

In ``shift`` the core tree and the two port trees are driven from ``scan_clk`` through
different paths (the core clock through the top's scan multiplexer, the port clocks through
each partition's multiplexers), and they differ by up to about 180 ps before repair. The
crossings between them are ordinary timed paths in this mode, so hold repair pads them.
This costs about 3,700 hold buffers in each partition (4% of its area).

Crossings
---------

In ``full`` and ``half`` the core clock and the eight port clocks are asynchronous to each
other. Every crossing uses one of the schemes below, and the sign-off's crossings check
verifies the synchronizer and qualified ones on the final netlist (17 of 17 items at
commit 1cb32e4).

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

The top's core tree, its balance against the partition pins and the flat figures across
the hierarchy are measured by ``make targets TARGET_STAGE=final`` and the top's sign-off.
Neither has run on a routed top yet, because the top's detailed routing still ends with
two violations (see the README).
