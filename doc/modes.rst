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

.. list-table:: Partition clock arrival at the registers, SS (sign-off clocks check, commit c031b03)
   :header-rows: 1

   * - clock
     - full
     - half
     - shift
     - target
   * - ``rx_clk``, from the PHY pin, multiplexer included
     - 234 to 289 ps
     - within 2 ps of full
     - from ``scan_clk``, within the 105 to 272 ps of all trees
     - 350 ps insertion, 80 ps skew
   * - ``tx_clk``, from the PHY pin, multiplexer included
     - 217 to 261 ps
     - within 2 ps of full
     - as above
     - 350 ps insertion, 80 ps skew
   * - ``core_clk``, from the partition pin
     - 105 to 135 ps
     - as full
     - as above
     - part of the top's 600 ps

The spread of each range includes the derates; the tree builder's own skew was 2 to 8 ps.
The sign-off's port skew at the port registers was at most 4.6 ps in every mode and
corner. The partition's slow view gives the top 101 to 154 ps for the core tree, depending
on the input slew, and the top balances its registers and macros against that.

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
commit c031b03).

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
the hierarchy are measured by ``make targets TARGET_STAGE=final`` and the top's sign-off;
their results are given in the README with the run that produced them.
