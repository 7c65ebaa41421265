Tulcana-LLE integration
=======================

Tulcana-LLE (``lle_top``) is a hard macro of 647 x 173 um that holds four copies of the port
partition ``lle_port`` in a row along its PHY edge and the request queues, reorder buffers and
replay buffers in a band above them. It routes M1 to M7, and its supply grid ends in a mesh on
M8 and M9 that the chip feeds from bumps. This note lists what the chip must provide and what it
may expect. Ports, formats and the outcome of every request are given in doc/interface.rst,
the clock structure and every budget in doc/plan.rst, and the figures of each mode in
doc/modes.rst.

Pins
----

Every pin is on the die edge, on M5 (vertical) on the south and north edges. No pin is on the
east or west edge.

.. list-table::
   :header-rows: 1

   * - interface
     - pins
     - edge
     - placement
   * - PHY, port P
     - ``pP_rx_clk_full``, ``pP_rx_clk_half``, ``pP_tx_clk_full``, ``pP_tx_clk_half``,
       ``pP_rx_half_rate``, ``pP_tx_half_rate``, ``pP_rx_rst_n``, ``pP_tx_rst_n``,
       ``pP_rx_lane0`` to ``pP_rx_lane7``, ``pP_tx_lane0`` to ``pP_tx_lane3``
     - south
     - each pin right below the matching pin of ``u_portP``, so the four ports repeat at the
       partitions' step
   * - engine E
     - ``engE_req_*``, ``engE_rsp_*``, ``engE_rst_n``
     - north
     - over the queue group of engine E, in bit order
   * - scan, port P
     - ``scan_in[24*P+23:24*P]``, ``scan_out[24*P+23:24*P]``
     - north
     - over the east end of ``u_portP``
   * - control and top scan
     - ``core_clk``, ``core_rst_n``, ``scan_clk``, ``scan_mode``, ``scan_en``,
       ``scan_in[127:96]``, ``scan_out[127:96]``
     - north
     - over the channel at the middle of the die

Every input meets one buffer inside the macro and every output leaves one, so the pin
capacitance and drive are those of the kit's buffers. The timing of each pin is in the macro's
Liberty views (see Hand-off views).

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - frequency
     - note
   * - ``core_clk``
     - chip PLL
     - 1.125 GHz
     - one tree for the top and the core side of every partition
   * - ``pP_rx_clk_full``, ``pP_tx_clk_full``
     - PHY of port P
     - 1.125 GHz
     - asynchronous to ``core_clk`` and to each other
   * - ``pP_rx_clk_half``, ``pP_tx_clk_half``
     - PHY of port P
     - 562.5 MHz
     - asynchronous to ``core_clk`` and to each other
   * - ``scan_clk``
     - tester
     - 200 MHz
     - shift only

Each direction of each port has its own glitch-free multiplexer in its partition, which
selects the full-rate or the half-rate clock, and ``scan_clk`` in scan mode. The multiplexer
output feeds that direction's tree. Both PHY clocks of a direction must run whenever its
rate select changes. While a direction's reset is asserted its multiplexer holds the
direction's clock low.

Rate select and retrain
-----------------------

The rate selects (``pP_rx_half_rate``, ``pP_tx_half_rate``) are asynchronous inputs, 1 for
half rate. They change only at link retrain, with traffic stopped on the link and both clocks
of the direction running, and then stay unchanged for at least 16 full-rate cycles. A retrain
runs as follows:

#. The host stops sending bursts, and the chip stops the link's traffic.
#. The chip changes the rate select of each direction that changes rate.
#. After 16 full-rate cycles, the host sends at least 4 alignment beats, and the receive side
   aligns again.
#. Traffic resumes. The transmit side's first beats at the new rate are at least 4 alignment
   beats, before its next burst. A burst that the old clock started in its last pulses after
   the change ends at the new rate before them.

A retrain needs no reset. The chip may instead hold the direction's reset while it changes the
rate select; the direction then restarts as after that reset.

The multiplexer switches without a pulse shorter than half the faster period. Its simulation
with inputs at random phase over 1,000 selects is run by ``tests/clkmux/run.sh``.

Resets
------

Each reset is low active, asserted asynchronously and released through a synchronizer in its
own domain, so the chip may release it at any time. No order between the resets is
required, since each crossing FIFO stays empty until both of its sides are out of reset. While a domain is in reset, no port of that domain accepts or offers a
transfer. The effect of each reset on traffic and credits is given in doc/interface.rst
(Resets).

.. list-table::
   :header-rows: 1

   * - reset
     - domain
     - the clock must run
   * - ``core_rst_n``
     - the top and every partition's core side
     - from the release on. ``engE_rst_n`` and ``engE_rsp_ready`` rise at its third edge
   * - ``pP_rx_rst_n``
     - receive side of port P
     - from the release on. The multiplexer holds the clock low while the reset is asserted
   * - ``pP_tx_rst_n``
     - transmit side of port P
     - from the release on, as for the receive side

A reset of one PHY direction alone is a normal event (link retrain or a
lost link) and leaves every other port in traffic.

Engine reset and the engines' obligations
-----------------------------------------

``engE_rst_n`` falls at the first core clock edge after ``core_rst_n`` is asserted and rises
at the third edge after it is released. While it is low the engine must drop every request
and result that it holds and offer no result. An engine must return exactly one result for
every request that it takes, with the port and context of that request, in any order and
with any latency. It may hold ``engE_req_ready`` low for any time. ``engE_rsp_valid`` and
its payload must stay unchanged until the top takes the result.

Supply
------

The macro has one supply pair, VDD and VSS, with its pins on M9. The grid ends in a mesh of
0.48 um straps on M8 and M9, VDD and VSS alternating at 0.52 um, so each net holds 46% of
both layers. The chip must place its bumps on a 40 um array of 16 columns and 4 rows over the
die, VDD and VSS alternating like a checkerboard, each with a pad of at least 16 um. The
columns are centred on the die (x = 23.7 um to 623.7 um) and the rows stand 14 um above
centre (y = 40.5 um to 160.5 um), so the top row lies over the engine queues, which draw the
most current. The floorplan writes the feed points that the sign-off uses
(``build/lle_top/bumps.toml``, committed as ``signoff/lle_top.bumps.toml``). The static IR
drop budget of 3% per rail is shared as 2% for the top's own grid and 1% inside each
partition, and the chip's grid above the bumps is not in it.

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - interface
     - budget at the pins
     - reference
   * - PHY receive and transmit lanes
     - 35% of the port period outside the macro (311 ps at full rate, 622 ps at half rate)
     - the PHY clock's edge at its own pin (doc/plan.rst, Lane reference)
   * - engine interfaces
     - 45% of the core period outside the macro (400 ps)
     - the mean ``core_clk`` arrival at the top's registers
   * - every port in scan shift
     - 40% of the scan period (2.0 ns) outside the macro
     - the tester's scan clock

Scan
----

``scan_mode`` high selects ``scan_clk`` for every clock and the reset inputs for every reset.
``scan_en`` high shifts. There are 128 chains: ``scan_in[24*P+23:24*P]`` and the matching
``scan_out`` bits carry the 24 chains of ``u_portP``, and bits 96 to 127 the top's own chains.
Every chain inverts at each stage, since the kit's scan flop has only an inverting output.
The chains are at most about 420 flops long. ``scan_mode`` must be static in each test, and
the tester drives ``scan_en`` and the chain inputs with the budget above.

Hand-off views
--------------

``make handoff`` writes the views of each level into one folder, with a manifest of the
commit and stage that each came from: the GDS, the LEF, a Liberty view and a SPEF for each
corner (SS, TT, FF) and the SDC of each mode (full, half, shift).

Known limits
------------

Release 1.1 is the build of commit 3d23741 by its release run (``runs/release.rst``), in
which both levels gave SIGNOFF PASS in all three modes and the project's own target checks,
flat timing of both levels together among them, passed. ``signoff/pending`` lists nothing.
The register files have typical-only abstract views, so timing, power and drop figures that
depend on them are estimates. The partition's scan inputs are timed in shift only by flat
timing, since its views hold ``scan_en`` at 0: an integration that rebuilds the top must pad
them as ``flow/lle_top/shift_hold.tcl`` does (``doc/plan.rst``, Top-level flow).
