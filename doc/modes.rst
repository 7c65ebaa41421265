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

.. list-table:: Partition clock trees at SS, from the clock's source pin (``scripts/clock_tree.tcl`` on the routed partition, commit aba5c14)
   :header-rows: 1

   * - tree
     - full: insertion, skew
     - half: insertion, skew
     - shift: insertion, skew
     - target
   * - receive, multiplexer included
     - 278.3 ps, 27.1 ps
     - 277.9 ps, 28.2 ps
     - 246.7 ps, 23.9 ps
     - 350 ps, 80 ps
   * - transmit, multiplexer included
     - 265.1 ps, 19.3 ps
     - 265.2 ps, 20.4 ps
     - 234.5 ps, 16.2 ps
     - 350 ps, 80 ps
   * - core, from the partition pin
     - 130.5 ps, 19.3 ps
     - 130.5 ps, 19.3 ps
     - 130.5 ps, 19.3 ps
     - share of the top's 600 ps and 100 ps

Insertion is the latest arrival at a register, and skew the latest late arrival less the
earliest early arrival, with the derates taken out. At the fast corner the worst port tree
insertion is 156.0 ps and the worst skew 16.7 ps. The sign-off's clocks check passed 27 of
27 items at commit aba5c14, port skew at the port registers included.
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

The figures below come from ``make clock-tree TARGET_STAGE=final`` on the routed top built
from commit c620904 (``ROUTE_DRC_ALLOWED=20``, ``ECO_REPAIR=0``, see ``runs/top_routing.rst``)
and the partition of commit aba5c14, at SS without derates. The flat rows take both levels'
netlists and extracted wires together.

.. list-table::
   :header-rows: 1

   * - tree
     - level
     - insertion
     - skew
     - target
     - result
   * - ``core_clk`` (full, half)
     - top and flat
     - 427.9 ps
     - 144.4 ps
     - 600 ps, 100 ps
     - skew missed
   * - ``scan_clk`` through the core tree (shift)
     - top and flat
     - 571.8 ps
     - 149.3 ps
     - 100 ps skew
     - skew missed
   * - ``pP_rx_clk``, top pin to the partition's registers
     - flat
     - 310.6 ps
     - 27.8 ps
     - 350 ps, 80 ps
     - met
   * - ``pP_tx_clk``, top pin to the partition's registers
     - flat
     - 292.2 ps
     - 20.1 ps
     - 350 ps, 80 ps
     - met

The core tree's earliest sink is a register file's clock pin (``u_rob2.u_ram.u_macro/wclk``
at 283.5 ps) and its latest an ingress flop behind a clock gate (427.9 ps). The register
files hang on buffers fed from the net of the nearest leaf buffer, which now puts them about
one buffer ahead of the flops. At the fast corner the core tree's skew is 98.9 ps.

In ``shift`` each partition's port trees take ``scan_clk`` from its ``scan_clk`` pin, which
the top delays to match its ``core_clk`` pin, and then through the multiplexer and the port
tree. Flat, they reach their registers at 627 to 670 ps at SS, against 423 to 572 ps on the
core tree. The top does not see this, since it times each partition by its view. Flat,
``scan_en`` into the partitions' scan enables missed setup by up to 325.7 ps at SS, because
the partitions' ``scan_en`` pins hung on the top's own scan enable tree, which repair had
lengthened to 0.9 to 1.45 ns from the pin (``runs/flat_shift.rst``). The tester outputs missed
hold by up to 21 ps at FF (engine request outputs).
