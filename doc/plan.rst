Tulcana-LLE implementation plan
===============================

Tulcana-LLE is the four-port lookup-link endpoint of a network search processor. Each port
receives search requests from a host over eight PHY lanes, the top queues them for four
search engines, puts the results back in request order and returns them to the host over
four lanes. The block is built in ASAP7 at 1.125 GHz as one top level (``lle_top``) and one
hardened partition (``lle_port``) that is placed four times. It is closed in three modes:
full rate, half rate and scan shift. This plan is the block's specification together with
its floorplan, clocking and budgets. The link formats, ports and registers are specified in
the interface document (doc/interface.rst), and the review of this plan is kept in
doc/design_review.rst.

Every figure below that does not name a run is derived here. Figures that come from the
fakeregfile views rest on a typical-only, abstract SRAM model and are estimates.

Function
--------

Each port partition deskews 8 PHY lanes of 32-bit words and checks the burst CRC-24. It
unpacks requests (a 32-bit header and a key of 2 to 9 32-bit segments, packed back to
back) into 320-bit requests, which cross to the core clock. Its transmit side packs 64-bit
results onto 4 lanes with a burst CRC and returns credits. The top queues requests for
four search engines (64 entries each, in five 64x64 two-port macros per engine). It writes
results into per-port reorder buffers by 7-bit context, releases them in order, and keeps
each port's last 128 results for replay after a host-reported CRC error (one 128x64
two-port macro per port for each buffer). Configuration arrives as in-band requests of
reserved types.

Each port takes 8 lane words per port cycle, which is one request a cycle for keys of up to
7 segments, and releases one result per core cycle. The deskew depth (``DESKEW_DEPTH``) is 3
words per lane, where 4 were planned and 3 to 6 are accepted. It sets the tolerated lane skew,
not the throughput.

Levels and units
----------------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - planned cells
     - synthesized cells
     - routed cells
     - macros
   * - top
     - ``lle_top``
     - one
     - 17,000
     - 44,997
     - 103,450
     - 20 ``fakeregfile_64x64``, 8 ``fakeregfile_128x64``
   * - partition
     - ``lle_port``
     - ``u_port0`` to ``u_port3``
     - 26,000 each
     - 29,856 each
     - 37,444 each
     - none

The synthesized and routed counts come from the clean build of commit 2e60627 at
``DESKEW_DEPTH`` 3, without fill, taps and end caps. The top's counts leave out the
partitions. Synthesis and Size and timing split them by unit and give the reasons for the
difference from the plan. Layout adds the cells below, as ``make layout-cells`` (commit
314191f) counts them in the routed DEF by the names that each step gives its cells.

.. list-table:: Cells added by layout (build of commit 2e60627)
   :header-rows: 1

   * - step
     - partition
     - top
   * - synthesized netlist
     - 29,856
     - 44,997
   * - removed by layout
     - -169
     - -250
   * - input, output and clock pin buffers
     - 854
     - 3,089
   * - clock trees
     - 250
     - 574
   * - timing and design repair
     - 2,875
     - 33,286
   * - hold repair
     - 3,339
     - 20,954
   * - scan enable trees and scan buffers
     - 424
     - 575
   * - tie cells
     - 15
     - 225
   * - routed
     - 37,444
     - 103,450
   * - cell area, synthesized and routed (um2)
     - 5,224 and 6,608
     - 6,878 and 13,025

The partition grows by a quarter, mostly in hold and timing repair. The top more than
doubles, because its timing and design repair adds 33,286 cells and its hold repair 20,954,
more than the top has flip-flops.

.. list-table:: Partition units
   :header-rows: 1

   * - unit
     - clock
     - function
   * - ``lle_clkmux`` (two)
     - each input
     - Glitch-free selection of full rate, half rate or scan clock, one for receive and one for transmit
   * - ``lle_rx_deskew``
     - rx_clk
     - Input registers for 8 lanes, a buffer of ``DESKEW_DEPTH`` words per lane, alignment of all lanes on the alignment word
   * - ``lle_rx_crc``
     - rx_clk
     - Burst CRC-24 over 256 bits a cycle, in two stages
   * - ``lle_rx_unpack``
     - rx_clk
     - Header decode, segment crossbar (10 outputs, each from 16 candidates of the current and previous beat), 320-bit request assembly
   * - ``lle_req_cdc``
     - rx_clk, core_clk
     - Asynchronous FIFO of requests (320 bits, 16 entries) that publishes a burst only after its CRC passed
   * - ``lle_req_out``
     - core_clk
     - Sequence check, boundary register and credit count toward the top's ingress FIFO
   * - ``lle_rsp_cdc``
     - core_clk, tx_clk
     - Asynchronous FIFO of results (16 entries) with its freed entries returned to the top
   * - ``lle_credit_cdc``
     - core_clk, tx_clk
     - Cumulative released count and next expected request sequence, in Gray code
   * - ``lle_tx_pack``
     - tx_clk
     - Results onto 4 lanes, credit and error bursts, burst CRC-24, alignment and idle beats

.. list-table:: Top units
   :header-rows: 1

   * - unit
     - function
   * - ``lle_ingress`` (four)
     - Boundary register, request FIFO of 4 entries with credits to the partition, context check
   * - ``lle_dispatch``
     - Rotating assignment: in core cycle t, port p may write only engine (p + t) mod 4
   * - ``lle_engine_queue`` (four)
     - 64 entries of 320 bits in five ``fakeregfile_64x64``, four 16-entry regions, read round robin
   * - ``lle_result_route``
     - Engine results registered at the far edge, a two-entry buffer and a registered ready per engine
   * - ``lle_result_merge`` (four)
     - Up to four engine results and one configuration completion for its port, one a cycle into the reorder buffer
   * - ``lle_rob`` (four)
     - Reorder buffer in one ``fakeregfile_128x64`` by context, 128 valid flags, in-order release
   * - ``lle_replay`` (four)
     - Replay buffer in one ``fakeregfile_128x64`` by sequence number, and the replay controller
   * - ``lle_cfg``
     - Configuration registers, written and read by in-band requests

SRAMs, clock gates, clock multiplexer cells and synchronizers stand behind wrappers
(``lle_ram_*``, ``lle_icg``, ``lle_sync``, ``lle_rst_sync``).

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - source port (partition / top)
     - full
     - half
     - shift
   * - ``core_clk``
     - ``core_clk`` / ``core_clk``
     - 888.889 ps
     - 888.889 ps
     - replaced by scan_clk
   * - ``rx_clk`` / ``pN_rx_clk``
     - ``rx_clk_full`` or ``rx_clk_half`` / ``pN_rx_clk_full`` or ``pN_rx_clk_half``
     - 888.889 ps
     - 1777.778 ps
     - replaced by scan_clk
   * - ``tx_clk`` / ``pN_tx_clk``
     - ``tx_clk_full`` or ``tx_clk_half`` / ``pN_tx_clk_full`` or ``pN_tx_clk_half``
     - 888.889 ps
     - 1777.778 ps
     - replaced by scan_clk
   * - ``scan_clk``
     - ``scan_clk`` / ``scan_clk``
     - unused
     - unused
     - 5000 ps

In each mode only the selected rate's clock is created for each port and direction, under
the name in the table. No clock is divided inside the block. Setup uncertainty is 3% of
each period (26.7, 53.3 and 150 ps), hold uncertainty is 8 ps, and 5% OCV derates apply at
every corner. The timing targets are met at SS (0.63 V, 100 C), and hold also at FF.

Clock multiplexers
------------------

Each ``lle_port`` contains two clock multiplexers (``lle_clkmux``), one for the receive
clock and one for the transmit clock. A multiplexer selects the PHY clock at full rate
(1.125 GHz, 888.889 ps) or at half rate (562.5 MHz, 1777.778 ps) by ``half_rate``, or the
tester's scan clock (200 MHz) by ``scan_mode``. The core clock passes through a single
scan multiplexer (``lle_clk_scanmux``) at the top's clock entry. Both are built from kit
cell instances, which synthesis keeps with their names, so that constraints can refer to
them.

.. list-table:: ``lle_clkmux`` ports
   :header-rows: 1

   * - port
     - dir
     - description
   * - ``clk_full``
     - in
     - PHY clock at full rate
   * - ``clk_half``
     - in
     - PHY clock at half rate
   * - ``scan_clk``
     - in
     - Scan clock
   * - ``rst_n``
     - in
     - Low active, asynchronous. Closes both functional legs
   * - ``half_rate``
     - in
     - Rate select, asynchronous, 1 for half rate
   * - ``scan_mode``
     - in
     - Static test mode. Selects ``scan_clk``
   * - ``clk_out``
     - out
     - Selected clock
   * - ``half_en``
     - out
     - Half-rate leg enable. Changes only while ``clk_out`` is stopped between the legs

The multiplexer has a full-rate leg, a half-rate leg and a scan leg. Each functional leg
is a clock gate whose enable comes from a two-stage synchronizer clocked on the falling
edge of that leg's clock. The two legs are cross-coupled, so a leg asks to open only
while the other leg's enable is low::

   full_req = ~half_rate & ~half_en & ~scan_mode
   half_req =  half_rate & ~full_en & ~scan_mode

Because the enable changes just after a falling edge, it reaches the gate's latch while
the latch is transparent, half a period ahead of the next rising edge, and a leg always
opens and closes on a whole low phase. The kit has no falling-edge flip-flop with a clear,
so each stage is a DFFASRHQNx1 clocked by the inverted leg clock. Stage 1 is cleared and
stage 2 is set by ``rst_n``, which makes both enables low in reset because QN inverts at
each stage.

.. list-table:: ``lle_clkmux`` cells
   :header-rows: 1

   * - instance
     - cell
     - function
   * - ``u_rate_inv``
     - INVx1
     - Inverted ``half_rate`` for the half-rate request
   * - ``u_full_req``, ``u_half_req``
     - NOR3x1
     - Leg requests (``full_req``, ``half_req``)
   * - ``u_full_clk_inv``, ``u_half_clk_inv``
     - INVx2
     - Inverted leg clocks for the synchronizers
   * - ``u_full_stage1``, ``u_full_stage2``
     - DFFASRHQNx1
     - Full-rate synchronizer, output ``full_en``
   * - ``u_half_stage1``, ``u_half_stage2``
     - DFFASRHQNx1
     - Half-rate synchronizer, output ``half_en``
   * - ``u_full_icg``, ``u_half_icg``
     - ICGx1
     - Leg gates, outputs ``full_gclk`` and ``half_gclk``
   * - ``u_or``
     - OR2x2
     - Joins the functional legs (``func_clk``)
   * - ``u_scan_inv``
     - INVx1
     - Inverted ``scan_mode``
   * - ``u_scan_mux``
     - AO22x2
     - Scan leg. Passes ``func_clk`` when ``scan_mode`` is 0 and ``scan_clk`` when it is 1

A change from full to half rate runs as follows. When ``half_rate`` rises, ``full_req``
falls at once. The full-rate synchronizer takes it on the next two falling edges of
``clk_full``, and ``full_en`` falls in a low phase, after the last full-rate pulse
has ended. ``half_req`` then rises, the half-rate synchronizer takes it on two falling
edges of ``clk_half``, and the first half-rate pulse leaves at the following rising edge.
The change from half to full rate is the mirror image. ``clk_out`` stays low between the
last pulse of the old clock and the first of the new one for at least 1.5 periods of the
new clock.

.. list-table:: Worst-case switching time
   :header-rows: 1

   * - change
     - time
     - core cycles
   * - Full to half rate, 2 periods of ``clk_full`` and 2.5 of ``clk_half``
     - 6.22 ns
     - 7.0
   * - Half to full rate, 2 periods of ``clk_half`` and 2.5 of ``clk_full``
     - 5.78 ns
     - 6.5
   * - Either change, with a late-resolving first stage in both synchronizers
     - 8.89 ns
     - 10.0
   * - Release of ``rst_n`` to the first pulse, 2.5 periods of the selected clock
     - 2.22 ns (full), 4.44 ns (half)
     - 2.5 (full), 5.0 (half)

``half_rate`` must stay unchanged for at least 16 core cycles (14.2 ns) after each change,
which covers the worst case above. A change back while a switch is still under way can
let both legs open at once, and the joined output then carries short pulses. The
interface allows rate changes only at link retrain, with both clocks of the direction
running, which meets this rule by a wide margin.

``scan_mode`` drives the select of ``u_scan_mux``, so ``scan_clk`` alone reaches
``clk_out`` whatever the PHY clocks do. It also removes both requests, and each
functional leg closes after two falling edges of its own clock if that clock runs. When
``scan_mode`` falls, the selected leg opens through its synchronizer as it does after
reset. A leg whose clock did not run during scan mode may still be open, and then passes
its clock as soon as ``scan_mode`` falls. The scan multiplexer has no handshake, so
``scan_mode`` must change only while ``clk_out`` and ``scan_clk`` are both low, as in the
tester's set-up sequence. The synchronizer flip-flops of the multiplexer are not on the
scan chains. ``lle_clk_scanmux`` uses the same INVx1 and AO22x2 pair (``u_scan_inv``,
``u_scan_mux``) on ``core_clk``.

``rst_n`` of each multiplexer is the raw reset of its direction (``rx_rst_n`` or
``tx_rst_n``). Its assertion closes both legs at once without a short pulse, because
each gate's latch holds its enable through a high phase that is under way. ``clk_out``
stays low during reset, and the domain's reset synchronizer is released two
``clk_out`` cycles after the clock starts.

A switch needs both PHY clocks, because the old leg closes only on a falling edge of its
own clock. If the clock of the open leg stops, the enables hold, ``clk_out`` stays at the
level where that clock stopped and a rate change does not complete. Asserting ``rst_n``
clears both enables without a clock. A leg whose clock stopped low is then closed, and
after release the selected leg opens on its own clock alone. A clock that stopped high
keeps its gate's latch closed on the old enable, so ``clk_out`` stays high until that
clock runs again, and only ``scan_mode`` overrides it. With neither clock running after
reset, ``clk_out`` stays low.

The other clocking and reset wrappers are listed below.

.. list-table::
   :header-rows: 1

   * - module
     - contents
   * - ``lle_icg``
     - ICGx1 (``u_icg``). ``test_en`` forces the gate open for scan
   * - ``lle_sync``
     - Two flip-flops (``stage1_q``, ``stage2_q``) on the rising edge, ``WIDTH`` bits, with a synchronous active-high ``rst`` to ``RESET_VALUE``
   * - ``lle_rst_sync``
     - Two DFFASRHQNx1 instances (``stage1_q``, ``stage2_q``) on the rising edge. ``rst_async_n`` clears stage 1 and sets stage 2, so the inverting outputs hold ``rst_sync_n`` low in reset, and the reset is released on two rising edges. In scan mode ``rst_sync_n`` follows ``rst_async_n`` directly (``u_bypass_inv``, ``u_bypass_mux``), so the tester controls the reset. The flip-flops are not on the scan chains

The reset synchronizer is built from kit cells as well, because a cell model clears for as
long as its reset input is low, as the silicon does. An RTL flip-flop with an asynchronous
reset clears in simulation only on a falling edge of the reset or on a clock edge. A port
domain gets no clock in reset, and the reset of ``u_rx_core_rst_sync`` and
``u_tx_core_rst_sync`` includes the partition's ``core_rst_n``, which comes from the top's
synchronizer and can be low from time zero. Built from RTL flip-flops, such a synchronizer
kept its start value through the power-on reset (see Random-start check). Synthesis keeps
the instances with their names, which the scan exclusions and the crossing list use.

In Verilator the kit's cell models let a flip-flop take the new value of another flip-flop
clocked on the same edge, so a reset synchronizer released, and a multiplexer leg opened,
one edge early, and ``+test=deskew`` failed on seeds 2, 4 and 5. The project's own
simulations (``tb/run.sh``, the random-start and crossing reset checks) therefore use
``tests/models/asap7_cells.v``, own models of the eight kit cells that the RTL instantiates.
They update without that race and follow a low set or clear from time zero, as the silicon
does. ``tests/models/run.sh`` checks them, and fails on the kit's models.

``lle_ram_64x64`` and ``lle_ram_128x64`` wrap the macros ``fakeregfile_64x64`` and
``fakeregfile_128x64`` (``u_macro``), with ``clk`` on both ``rclk`` and ``wclk`` and the
write mask tied to all ones. A write takes place at the rising edge with ``wr_en`` high.
``rd_data`` is registered and is valid in the cycle after ``rd_en``, and it holds while
``rd_en`` is low. The Liberty gives no polarity for ``wen_in`` and ``ren_in``, and the
models in ``models/`` take both as active high, as the platform's behavioral model of
``fakeregfile_32x46`` does. In the models, a read of the word that the same edge writes
returns the old data. The macro's views do not define this case, so the RTL must not
rely on it.

The multiplexer simulation (``tests/clkmux/run.sh --seed 1``) runs ``lle_clkmux`` with the
kit's cell models. ``clk_full`` and ``clk_half`` start at random phases, and each of their
phases is stretched by 0.001 to 4 ps at random. ``half_rate`` changes 1,000 times, each
time at least 16 core cycles and up to 20 ns more after the previous change. Between the
changes lie 20 scan visits with ``scan_clk`` at 5 ns and 10 assertions of ``rst_n`` for 2
to 10 ns. The bench fails on any pulse shorter than 444.444 ps, on an output rising edge
that no source rising edge explains, on a rising edge during reset, on a switch slower
than 2 periods of the old clock and 2.5 of the new one (with 80 ps for the stretch), and
on a period other than the selected clock's in the four periods after each switch, scan
visit and reset. ``run.sh --plain`` puts ``tests/cases/plain_clkmux.sv``, a plain
multiplexer without synchronizers, in its place, and must fail.

.. list-table:: Multiplexer simulation, seed 1
   :header-rows: 1

   * - figure
     - ``lle_clkmux``
     - plain multiplexer
   * - Rate changes
     - 1,000
     - 1,000
   * - Scan visits
     - 20
     - 20
   * - Reset assertions
     - 10
     - 10
   * - Output pulses
     - 37,982
     - 42,337
   * - Shortest high pulse
     - 444.446 ps
     - 0.504 ps
   * - Shortest low pulse
     - 444.447 ps
     - 0.224 ps
   * - Pulses under 444.444 ps
     - 0
     - 870
   * - Slowest switch
     - 6,155 ps (6.92 core cycles)
     - 1,778 ps
   * - Result
     - PASS
     - FAIL

The shortest pulses of ``lle_clkmux`` are the stretched half periods of the PHY clocks
themselves. Seeds 1 to 100 pass as well, with a slowest switch of 6,239 ps (7.02 core
cycles, the stretch included).

Receive side and request crossing
---------------------------------

The receive side of ``lle_port`` turns the 8 receive lanes into 320-bit request entries,
holds each burst's entries until its CRC verdict, carries them into the core clock and
passes them to the top under the sequence check and the credit count. It runs in
``rx_clk``, the output of ``u_rx_clkmux``, up to the request FIFO, and in ``core_clk``
from the FIFO's read side on.

.. list-table:: Receive blocks
   :header-rows: 1

   * - block
     - clock
     - function
   * - ``lle_rx_deskew``
     - ``rx_clk``
     - Input registers, lane buffers of ``DESKEW_DEPTH`` words, alignment and lock
   * - ``lle_rx_crc``
     - ``rx_clk``
     - Burst CRC-24 over 256 bits a beat, in two stages
   * - ``lle_rx_unpack``
     - ``rx_clk``
     - Beat framing, header decode, segment crossbar, request register, burst verdict
   * - ``lle_req_cdc``
     - both
     - Asynchronous FIFO of 16 request entries with speculative writes
   * - ``lle_req_out``
     - ``core_clk``
     - Sequence check, credit count, boundary registers ``req_valid`` and ``req_data``

Pipeline
^^^^^^^^

The table counts port clock edges from the edge at which a beat enters the deskew output
register (edge 0). The lane input registers sample the pins directly, and a lane whose
delay is ``d`` reaches the output register ``d + 1`` edges after its input register.

.. list-table:: Receive pipeline at full rate
   :header-rows: 1

   * - edge
     - register
     - logic before it
   * - 0
     - deskew output (beat, lane alignment flags, lock)
     - ``DESKEW_DEPTH``-to-1 word select on each lane
   * - 1
     - crossbar selects, held header, framing state, CRC partial sums
     - lane 0 beat type, header decode on all 8 lanes, one-hot header pick
   * - 2
     - request register, CRC remainder
     - crossbar of 9 slots, each from 9 of the 16 words of the previous and current beat
   * - 3
     - FIFO entry
     - write enable from the one-hot write pointer and the full flag

A request leaves the crossbar in the cycle after the beat that holds its header, so its
segments are found in that beat and the next. The one exception is a request of 9 words
whose header is lane 7. Its last segment is lane 0 two beats on, so the header is held
and the request leaves one beat later, when the crossbar sees the two beats after the
header. No request starts in the beat between, so the crossbar still delivers at most one
request a beat.

The end-of-burst beat, or a beat that breaks a burst, enters the verdict pipeline at
edge 1 (end flag, framing result, CRC field). At edge 2 the verdict register is loaded
with the result of the framing checks and the CRC compare against the remainder of the
last data beat. The FIFO acts on the verdict at edge 3. The last request of a burst is
written at edge 2 counted from its end-of-burst beat, and the first request of the next
burst can be written at edge 5 at the earliest (start beat right after the end beat), so
a verdict never meets a write.

A burst is good when the beat at its end position is clean and carries ``8'hFD`` in the
top byte of lane 0, no header of the burst had a reserved type or a length outside 2 to
9, no request ran past the last data beat, and the CRC matches or ``crc_check`` is 0. A
beat is clean when the link is locked and no lane shows the alignment word. A data beat
that is not clean ends the burst at once as a bad one.

After a good verdict the committed entries are published to the core side one a cycle,
starting at edge 4. Each published entry crosses through the two synchronizer flops of
the write pointer and is seen by ``lle_req_out`` 2 or 3 core cycles later.
``lle_req_out`` decides in the same cycle and loads ``req_valid`` at the next core edge.

Request crossing
^^^^^^^^^^^^^^^^

The FIFO stores entries in flip-flops. Its write side writes every request at the write
pointer as it arrives. A good verdict moves the committed pointer to the write pointer,
and a bad verdict moves the write pointer back to the committed pointer, which drops the
burst's entries. A request that finds the FIFO full is not written and marks its burst
bad. The core side sees only published entries. Because a commit can move the committed
pointer by up to 8 entries, the pointer that crosses (in Gray code) is a separate
published pointer that follows the committed pointer by one step a cycle. A pointer that
jumped by several entries would change several Gray bits at once and could be captured
as a value that was never written.

The read pointer crosses back in Gray code, and the write side registers its decoded
value once more before the full test. This hides free entries for one more cycle and is
counted in the depth below.

A simulation assertion in ``lle_req_cdc`` reports every request that finds the FIFO full.
Two more report a request in the cycle of a verdict and a read of an empty FIFO. Two more,
checked in and out of reset, report an entry shown to the read side that was written before
the last reset of either side, and a read side that shows more entries than are published. A
reset counts from the moment its input is asserted, clock or not. The paths from the FIFO
entries (``rx_clk``) to ``req_data`` (``core_clk``) cross between asynchronous clocks. An
entry is stable from its write until its slot is freed, and it is read only after its
pointer has passed two synchronizer flops, so these paths need only a data path delay limit
of one core period in the constraints.

FIFO depth
^^^^^^^^^^

The densest legal traffic is a stream of bursts of 8 data beats that each carry one short
key, back to back. That is 8 requests in every 10 beats. The core side drains one
request a core cycle while a credit comes back within 4 core cycles of being spent,
because 4 credits then cover the loop. The top returns the credit of an entry that lands
in an empty ingress head as it lands, and the credit can be spent again 3 core cycles
after it was spent.

Count port cycles with equal port and core clocks, from the edge at which the last data
beat of burst ``k`` is in the deskew output (edge 0):

.. list-table:: Entries of two bursts in the write side's view
   :header-rows: 1

   * - event
     - edges
   * - burst ``k`` written
     - -4 to 3
   * - burst ``k`` committed
     - 4
   * - burst ``k`` published, one a cycle
     - 5 to 12
   * - burst ``k`` read at the core side (2 to 3 cycles of synchronizer)
     - 8 to 15
   * - burst ``k`` seen free by the write side (pointer register, 2 synchronizer flops, decode register)
     - 12 to 19
   * - burst ``k + 1`` written
     - 6 to 13

The write side therefore holds up to 8 entries of burst ``k`` and 6 to 8 of burst
``k + 1`` at once, 14 at the most, and the same count repeats for every later pair of
bursts. The 16 entries leave 2 spare for clock phase. An integration simulation of this
traffic, with credits returned 4 core cycles after they were spent and a port clock
0.2% faster than the core clock, reached a peak of 13 entries. At half rate the port
delivers a request at most every 2.5 core cycles and the FIFO stays well below this.
Depth 16 is kept.

The depth does not cover a port whose requests back up from the top. With the 128 context
credits alone, a port could have more requests on their way than its four queue regions
(64 entries), the ingress FIFO (4) and this FIFO (16) hold. When engines stall under full
traffic, the regions of the stalled engines fill, the port dispatches only in the slots of
the engines still running, and its requests back up into this FIFO. The burst that finds
it full is dropped whole, later bursts fail the sequence check, and the host resends from
``next_seq``. The queue limit of doc/interface.rst (Credits) bounds that backlog, and
Queue credits below derives it. The FIFO's assertion checks that a burst that met a full
FIFO is never committed.

Replay requests take no credit, so they must never wait at the top, or a host that keeps
to the credit rule could fill the ingress and this FIFO with them. While a port's transmit
side is held in reset its replay controller cannot send an error entry, and a replay
request outside the window used to wait at the ingress head behind the full error slot.
The error slot, the 4 ingress entries and the 16 FIFO entries held 21 such requests, and
in a bench simulation a burst of them that found the FIFO full was dropped whole. The
controller now takes every replay request as it reaches the ingress head, and merges a
rejected one into an error entry that is still waiting (doc/interface.rst gives the rule).
In ``+test=replay`` 40 such requests during one transmit reset were answered by one error
burst, and no burst was dropped.

Deskew
^^^^^^

Every lane word carries an alignment flag (the word equals ``32'h7E5A_A5E7``) from the
input register on. Word 0 of a lane is its input register and word ``k`` is ``k`` beats
older, up to word ``DESKEW_DEPTH - 1``; the flags are kept further, to word
``DESKEW_DEPTH + 3``. The start of an alignment run on a lane is a set flag whose older
neighbour is clear. Starts are looked for at words 3 to ``DESKEW_DEPTH + 2``, a start at
word ``3 + a`` being ``a`` beats old, so every start of the last ``DESKEW_DEPTH`` beats is
seen, not only the latest.

While the link is not locked, each lane offers its oldest start in that window together
with the flags of the 2 words that follow it. The link locks in the first cycle in which
every lane offers a start and the 2 flags after the starts are the same on all 8 lanes.
Each lane's delay is set to its start's age, so the lane with the latest start has the
shortest delay and the words line up with it. Skew of up to ``DESKEW_DEPTH - 1`` beats is
taken. The output register takes word ``delay`` of each lane with its flag; in the locking
cycle it takes the word by the new age and sets the output lock at once. With the latest
lane's start at word 3 in the locking cycle, that lane's fourth alignment word is in its
input register: that word leaves the output locked, and the beat after it, the earliest in
which the host may start a burst after 4 alignment beats, is taken.

The oldest start, not the latest, because two runs may start fewer beats apart than the
skew: an early lane may show the start of its second run in the cycle in which a late lane
shows its first, and pairing the latest starts would then set every delay wrong by the
runs' distance. The oldest start in the window of the lane that shows its start last is its
first, and the early lanes' matching starts are at most ``DESKEW_DEPTH - 1`` beats older,
so still in the window.

The 2 flags after the starts keep a partial alignment word (the alignment word on some
lanes only) that arrives while the link is not locked from pairing with a run of 2 or more
alignment beats on the other lanes: the lock waits until the partial word has left the
window, at most ``DESKEW_DEPTH`` beats.

While locked, a deskewed beat in which some but not all lanes carry the alignment word
drops the lock in the next cycle. The unpack logic treats that beat as not clean, so a
burst in progress ends as a bad one, and no start-of-burst beat is taken until the link
locks again. In the cycle in which it drops the lock, the output register shows which word
of each lane the partial beat was, and that word and every older one are marked stale on
each lane, by a second bit beside each flag that shifts with it. A stale word is no run
start. The flags themselves stay, so on a lane that the partial beat caught inside a run
(a late lane still carrying the alignment word while the early lanes carry the next beat),
the rest of that run is no start either: each of its words has a flagged older neighbour.
No start from the partial word or from the run it belongs to can then pair with a later
run, and the link locks again on the next run that starts after the partial beat on every
lane, however soon.

Taking run starts rather than every alignment word keeps a run of several alignment
beats (4 after reset) from setting a lane's age by a word inside the run. Looking for them
from word 3 keeps the first word of a run that arrives as the receive reset releases, because
the input registers run without reset. The clock stops in reset, so the flags of the last
words before it stay in the lane buffers. The two edges at which the reset synchronizer
still holds the reset clear every flag behind the first, which already belongs to a new
word, so no run start from before the reset reaches the lock. Before this was done, 15 of
16 receive resets inside an alignment run lost the next burst in ``+test=deskew``.

The unit testbench ``tests/unit/rx_deskew/run.sh`` runs ``lle_rx_deskew`` alone at depths
3 and 6 in both simulators and checks every output beat against the host beat it must
carry. For each skew (none, all lanes equal, each lane latest alone or earliest alone, 40
random skews and 16 random sets of lanes late by ``DEPTH - 1``) it locks after a receive
reset on a run of exactly 4 alignment beats and again after a partial alignment beat and 1
to 8 idle beats, with random traffic in between. It then repeats both locks with an earlier run
of ``r`` alignment beats and ``DEPTH - 1 - r`` idle beats before the 4, for every ``r`` from
1 to ``DEPTH - 2``, so that a late lane shows the first run's start in the cycle in which an
early lane shows the second's. Last, for every skew with unequal lanes, it resets the
receive side inside an alignment run, so that the link locks on that run with equal delays
(or, where the skews differ by 2 or more, with unequal but wrong ones), lets the run go on 3
to 9 beats until its end is a partial beat that drops the lock, and then sends 1 to
``DEPTH`` idle beats and exactly 4 alignment beats; a monitor requires the partial beat and
the drop. In every lock the beat after the fourth alignment beat must be locked and
deskewed.

Resets
^^^^^^

Every flip-flop but the reset synchronizers resets synchronously. ``lle_rst_sync``
releases each reset in its own clock. Each FIFO side takes the AND of both domains'
asynchronous resets, so that either reset empties the FIFO on both sides.

.. list-table:: Resets of the receive side
   :header-rows: 1

   * - reset
     - source
     - clock
     - what it holds
   * - ``rx_rst``
     - ``rx_rst_n``
     - ``rx_clk``
     - Deskew and lock, the ``crc_check`` copy (loaded while asserted)
   * - ``rx_core_rst``
     - ``rx_rst_n`` and ``core_rst_n``
     - ``rx_clk``
     - CRC, unpack, FIFO write side
   * - ``core_rx_fifo_rst``
     - ``rx_rst_n`` and ``core_rst_n``, then the port side's release
     - ``core_clk``
     - FIFO read side
   * - ``core_rst``
     - ``core_rst_n``
     - ``core_clk``
     - Next expected sequence number, credit count, boundary registers

The port clock multiplexers stop ``rx_clk`` and ``tx_clk`` while their port reset is
asserted, so the port side of a FIFO is cleared only by the two edges after release, at
which its reset synchronizer still holds the reset. The core side could leave reset before
that and read the stale port pointer. It therefore stays in reset until it sees, through a
two-flop synchronizer, the port side's own reset synchronizer released. The result FIFO's
core side (and ``rsp_tx_ready`` with it) waits in the same way for the transmit side, and
then for the transmit side's load of ``TX_CFG`` (see Resets and configuration load). The
``crc_check`` copy is loaded at those two edges after release, from ``cfg_rx[0]`` as it
stands then. It is one bit, so a write that lands at that moment gives the old or the new
value, never a mix. A field added to ``RX_CFG`` would need the hold and load of ``TX_CFG``.
The receive lock flag sent to the transmit side is masked by the receive reset synchronizer,
because the flag keeps its last value while the receive clock is stopped.

A receive reset keeps the next expected sequence number, so the host resends from it. The
host must send 4 alignment beats after the reset before its first burst.

Reset crossings
~~~~~~~~~~~~~~~

A reset clears a Gray pointer or count in several bits at once, so the other side of the
crossing must never take it while that side is out of reset. The table shows why this
holds for each reset alone. Nothing in it depends on the ratio of the clocks, so it holds
at both rates.

.. list-table:: Crossings at a reset of one domain
   :header-rows: 1

   * - reset
     - assertion
     - release
   * - ``core_rst_n``
     - Both sides of both FIFOs and the transmit side of the credit crossing enter reset
       at once, because each side's reset synchronizer takes the AND of both domains'
       resets and clears asynchronously. Each side clears its pointers at its own first
       edge after the assertion, when the other side is already in reset
     - The port sides leave reset first and take zero pointers. The core sides wait for
       them, and then move their pointers one Gray bit at a time
   * - ``pP_rx_rst_n``
     - The receive clock stops, so the write side takes no pointer. The read side enters
       reset at once and shows an empty FIFO
     - The write side clears its pointers at its first two edges, still in reset. The read
       side leaves reset at least two core cycles later, so it takes zeros
   * - ``pP_tx_rst_n``
     - The transmit clock stops, so the reader and the credit crossing take nothing. The
       writer enters reset at once and frees nothing
     - The reader and the credit crossing clear at their first two edges. The writer leaves
       reset once it has seen the reader out of reset and ``TX_CFG`` loaded. The credit
       counts were not cleared, so the transmit side takes them as they stand

An asynchronous assertion can reach some flip-flops of a side before an edge and others only
after it. At the first edge after the assertion a side can then clear its own pointer and
keep its synchronized copy of the other side's pointer, and the entries between the two
would show as new. Each FIFO side therefore shows no entry while its own reset is asserted:
``rd_valid`` of the request FIFO is low, ``rd_avail`` of the result FIFO is 0 with every
``rd_brk`` bit set, and ``freed`` is 0. The reset reaches every gate within one core period
of its pin, so from the second edge after the assertion nothing downstream sees the FIFO.
Without this, a receive reset let the core side pass an old replay request again in
simulation, and a core reset let the packer take an old pair of results (see Crossing reset
check).

Sequence check and credits
^^^^^^^^^^^^^^^^^^^^^^^^^^

``lle_req_out`` looks at the FIFO head in every core cycle.

.. list-table:: Head decision
   :header-rows: 1

   * - head
     - action
   * - type 1, 2 or 3, seq equal to the next expected
     - sent when a credit is held, next expected advances by one
   * - type 1, 2 or 3, other seq
     - dropped in one cycle, no credit used
   * - type 4 (replay request)
     - sent when a credit is held
   * - empty
     - nothing

The credit count is 4 after core reset, rises by one for each ``req_credit`` pulse and
falls by one for each request sent. ``req_credit`` passes one boundary register, and a
credit can be spent in the cycle after that register, which keeps the loop at 3 core
cycles with the top's early credit. ``req_valid`` and ``req_data`` come from registers,
``req_valid`` is high for one cycle for each request, and ``req_data`` holds the entry
from that cycle until the next head is loaded. The next expected sequence number goes to
the credit word crossing in binary.

Timing
^^^^^^

The crossbar stage is a 9-to-1 AND-OR select of 32 bits behind registered one-hot
selects, one register for each slot and shift. The CRC data term is split into 4 partial
sums of 64 bits, registered, and combined with the remainder in the second stage. The
deepest stages are the beat decode (header decode on all lanes, one-hot pick, next header
position and crossbar selects) and the FIFO read (16-to-1 select of the head, 8-bit
sequence compare and pop). The FIFO write enables come from a one-hot write pointer. A synthesis run with ideal clocks at 888.9 ps met
every receive path by its own estimate of the layout, with 43 ps to spare at the unpack
header register, 72 ps at the FIFO read pointer and 75 ps at the sequence check.

Transmit side
-------------

The transmit side of a port takes result entries from the core side through the result
FIFO (``lle_rsp_cdc``) and packs them onto the four transmit lanes (``lle_tx_pack``). The
FIFO holds 16 entries in flip-flops. The packer sends at most two results a beat, builds
the start-of-burst and end-of-burst beats, computes the burst CRC and inserts alignment,
credit and idle beats. Every lane bit leaves a flip-flop, because the lanes carry 35% of
the port period as output delay.

Result FIFO
^^^^^^^^^^^

Each entry holds 64 bits of data, the 8-bit sequence number, the 2-bit kind and a break
flag that the write side computes. An entry breaks the run when it is an error entry, when
the entry written before it was an error entry, when its sequence number is not one more
than that of the entry written before it, or when it is the first entry after a reset. The
packer therefore needs no sequence arithmetic to size a burst.

The entries alternate between two banks of 8, even entries in bank 0. Each bank has its own
write and read pointer, Gray coded and crossed through a two-flop synchronizer
(``lle_sync``). The reader takes up to two entries a cycle, one from each bank, so no bank
pointer moves by more than one step in a cycle and its Gray code changes in one bit.

The reader keeps, for each bank, the Gray codes of its read pointer plus 0 to 7 in
registers. An equality test of the synchronized write pointer against these codes tells
how many entries of the bank are written, without a Gray-to-binary conversion or a
subtraction in the path. Position ``i`` from the head is visible when both banks have
filled up to it. Because the two bank pointers cross separately, one of them can arrive a
cycle before the other, and this rule keeps every entry hidden until all entries before it
are visible too.

The write side counts the entries that the reader freed from the advance of the two
synchronized read pointers. Both sides hold their pointers and synchronizers at zero while
their reset is asserted. Each side's reset input is that side's view of the core reset or
the transmit reset, so either reset empties the FIFO on both sides.

.. list-table:: Connections between the FIFO and the packer (transmit clock)
   :header-rows: 1

   * - signal
     - width
     - description
   * - ``rd_avail``
     - 5
     - Entries visible from the head (0 to 16). Combinational from the synchronizers
   * - ``rd_brk``
     - 16
     - Bit ``i`` is the break flag of entry ``head + i``, and 1 at every position that is not visible
   * - ``rd_data0``, ``rd_seq0``, ``rd_kind0``
     - 64, 8, 2
     - Head entry
   * - ``rd_data1``, ``rd_seq1``, ``rd_kind1``
     - 64, 8, 2
     - Entry after the head
   * - ``rd_pop``
     - 2
     - Entries taken in this cycle (0, 1 or 2)

``freed`` (core clock, 0 to 16) is combinational from the read pointer synchronizers and
goes to the port's ``rsp_freed`` register. An assertion flags a write into a full FIFO as
the write side sees it, and another flags a pop of more entries than are visible. Three more
report an entry shown to the reader that was written before the last reset of either side, a
reader that shows more entries than are stored, and a writer that frees more entries than
the reader took since the last reset.

Packer
^^^^^^

A burst occupies consecutive beats. Between bursts the packer chooses the next beat in
the following order of priority.

.. list-table:: Beat choice between bursts
   :header-rows: 1

   * - condition
     - beat
   * - Fewer than 4 alignment beats sent since the transmit reset or the last change of
       the rate select, or no burst of
       ``burst_max`` results would end within ``align_interval`` beats of the last
       alignment beat
     - alignment
   * - ``core_ready`` is 0 (this also clears the record of the last credit word sent)
     - idle
   * - 239 beats or more since the last credit burst started
     - credit burst
   * - The head entry is an error entry
     - error burst (kind 1, count 0, ``first_seq`` = the entry's sequence number)
   * - The head entry is a result
     - result burst
   * - The credit word differs from the one last sent, or none was sent since the transmit
       reset or since ``core_ready`` was last 0
     - credit burst
   * - otherwise
     - idle

A result burst takes the head entry and every following visible entry whose break flag is
clear, up to ``burst_max``. The count, the start-of-burst word and the number of entries
taken in that cycle all come from the same view of the FIFO. The burst then runs without a
gap, as the next table shows for a burst of ``n`` results.

.. list-table:: Burst of n results
   :header-rows: 1

   * - edge
     - lanes load
     - FIFO
   * - 0
     - start of burst: kind, count ``n``, ``first_seq``, credit word, status word
     - head pair staged, 2 entries taken (1 when ``n`` is 1)
   * - 1 to ``ceil(n/2) - 1``
     - data beat from the staged pair
     - next pair staged and taken
   * - ``ceil(n/2)``
     - last data beat (lanes 2 and 3 zero when ``n`` is odd)
     - nothing
   * - ``ceil(n/2) + 1``
     - end of burst with the CRC
     - nothing
   * - ``ceil(n/2) + 2``
     - next start of burst, if a result waits
     -

Error and credit bursts have no data beats, so their end beat follows the start beat.
A credit burst carries zero in ``first_seq``. The credit word of every start beat is
registered from ``tx_released`` and ``tx_next_seq``, and every start beat, whatever its
kind, updates the copy of the credit word last sent.

The CRC is computed from the lane registers. One stage combines the running remainder
(or the initial value, when the lanes hold a start beat) with the 128 bits on the lanes,
and the end-of-burst word is loaded from its output. The two XOR matrices come from a
constant function that runs the bit-serial definition on symbolic inputs. Each output bit
is an XOR of 68 to 93 inputs, which fits one cycle, so no second stage is needed.

``TX_CFG`` and the values derived from it (the burst limit mask and the alignment limit) are
loaded while the packer is held in reset (see Resets and configuration load). Values of
``burst_max`` outside 2 to 16 act as 16, and values of ``align_interval`` under 16 act as
16. ``rx_aligned`` passes through a two-flop synchronizer before it enters the status word.

When ``core_ready`` falls during a burst, the packer stops the burst at once and sends idle
beats. The host drops the burst because its end beat never comes. ``core_ready`` is low
while the transmit side's own view of the core reset (``tx_core_rst``) is asserted, which
it is from the first transmit edge after ``core_rst_n`` falls, the edge at which the result
FIFO's reader and the credit crossing's transmit side are cleared. It stays low until a
two-flop copy of the core reset synchronizer's output (``u_core_ready_sync``, held clear
while ``tx_core_rst`` is asserted) shows the core side out of reset. So no burst starts
between the fall of ``core_rst_n`` and the core side's release, and the first credit word
sent after it is the cleared one. The packer also stops a burst that still has entries to
take while ``rd_avail`` reads 0, which happens only when the FIFO has been reset under it.

The packer's rate input is the transmit multiplexer's ``half_en``, not the pin. The enable
changes while the multiplexed clock is stopped, after the old clock's last pulse and before
the new clock's first, so the first edge at the new rate already sees the new value. The
packer keeps the value that it saw last. A difference counts as alignment due in that same
cycle and restarts the count of starting alignment beats, so the first beat at a new rate
is an alignment beat and 4 more follow before the next burst, with or without a reset. A
burst that the old clock started, at one of its last pulses after the pin changed, ends at
the new rate first, since the count is read only between bursts. In reset the packer takes
the enable's value, so a rate changed under a transmit reset gives the usual 4.

The enable's path into the packer is a half cycle from the leg's falling-edge stage. The
half mode times it at a half-rate half period; after a switch to full rate the first
full-rate edge comes at least one and a half full-rate periods after the enable falls,
behind the full leg's two falling-edge stages, which ``tests/clkmux/run.sh`` asserts
(1,344.0 ps at least over 500 falls on seed 1). The flow closes the transmit half leg at its
gate rather than at the enable, so that the path stays timed there.

The alignment rule is conservative. A burst starts only if a burst of the configured
``burst_max`` would still end before the alignment deadline, so at most
``2 + ceil(burst_max/2)`` beats are lost ahead of an alignment beat. The credit deadline
of 239 beats leaves room for a burst of 10 beats and an alignment beat, so credit bursts
start at most 250 beats apart. Across a rate change the restarted alignment beats after a
burst under way take the place of that alignment beat and add up to 3 more, which keeps
credit bursts at most 254 beats apart.

The packer's unit bench (``tests/unit/tx_pack/run.sh``) runs ``lle_tx_pack`` with the result
FIFO and a model of the top's release loop in both simulators, in six configurations of the
transmit period and ``TX_CFG``. It decodes every beat on the lanes and checks the bursts, their
CRC, the beat choice and the alignment and credit deadlines through full load, a slowed and a
held transmit clock, a transmit reset, 30 core resets and 64 rate changes. Each rate change is
made as the multiplexer makes it: the transmit clock stops low after a falling edge,
``half_rate`` changes, and the clock starts again at the new period at least 1.5 periods later.
The beat loaded at the edge where ``half_rate`` first differs from the packer's copy must be an
alignment beat unless a burst is under way, and 4 more must come before the next burst. 24 of the
changes are made on an idle link with the credit word held, so that the new clock starts 0 to 7
beats before a keepalive credit burst is due (240 beats after the last credit burst started).
Each of them must be followed by that credit burst, after at least 4 alignment beats at the new
rate. The other 40 are made under full load. ``--pack`` and ``--fifo`` take another copy of either
unit, and ``--rate-sync`` passes ``half_rate`` through two transmit flops, for a packer that
expects a synchronized rate select.

Resets and configuration load
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

.. list-table:: Resets of the transmit side
   :header-rows: 1

   * - reset
     - source
     - clock
     - what it holds
   * - ``tx_rst``
     - ``tx_rst_n``
     - ``tx_clk``
     - Status synchronizers, the frozen flag's synchronizer, ``tx_cfg_loaded_q``
   * - ``tx_pack_rst``
     - ``tx_rst``, or ``TX_CFG`` not yet loaded
     - ``tx_clk``
     - Packer and its ``TX_CFG`` copy (loaded while asserted)
   * - ``tx_core_rst``
     - ``tx_rst_n`` and ``core_rst_n``
     - ``tx_clk``
     - Result FIFO reader, transmit side of the credit word crossing
   * - ``core_tx_cfg_rst``
     - ``tx_rst_n``
     - ``core_clk``
     - ``TX_CFG`` hold registers (loaded while asserted), ``tx_cfg_frozen_q``
   * - ``core_tx_fifo_rst``
     - ``tx_rst_n`` and ``core_rst_n``, then the transmit side's release and load
     - ``core_clk``
     - Result FIFO writer, ``rsp_freed``, ``rsp_tx_ready``

The packer's copy of ``TX_CFG`` is loaded from hold registers in the core clock
(``tx_burst_max_q`` and ``tx_align_interval_q`` in ``lle_port``). The hold registers follow
``cfg_tx`` while ``u_core_tx_cfg_rst_sync``, the core clock's view of the transmit reset
alone, holds its reset. They stand still from the core edge at which it releases, 2 to 3
core cycles after ``tx_rst_n`` rises. A flag set one core cycle later (``tx_cfg_frozen_q``)
crosses to the transmit clock through a two-flop synchronizer, and the packer's reset falls
at the transmit edge after it arrives (``tx_cfg_loaded_q``). The last load therefore takes
the hold registers at least one core cycle and two transmit cycles after they stood still,
and the copy is the register's value at one core edge, whole. A copy taken from ``cfg_tx``
at the release could take old and new bits of a write that lands then, and keep the mix
until the next transmit reset. The hold registers take the transmit reset alone, so a core
reset during the load never moves them.

The packer leaves reset 3 transmit cycles after the transmit side's reset synchronizer, or 4
when the flag's first stage takes it late. The core side of the result FIFO, and
``rsp_tx_ready`` with it, wait for the load as well. Once the transmit side is seen out of
reset, a second synchronizer (``u_tx_loaded_sync``) takes ``tx_cfg_loaded_q``. It is held in
reset until the first one shows the transmit side out of reset, because the loaded flag
keeps its old value while the transmit clock is stopped.

FIFO depth and the release loop
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The top releases a result only while it counts a free FIFO entry, so an entry stays
counted from the release decision until the freed count returns to the top. At one release
a core cycle the loop must stay under 16 cycles on average. The stages at full rate are
given below, in core cycles.

.. list-table:: Release loop at full rate
   :header-rows: 1

   * - stage
     - cycles
   * - Release decision to FIFO write (reorder buffer read, read register, two boundary registers)
     - 5
   * - Write pointer synchronizer, with the phase of the transmit clock
     - 2 to 3
   * - Wait for the transmitter to start the burst and stage the entry
     - 0 to 5
   * - Read pointer synchronizer, with the phase of the core clock
     - 2 to 3
   * - ``rsp_freed`` register and update of the free count
     - 2
   * - total
     - 11 to 18

The testbench of the two units models the top's loop with these delays. At full rate it
measured loops of 11 to 17 core cycles with a mean of 13.8, and a release rate of 99.6%
(5,980 releases in 6,000 offered cycles). The rest of the loss comes from alignment beats
and forced credit bursts. A version in which the FIFO registered ``rd_avail`` and
``rd_brk`` added one transmit cycle to the loop and measured 98.8%, so these signals stay
combinational, and the visible-entry logic is built from equality tests to keep that path
short. 16 entries are therefore enough at full rate with about two entries to spare.

Burst efficiency
^^^^^^^^^^^^^^^^

A burst of ``n`` results takes ``2 + ceil(n/2)`` beats. At one result a beat the
transmitter keeps up with bursts of 4 or more results, and a burst of 16 carries 1.6
results a beat. Alignment beats and forced credit bursts take about 2.6% of the beats at
the reset value of ``TX_CFG`` (``align_interval`` 64, ``burst_max`` 16).

At full rate the FIFO holds a short backlog, and the bursts settle at about 5 results. At
half rate a beat takes two core cycles, so the loop grows to about 24 core cycles, and 16
entries allow about 0.65 releases a core cycle. The bursts then grow to about 9 results,
and the link carries 1.3 results a beat, about 83% of the 1.56 results a beat that full
bursts would give after alignment and credit beats. Half rate is therefore limited by the
FIFO depth as well as by the link. Bursts of 16 results occur only after the transmitter
has sent nothing for several beats, because a full burst needs all 16 entries visible at
once.

.. list-table:: Measured throughput (testbench, ``TX_CFG`` at reset value)
   :header-rows: 1

   * - transmit rate
     - releases per offered core cycle
     - results per beat
     - mean results per burst
     - release loop, mean core cycles
   * - full
     - 99.6%
     - 0.99
     - 5.0
     - 13.8
   * - half
     - 65.2%
     - 1.30
     - 8.6
     - 24.1

Size
^^^^

.. list-table:: Each unit synthesized alone (``make units``, commit 854f04a)
   :header-rows: 1

   * - unit
     - cells
     - flip-flops
     - area (um2)
   * - ``lle_rsp_cdc``
     - 5,702
     - 1,346
     - 821
   * - ``lle_tx_pack``
     - 2,168
     - 390
     - 321

The FIFO storage takes 1,200 of the FIFO's flip-flops. Both units meet 889 ps by the
synthesis estimate, the FIFO with 5 ps and the packer with 1 ps to spare, since the
synthesis trades spare time for area. Inside the partition the FIFO comes out smaller, as
Synthesis explains. At the first synthesis, builds for speed left 168 to
296 ps of slack between registers, before layout. Their slowest paths run from the FIFO's
read index through the storage read multiplexer (the head entry's kind), the beat choice
and ``rd_pop`` back to the read pointers and the burst state.

Credit word crossing
--------------------

Each partition brings the two fields of the credit word from the core clock to the
transmit clock in ``lle_credit_cdc``. The released count is the number of kind 0 entries
that the top has sent to the partition since core reset, modulo 65536, and
``next_seq`` is the next expected request sequence number from the sequence check. Both
are 0 after core reset. A transmit reset clears neither, so the core side takes the
partition's core reset alone, and the transmit side takes the transmit clock's view of
the core or transmit reset.

.. list-table:: Ports of ``lle_credit_cdc``
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - description
   * - ``core_rst``
     - in
     - 1
     - core_clk
     - Synchronous reset of the core side, active high
   * - ``released_inc``
     - in
     - 1
     - core_clk
     - One cycle for each kind 0 entry that enters the partition's boundary register. Counted even when a transmit reset keeps the entry out of the FIFO
   * - ``next_seq``
     - in
     - 8
     - core_clk
     - Next expected request sequence number, binary. Moves by at most one a cycle
   * - ``tx_rst``
     - in
     - 1
     - tx_clk
     - Synchronous reset of the transmit side, active high
   * - ``tx_released``
     - out
     - 16
     - tx_clk
     - Released count, binary
   * - ``tx_next_seq``
     - out
     - 8
     - tx_clk
     - Next expected sequence number, binary

.. list-table:: Registers of ``lle_credit_cdc``
   :header-rows: 1

   * - register
     - clock
     - width
     - reset
     - contents
   * - ``released_q``
     - core_clk
     - 16
     - 0
     - Released count, binary
   * - ``released_gray_q``
     - core_clk
     - 16
     - 0
     - Gray code of ``released_q``, loaded in the same edge
   * - ``seq_gray_q``
     - core_clk
     - 8
     - 0
     - Gray code of ``next_seq``
   * - ``u_released_sync``, ``u_seq_sync``
     - tx_clk
     - 2 x 16, 2 x 8
     - 0
     - Two-flop synchronizers (``lle_sync``), fed by the Gray registers with no logic
       between

The outputs are decoded from the second synchronizer stage without a further register.
The packer registers the credit word again before it reaches the lanes.

Gray code argument
^^^^^^^^^^^^^^^^^^

Each Gray register is loaded only from a count that moved by zero or one step since the
previous core edge, including the wrap from the largest value to 0. Consecutive Gray
codes differ in exactly one bit, so each core edge changes at most one bit of each Gray
register. The crossing constraint of the partition bounds every path from
``core_clk`` to ``tx_clk`` to the shorter of the two periods, which is the core period in
both rates, and the register has no logic before the first stage. A change launched at
core edge ``k`` therefore reaches its first-stage flop before the change launched at edge
``k + 1`` can, and the changes arrive in the order of their launch, one bit at a time.

A first-stage flop that samples its bit while it changes can resolve to the old or the
new value. Every other bit is stable at that instant. The captured word is therefore the
Gray code of a count that the core side held in one of two consecutive cycles, and
never a mix of bits from counts further apart.

At half rate a transmit edge falls every second core cycle, so the count can move by
two steps between two samples. This costs nothing, because the argument above needs only
that each step changes one bit and that arrivals keep their order, not that the receiver
sees every step. The receiver then skips a value. The credit word carries a cumulative
count, so a skipped value is never lost, and because each sample is a value that existed
and the count only moves forward, the transmitted count never moves back.

The argument holds only while the spread of arrival times across the bits of one
register stays well below one core period, so that two successive one-bit changes can
never fall into the same capture window. The constraint above limits each path to one
core period. The spread after placement must be read from the timing report of the
``core_clk`` to ``tx_clk`` paths, and a bus skew limit would state it directly.

The two fields cross in separate registers. One transmit edge captures both, but each
can come from a different one of two consecutive core cycles. A result is released many
core cycles after its request passed the sequence check, so no such pair shows a released
result whose request ``next_seq`` does not yet count.

Reset and freshness
^^^^^^^^^^^^^^^^^^^

A core reset clears both sides, because the transmit side's reset includes the core
reset. Both sides then hold 0, and the core side cannot move before the transmit side has
left reset, since neither a request nor a result can reach the core side that early.

A transmit reset alone clears the synchronizers while the core side keeps its counts. Until
the counts have crossed again, the outputs show 0, which is older than the credit word that
the host has already seen. No burst may leave while this is so, otherwise the host sees both
fields move back and computes credits that it does not hold. The outputs carry crossed
values from the second transmit edge after ``tx_rst`` falls. The packer, whose reset is
released by a synchronizer of its own, sends four alignment beats after its reset before any
burst, and loads the credit word into a register one edge before the beat that carries it.
Its first burst therefore carries what the crossing showed just before the fourth edge after
the packer's reset, while crossed values are there from the second edge. This leaves one
edge of margin for the two reset synchronizers, which can release one cycle apart. The
packer also leaves reset at least 3 transmit edges after the crossing's transmit side, once
``TX_CFG`` is loaded, which adds to that margin. A register added to this path, in the
crossing or in the packer, takes one edge from it.

Assertions
^^^^^^^^^^

Outside the core reset the crossing checks, at every core edge, that ``released_inc`` and
``next_seq`` are known, that ``next_seq`` moved by at most one, that the released count
moved by exactly ``released_inc``, and that each Gray register changed in at most one bit.
On the transmit side, from the second edge after its reset, the crossed counts are never
ahead of the core side's, and from the third they never move back.

Four-state reset check
----------------------

The specification asks for a short four-state simulation in which no control output is
unknown after reset. ``tests/xcheck/run.sh`` runs ``tests/xcheck/xcheck_tb.sv`` on the
whole top, with the RTL in the order of ``design.json``, the macro models and the kit's
cell models. Every register and memory starts unknown, and the testbench drives every
input to a known value from time 0.

All clocks run at their nominal periods. Each port clock has its own phase and a period
up to 0.5 ps off the nominal, so that the port domains drift against the core clock.
Every reset falls 100 ps after time 0 and is held for 32 core cycles, and each is then
released at its own time within the next 8 core cycles.

Each port receives idle beats with an alignment beat every 16 beats, and one burst with
one search request (sequence number 0) once six alignment beats have passed after its
receive reset. An engine model answers every request after 8 core cycles with a known
result, so the request, release, result FIFO and credit paths all carry traffic. The
script runs the check once with every port at full rate and once with every port at half
rate.

.. list-table:: Checks
   :header-rows: 1

   * - signals
     - condition
   * - ``engE_req_valid``, ``engE_rsp_ready``, ``req_valid`` and ``rsp_tx_ready`` of each partition
     - 0 from the fourth core cycle of the reset until the first reset is released
   * - ``engE_req_valid``, ``engE_rsp_ready``, ``scan_out``
     - known at every falling core edge from the fourth core cycle of the reset on
   * - ``engE_req_data``, ``engE_req_port``
     - known at every falling core edge with ``engE_req_valid`` high
   * - ``req_valid``, ``rsp_tx_ready``, ``rsp_freed``, ``req_credit`` and ``rsp_valid`` of each partition
     - known at every falling core edge from the fourth core cycle of the reset on
   * - every bit of ``pP_tx_lane0`` to ``pP_tx_lane3``
     - known at every falling edge of the port's active transmit clock from the fourth
       after ``pP_tx_rst_n`` rises

A port clock leaves its clock multiplexer only after the leg synchronizers have seen the
transmit reset released. Its first edge, with the packer still in reset, loads idle words
onto the lanes and comes within three cycles of the active clock, so the lanes are checked
from the fourth. A start at the third edge still passes, and a start at the second
fails, as it should. The run ends 1208 core cycles after the first release can occur.

The testbench names the first unknown sample of each signal with its time and fails. It
also fails when a port shows fewer than 4 alignment beats, no credit burst or no result
burst, or when its request never reached an engine, because part of the logic would
then not have been observed. A run passes only with exit status 0 and the line
``xcheck: PASS``. ``--rtl FILE`` runs the check with FILE in place of the RTL file of the
same name, which is how a copy with a register's reset removed is shown to fail.

.. list-table:: Runs on a copy with one reset removed
   :header-rows: 1

   * - register removed from reset
     - first report
   * - ``req_valid`` of ``lle_engine_queue``
     - ``eng0_req_valid`` is x during the core reset, at 3.556 ns
   * - ``credits_q`` of ``lle_req_out``
     - ``u_port0.req_valid`` unknown at 112.889 ns, when the request arrives
   * - ``released_gray_q`` of ``lle_credit_cdc``
     - ``p1_tx_lane1`` unknown at 40.084 ns, in the first credit burst

The check leaves these out:

- An RTL ``if`` or ``case`` on an unknown condition takes one branch in simulation, so
  known outputs do not prove that every register was reset. With the earlier reset
  synchronizers of RTL flip-flops and the resets held low from time 0, the packer's state
  stayed unknown while the lanes showed idle words. The alignment and burst counts catch
  that case, but not every such register.
- The transmit lanes while the transmit reset is held. The clock multiplexer stops the
  port clock during its reset, so the lanes keep their value from before the reset (from
  time 0, unknown).
- Scan mode, rate changes, resets during traffic and reset orders other than the drawn
  release times.
- The value of any output. Data words are checked only for being known.
- The netlist. Synthesis can turn an unknown into either value, and the kit's cell
  models resolve some cases differently from the RTL.

Random-start check
^^^^^^^^^^^^^^^^^^

``tests/xcheck/random_start.sh`` builds the testbench in Verilator with the RTL in the order
of ``design.json``, the macro models and the own cell models, and runs every run of
``design.json`` from all ones (``+verilator+rand+reset+1``) and from five random starts
(``+verilator+rand+reset+2``, seeds 1 to 5). These fill the registers, memories and the
bench's own variables as the sign-off's gate-level runs do, but on the RTL. A run passes as
in the bench check. ``--starts N`` changes the number of random starts, and ``--rtl FILE``
takes the place of the RTL file of the same name.

.. list-table:: Random-start check, 11 runs from all ones and seeds 1 to 5
   :header-rows: 1

   * - ``lle_rst_sync``
     - runs passed
     - first failures
   * - Kit cells (commit 96b1190)
     - 66 of 66
     -
   * - RTL flip-flops with an asynchronous reset (before 96b1190)
     - 14 of 66
     - reorder buffer assertions at time zero (all ones, seeds 1 and 5), an error burst from a
       stale result FIFO entry (seed 2), a burst after 2 alignment beats or a request FIFO
       assertion (seed 3), a request rate of 36% (seed 4, workload)

With the RTL flip-flops, a port domain whose synchronizer stage started at 1 left reset
without one reset edge. In seed 2, ``u_port1.u_tx_core_rst_sync`` started at 1, the transmit
side of the result FIFO kept its start state, and the packer sent an error burst for
sequence number 251 from a stale entry 43.7 ns into the run. In the core domain the running
clock clears the stages at its first edge, but the reorder buffer's assertions judged that
edge and failed at time zero.

With the kit cells, the sign-off's gate-level runs pass every run from three random starts
and from all ones on the synthesized netlists of both levels. With the earlier synchronizer
in the partition, the top's netlist failed 10 of the 11 runs from each random start, because
the synchronizer held the partition's ``core_rst_n`` low from time zero.

Crossing reset check
--------------------

In an RTL simulation a two-flop synchronizer always takes a change at the first edge after
it, so one bit never crosses a cycle ahead of another.
``tests/unit/cdc_reset/lle_sync_jitter.sv`` is a model of ``lle_sync`` that the check
compiles in its place. With ``+sync_jitter=SEED``, a bit that changed less than 800 ps
before an edge reaches the first stage one edge late at random, and a reset that rose less
than 800 ps before an edge misses that edge at random. 800 ps lies under the one core period
that bounds every crossing path, so a bit that settled earlier is always taken and a Gray
code still crosses as one of two neighbouring values. Without the plusarg the model behaves
as the RTL.

``tests/unit/cdc_reset/run.sh`` runs ``cdc_reset_tb.sv`` on ``lle_port`` with the model, in
the two-state and the four-state simulator, at full and half rate. Each port clock runs 1 or
2 ps off the core period, so that the phases slide through every value.

.. list-table:: Tests of ``cdc_reset_tb``
   :header-rows: 1

   * - test
     - stimulus
     - checks
   * - ``fifo``
     - 90 trials of core, receive and transmit resets in turn under random request and
       result traffic with replay requests. Every second trial first lets both FIFOs run
       empty, so that equal pointers away from zero are reset. Assertion and release each
       fall at a swept offset from an edge of the core, receive or transmit clock, and
       resets last 2 to 30 cycles
     - Each request passes once, in order, whole, and only after its burst ended. Each
       result in a burst with a good CRC is new and in order. The free result count never
       exceeds 16, and credit words never move back or count more than was released. The
       FIFO and credit crossing assertions hold
   * - ``pulse``
     - As ``fifo``, but every core reset is a pulse that falls 5 to 80 ps after a core edge
       and rises 20 to 296 ps later, before the next edge. The testbench's top takes and
       offers transfers only once its own two-flop copy of the reset is released
     - As ``fifo``
   * - ``config``
     - 90 transmit resets. ``TX_CFG`` changes between ``16'h1F03`` and ``16'h2004``
       (``burst_max`` 3 and 4, ``align_interval`` 31 and 32) at the 1st to 8th core edge
       after the release, each bit reaching ``cfg_tx`` 0 to 400 ps after the edge
     - The idle alignment gap and the largest burst under a backlog are those of the old
       or the new value, and both values occur

``run.sh --mutants`` runs eight copies of the RTL, each with one part of the reset scheme
undone (``tests/unit/cdc_reset/mutants.txt``), and passes only when every one fails.
``--no-assertions`` leaves out the design's assertions, to show what the testbench finds
alone. ``tests/unit/cdc_reset/bench_jitter.sh`` builds the top-level testbench with the
model and runs every run with ``+sync_jitter`` on seeds 1 to 10.

Every copy fails. The seven FIFO and credit changes (a core side that leaves reset without
waiting for its port side, a port side that takes its own reset alone, a FIFO side that is
not empty in reset) are first reported by the assertions ``read_from_epoch``,
``freed_taken`` or ``crossed_behind``. The testbench alone sees five of them, as an old
request or replay request passed again or as free result entries counted up to 18 or 39. It
misses the credit crossing's transmit side on its own reset, because the packer sends no
burst while the count is wrong, and the result FIFO reader that is not empty in reset, whose
old entries the packer takes (``pair_in_sequence`` reports them) without a sign at the
lanes. The copy that loads ``cfg_tx`` at the release shows an alignment gap of 7 and a
largest burst of 6 for the values 28 and 3 or 29 and 4.

.. list-table:: Results before and at commit 5541aa0 (hold of ``TX_CFG``, FIFO sides empty in reset)
   :header-rows: 1

   * - run
     - before
     - at 5541aa0
   * - ``fifo``, captures late only (``--capture-only``), seed 1, both rates
     - passes, so the case as first stated does not occur
     - passes
   * - ``fifo``, captures and resets late, seeds 1 to 3, both rates, both simulators
     - an old replay request passed again (seed 1, once at full rate and twice at half rate)
     - passes, with 30 resets of each domain, 1,700 to 3,900 requests and 1,600 to 2,100
       results a run
   * - ``config``, seeds 1 to 3, both rates
     - the copy mixed old and new bits in 19 of 540 trials, for example an alignment gap
       of 7 and bursts of 6 where 28 and 3 or 29 and 4 were due
     - no mix in 540 trials, nor in 540 more in the four-state simulator. The old value is
       taken when the write lands at the 2nd core edge after the release or later
   * - testbench, every run, seeds 1 to 10 with ``+sync_jitter``
     - 109 of 110 pass, with and without ``+sync_capture_only``, because its few resets do
       not meet the case
     - 109 of 110 pass. ``+test=scan`` with seed 3 failed in every column, and without the
       model too, because all four ports wrote ``SCRATCH`` at once; each port now writes its
       own ``RX_CFG`` and the run passes

With the hold, the largest lone-result latency of ``+test=latency`` moved from 11.5 to 12.4
core cycles with seed 1 and from 11.5 to 11.6 with seed 3 (the bound is 20), and stayed at
11.5 with seeds 2 and 4. The check leaves out partial resets of flip-flops other than the
synchronizers, the release of ``lle_rst_sync`` itself one cycle apart from a sibling, and
the netlist.

Top level (lle_top)
-------------------

The top holds the four ``lle_port`` partitions (``u_port0`` to ``u_port3``), the core clock's
scan multiplexer (``u_core_clk_mux``), the core reset synchronizer (``u_core_rst_sync``) and
the request and result logic between the partitions and the four engines. Every other flop
of the top is reset synchronously from ``u_core_rst_sync``. Each partition's ``core_rst_n``
is driven from the same synchronized reset, so a partition's core side, which synchronizes
it again, leaves reset after the top and never offers a request to a top that is still in
reset. Four registers (``eng_rst_q``) take the synchronized reset and drive ``engE_rst_n``, so
each engine is held in reset with the core and drops the requests and results that it holds.
They leave reset at the same edge as ``engE_rsp_ready``. The top's own scan chains
(``scan_in[127:96]``) are stitched in the netlist, and ``scan_out[127:96]`` is tied low in
the RTL.

.. list-table:: Units
   :header-rows: 1

   * - instance
     - module
     - contents
   * - ``g_ingress[P].u_ingress``
     - ``lle_ingress``
     - Request FIFO of 4 entries of 320 bits whose entry 0 is the boundary register, one
       clock gate per entry, 128 outstanding flags, context check, credit return
   * - ``u_dispatch``
     - ``lle_dispatch``
     - Rotating assignment, room counters per engine and port region
   * - ``u_queueE``
     - ``lle_engine_queue``
     - Front register, five ``fakeregfile_64x64`` (``u_queueE/u_ram0/u_macro`` to
       ``u_ram4``), read control, output register
   * - ``u_result_route``
     - ``lle_result_route``
     - Two-entry result buffer per engine, registered ``engE_rsp_ready``, one hold
       register per engine and port
   * - ``g_merge[P].u_merge``
     - ``lle_result_merge``
     - Round robin over port P's four hold registers and the completion, one pipeline
       register
   * - ``u_robP``
     - ``lle_rob``
     - Result check, 128 valid flags, release loop, free result FIFO count, one
       ``fakeregfile_128x64`` (``u_robP/u_ram/u_macro``)
   * - ``u_replayP``
     - ``lle_replay``
     - Replay controller, error slot, replay buffer (``u_replayP/u_ram/u_macro``),
       result boundary register
   * - ``u_cfg``
     - ``lle_cfg``
     - Configuration registers, one request slot and one completion register per port

The top places 28 macros: 20 in the engine queues, 4 in the reorder buffers and 4 in the
replay buffers. It also places 16 clock gates (``lle_icg``), whose test enable is
``scan_en``.

Request path
^^^^^^^^^^^^

A request is counted from the cycle in which the partition's ``req_valid`` register is
high (cycle 0). With no contention it reaches the engine interface in cycle 5.

.. list-table::
   :header-rows: 1

   * - cycle
     - register loaded at the end of the previous cycle
     - work in the cycle
   * - 1
     - Ingress head (the boundary register)
     - Type decode, context flag, dispatch slot and room check, take
   * - 2
     - Engine front register
     - Macro write address and data
   * - 3
     - Macro write done, region count updated
     - Region choice and macro read issue
   * - 4
     - Macro read
     - Read data (218 ps) into the output register's input
   * - 5
     - Output register
     - ``engE_req_valid``, ``engE_req_data`` and ``engE_req_port`` driven from it

The ingress FIFO is a shift register of four entries whose entry 0 is the boundary
register, so a request is registered once at the partition boundary (the ingress head) and
once in front of each queue group (the front register). Each entry has its own clock gate.
An entry takes the one behind it while that one holds a request and the partition's
request otherwise, which is chosen from the registered count, so the pop reaches only the
four gate enables and not the 1,280 entry bits. Entries of types 1 to 3 whose context is
outstanding are dropped at the head and counted in ``CTX_ERR``. Types other than 1 to 4
never pass the partition and are dropped without a count. The head's context flag
(``busy``) is a register, looked up (128:1) a cycle ahead for the entry that becomes the
head, with that cycle's set and clear, so the lookup stays off the path from the head
through the take.

Credit loop
~~~~~~~~~~~

The partition spends a credit in the cycle its ``req_valid`` register rises and may spend a
returned credit in the cycle its own ``req_credit`` register shows it. The top returns a
credit in one of two ways.

- An entry that lands in an empty head while its next consumer is certain to have room
  in the following cycle (the dispatch slot of the next cycle for a search, an empty
  configuration slot, a free error slot for a replay request) leaves in that cycle
  whatever its context holds. Its credit is returned as it lands. The loop is then
  3 cycles: ``req_valid`` register (0), ingress head and ``req_credit`` register (1),
  partition's credit register (2), ``req_valid`` register again (3).
- Every other entry returns its credit as it leaves the head. The loop is then 4 cycles.

Four credits cover either loop at one request a cycle, so the ingress FIFO keeps the
depth of ``REQ_CREDITS`` and the package is unchanged. With the early return the loop has
one cycle to spare, which absorbs one dispatch slot without room per loop. There is one
credit pulse a cycle, so an early credit gives way to a late one in the same cycle, and the
entry concerned then returns its credit when it leaves. A partition that spent a returned
credit only a cycle after seeing it would still be covered by the early return.

Dispatch
~~~~~~~~

``slot`` counts core cycles from reset modulo 4. Port ``p`` owns engine ``(p + slot) mod 4``,
and engine ``e`` takes the head of port ``(e - slot) mod 4``. A search at the head is taken
when that engine's region ``p`` has room. Each of the 16 room counters starts at 16, falls
by one when a search is taken into its region and rises by one for each ``freed`` pulse
from the queue, a register that is high in the cycle after an entry of the region lands in
the output register. The front register loads the selected port's head in every cycle,
and only its valid bit depends on the take.

Engine queue read
~~~~~~~~~~~~~~~~~

Each queue holds 64 entries of 320 bits as four regions of 16 (address ``{region,
index}``). Regions are read in round robin over those that hold an entry. A read is issued
before the previous read is known to land in the output register, so the engine's
``req_ready`` (400 ps input delay) drives only the output register's load and the final
selects of the region counts, and not the macro address. If the output register is full
when a read's data arrives, the data is discarded and the region's read index does not
move, so the entry is read again, and a read of the same region issued in the meantime is
discarded too. With ``req_ready`` high one request leaves every cycle. The only storage
beyond the macros is the front register and the output register.

Result path
^^^^^^^^^^^

A result is counted from the cycle of its engine transfer (cycle 0). When it is next in
order and nothing contends, it is on the partition boundary in cycle 6, at the limit of
the 6 cycles of the interface.

.. list-table::
   :header-rows: 1

   * - cycle
     - register loaded at the end of the previous cycle
     - work in the cycle
   * - 1
     - Capture register at the engine interface
     - Move into the hold register of the engine and port
   * - 2
     - Hold register of the engine and port
     - Round robin over the port's four hold registers and its completion
   * - 3
     - Merge register
     - Outstanding and valid lookups (128:1 each), macro write, valid flag set
   * - 4
     - Reorder buffer write, head valid register
     - Release decision, macro read issue, outstanding flag cleared
   * - 5
     - Macro read (the read register)
     - Read data into the boundary register's input, replay buffer write
   * - 6
     - Result boundary register (``rsp_valid``, ``rsp_data``, ``rsp_seq``, ``rsp_kind``)
     - Partition input register

Each engine's result is captured in a register at the engine interface, which the pins
drive alone. From there it moves into the hold register for its port when the engine's
two-entry buffer is empty and that hold register is free, and into the buffer otherwise.
The buffer's head moves into its port's hold register as soon as that register is free.
A hold register counts as free in the cycle in which its merge takes it, so one engine can
pass a result a cycle to one port. So a result waits only for its own port's merge and
never behind a result for another port. ``engE_rsp_ready`` is a register that falls only
when the capture register and the two-entry buffer will all be full. The capture register was added after the first
placement of the top, where the pins drove the hold registers by the reorder buffers
directly, 359 um away, and the core clock missed by 62.1 ps (runs/top_first_placement.rst). A result is written into the reorder buffer only if its
context is outstanding and holds no result. A result for the context released in the same
cycle finds its valid flag still set and is dropped, as is a second result or a result for a
context that was never sent, and each drop counts in ``RSP_ERR``.

Release loop
~~~~~~~~~~~~

The loop is closed in one cycle. ``head_valid`` is a register that always equals the valid
flag of the head context. The release condition is the AND of ``head_valid``, a free count
above zero, the top's ``rsp_tx_ready`` register and no hold from the replay controller
(replay in progress, error entry waiting, or a replay request at the ingress head). It
selects the next ``head_valid`` between the flag of the context after the head (or a write
to it in this cycle) and the current value (or a write to the head). The 128:1 lookup of
the context after the head is a 7-level multiplexer indexed by the registered head plus
one, beside the loop, and it reaches only the data input of that select. Release reads the
macro at the head, clears the head's valid and outstanding flags and advances the 8-bit
head sequence number ``R``.

Free-count loop
~~~~~~~~~~~~~~~

The free count of each port is 16 in every cycle after the top has seen ``rsp_tx_ready``
low, and nothing is sent while it is low. Otherwise it falls by one for each entry sent
(released, replayed or error, in the cycle it enters the read register) and rises by
``rsp_freed``. The inner loop (count, release or send decision, count) is one cycle. The
outer loop is: send decision (0), read register (1), boundary register (2), partition input
register (3), FIFO write (4), transmit read, freed crossing of 1 to 3 cycles, partition
output register, count. ``rsp_freed`` enters the count through its adder without a
register of its own, which takes a cycle off this loop. A backlog at half rate then fills
the result FIFO to 12 entries, where a register there left it at 10. The partition must
drop FIFO writes, hold ``rsp_freed`` at zero and clear its read pointer crossing for
4 cycles after it sees a transmit reset, because 1 register stage lies between its ready
register and the count and 3 between a send decision and the FIFO write.

Replay
~~~~~~

A replay request at the ingress head with first sequence number ``S`` is checked against
``R`` in that cycle, and release is held. ``(R - S) mod 256`` from 1 to 128 is in the
window. An in-window request is taken at once, and the controller reads the replay buffer
from the next cycle on, one entry a cycle as the free count allows, ``S`` to ``R - 1`` as
kind 1, which reach the boundary 2 cycles after their read. Release resumes in the cycle
after ``R - 1`` is sent. An in-window request during a replay restarts it from its own
``S`` in the next cycle. A request outside the window is taken into the single error slot,
or, while an error entry still waits there, merged into it, so that no replay request
waits at the ingress head. The error entry (kind 2, data
zero, ``rsp_seq`` = ``S``) is sent before any replayed or released entry and counts in
``RSP_ERR[31:16]``.

The replay buffer is written from the reorder buffer's read data in the cycle after the
release, so the last released entry has landed one edge before the first replay read,
which is issued in the cycle after the check at the earliest.

Boundary timing
^^^^^^^^^^^^^^^

``engE_req_valid``, ``engE_req_data``, ``engE_req_port`` and ``engE_rsp_ready`` come straight
from registers. ``engE_req_ready`` reaches the output register's load and the selects of the
queue's region counts, and ``engE_rsp_valid`` with its payload reaches the buffer and hold
register loads, each through one or two gates. Toward the partitions, ``req_credit``,
``req_taken``, ``rsp_valid``, ``rsp_data``, ``rsp_seq``, ``rsp_kind``, ``cfg_rx`` and ``cfg_tx`` come from
registers, and ``rsp_tx_ready`` goes into a register. ``rsp_freed`` goes into the free
count through a 5-bit adder, the one boundary input without a register of its own. The
partition's ``req_data`` goes into the ingress entries and, for an entry that lands in the
head, through the type decode of the early credit and the context lookup into the credit
and ``busy`` registers.

Configuration
^^^^^^^^^^^^^

A configuration request moves from the ingress head into its port's slot when the slot is
empty or is served in that cycle. A slot is served when its port's completion register is
empty or is taken by the merge in that cycle, and the merge takes the completion ahead of
the engines' results. Each port's slot therefore takes a request every cycle, and no port
waits for another. A write changes the register at the end of its service cycle, and
writes of several ports to one register in one cycle take effect in port order. A read
sees the registers as they were before that cycle's writes. The service was one slot a
cycle over all four ports at first; with 30% configuration traffic on every port that
backed requests up into the partition's request FIFO until it overflowed (bench run
``+test=config``), so each port now has its own service. The merge then still served the
completion register in round robin with the four engines' results. While a port's search
results arrived at the full rate, the slot took about one request in four cycles against
0.79 arriving, and configuration requests waited at the ingress head. The queue credits
do not count them there, so they backed up into the request FIFO until it overflowed (run
``cfgload``). The completion now goes first. The completion
``{8'hC0, 4'h0, type, address, data}`` waits in the port's completion register until the
merge takes it.
The registers hold all 32 bits as written. ``cfg_rx`` and ``cfg_tx`` come straight from
the ``RX_CFG`` and ``TX_CFG`` registers. ``CTX_ERR`` and ``RSP_ERR`` count registered
pulses from the ingress, reorder and replay units and saturate.

Size and timing
^^^^^^^^^^^^^^^

Synthesis of ``lle_top`` with the partitions as black boxes (SS corner, RVT and LVT, the
macros' Liberty last, registers kept one for one with the RTL and the same polarity, the
flow's dont-use list) gives 44,997 cells, of which 12,960 are flip-flops, 16 are clock gates
and 10,138 are INVx1, most of them restoring polarity behind the kit's QN-only flops (clean
build of commit 2e60627). The estimate of layout meets 888.9 ps with 3 ps to spare, which is
where it stops sizing, so it says little of the margin in layout. Each unit synthesized
alone with the same setup (``make units``, commit 854f04a) gives the split below. The top's
own logic is synthesized with its units as black boxes, and the count of a register file
unit leaves out its macros.

.. list-table::
   :header-rows: 1

   * - unit
     - instances
     - cells each
     - flip-flops each
     - area each (um2)
   * - ``lle_ingress``
     - 4
     - 4,715
     - 1,415
     - 683
   * - ``lle_engine_queue``
     - 4
     - 1,946
     - 707
     - 298
   * - ``lle_dispatch``
     - 1
     - 3,136
     - 82
     - 372
   * - ``lle_result_route``
     - 1
     - 6,722
     - 2,052
     - 995
   * - ``lle_cfg``
     - 1
     - 5,218
     - 996
     - 721
   * - ``lle_result_merge``
     - 4
     - 353
     - 77
     - 53
   * - ``lle_rob``
     - 4
     - 894
     - 153
     - 127
   * - ``lle_replay``
     - 4
     - 399
     - 104
     - 55
   * - top's own logic
     - 1
     - 47
     - 6
     - 4
   * - sum of all instances
     -
     - 48,351
     - 12,960
     - 6,956
   * - flat synthesis
     -
     - 44,997
     - 12,960
     - 6,878

The units add up to 3,354 cells (7.5%) and 78 um2 (1.1%) more than the flat top, with the
same flip-flops. Of these cells, 2,168 are inverters. In the flat top a flop that keeps its
value through a multiplexer feeds its own QN into an OAI22 (2,468 in the flat netlist),
whereas alone the same hold takes an AO32 and an inverter. Another 12 are tie cells of the
register files' write masks, which each unit alone ties for itself and the flat top shares.
The remaining 1,174 cells (2.6%) are gates mapped otherwise. Most of that change is in AO21
and OAI21 gates, of which the four ingress units alone use about 2,500 and the whole flat
top about 500. Giving the far side of the unit ports 50% of the period instead of 10% raises
the sum by 383 cells.

Most of the count is storage that the interface fixes: 16 ingress entries and 8 front and
output registers of 320 bits, 1,024 outstanding and valid flags, 8 result buffer entries
and 16 hold registers. That storage alone, at a flop and an inverter a bit, is about
21,000 cells, so the planned 17,000 cells cannot hold. At the first synthesis the ingress
clock gates saved about 870 cells a port against enable multiplexers.

Throughput
^^^^^^^^^^

With engines of fixed latency the rotation returns the four engines' results to four
different ports in each cycle, and the four ports run at one request and one release a
cycle. Engines of random latency send results for one port from several engines in one
cycle. With only the two-entry buffers, a result waiting for its port's merge held back
the other result in its engine's buffer and the engine behind it: in the project's
workload run (engine latency 1 to 4 cycles) a result then spent 30 cycles from engine
acceptance to transfer, the host's credit loop grew to 85 cycles and the request rate was
89%. Letting the merges take either buffer entry raised it to 96.7%. The hold registers
per engine and port raise it to 99.97%.

A hold register first took a new result only in the cycle after its merge had emptied it,
so one engine passed at most every second result for one port. Engines of random latency
often return consecutive results for one port, and with latencies of 1 to 8 cycles
``engE_rsp_ready`` was low in 20% of the cycles in which an engine offered a result. The
results queued in the engines, the host's credit loop grew from 46 core cycles to 67 to 69,
and the request rate fell to 98.9 to 99.5% (seeds 1 to 3) because the loop's spread reached
what 64 credits covered. With the hold register free in the cycle its merge takes it,
``engE_rsp_ready`` is low in 1.2% of those cycles, the loop is 51 cycles and the rate is
99.97%.

Host credit loop
~~~~~~~~~~~~~~~~

A host credit is spent when the host builds the burst that carries the request, and comes
back with the first credit word whose released count includes the request. In the workload
run (engines always ready and pipelined, 40 cycles from request to result) that loop is
82.0 core cycles on average: 28.5 from the host's burst to the engine, 41.0 in the engine,
12.8 from the engine result to its data beat on the transmit lanes, and the rest until a
start-of-burst carries the new count. The densest request traffic is 48 requests in 61 port
cycles, and a burst spends its 8 credits at once, so full rate needs about
48 / 61 x 82 + 8 = 73 credits. With the 64 credits of the first plan the workload's request
rate was 93.6%.

The host holds 128 credits, one for each context. The send limit (M1) already keeps fewer
than 128 requests after the oldest result that the host has not received, and a request is
released before it is received, so the credits add no new bound on contexts or on the
replay window. No RTL holds the credit count. 128 credits cover a loop of
(128 - 8) x 61 / 48 = 152 core cycles, which leaves about 110 cycles for a fixed engine
latency. Engines whose latency varies release in request order, so the loop follows the
slower results: with latencies of 20 to 60 cycles it is 108 to 113 cycles and the request
rate stays at 99.97 to 100% (``+test=spread``, seeds 1 to 3), where 64 credits gave 80%.

The context credits exceed what the top holds for a port (its four queue regions of 16
entries and the ingress FIFO of 4), so on their own they let a stall of the engines back a
port's requests up into its request FIFO until it overflows (see FIFO depth). The queue
credits below bound that backlog.

Queue credits
~~~~~~~~~~~~~

A queue credit is spent with every transmission of a request of type 1 to 3 and comes
back when the top counts the request as taken (doc/interface.rst, Credits). The count of
taken requests is made at the top and kept in the partition:

.. list-table::
   :header-rows: 1

   * - stage
     - where
     - cycles after the engine transfer
   * - Take pulses of the port counted (engine output registers, configuration slot, context drop)
     - top, ``req_taken`` register
     - 1
   * - Partition input register
     - ``lle_port``
     - 2
   * - ``taken`` count, 0 to 5 added a cycle
     - ``lle_credit_cdc``, core side
     - 3
   * - Crossing register, one step a cycle toward ``taken``, Gray coded
     - ``lle_credit_cdc``
     - 4 or more
   * - Two synchronizer flops in the transmit clock
     - ``lle_credit_cdc``
     - 6 to 7
   * - Next start-of-burst beat on the lanes
     - ``lle_tx_pack``
     - 7 to 12 at full load, up to 17 behind a burst of 16 results

The crossing register moves by one step a core cycle, so its Gray code changes in one bit,
as the released count's does. It falls behind ``taken`` while more than one request of the
port is taken in a cycle. A port writes at most one request a cycle into the queues, so
with the engines ready it keeps up. Engines held not ready and then released take their
backlog at once: with 10 requests of port 0 in each of the four regions, the four engines
take 40 in about 10 cycles, and the register shows the last take about 30 cycles late. A
late count only narrows the host's window, so this costs throughput for that time and
never overflows a buffer.

The loop of a queue credit is the host's burst to the engine (28.5 core cycles on average
in the workload run) and the return above (about 11 at full load, with the host's receive
pipeline), about 40 core cycles. With the framing formula of the context credits the port
needs 48 / 61 x 40 + 8 = 39.5 credits at full rate. At half rate the link parts of the loop
take twice as long, the loop grows to about 57 core cycles, and the port delivers 24
requests in 61 core cycles, so it needs 24 / 61 x 57 + 8 = 30.4 credits. ``QUEUE_CREDITS``
is 40.

The request FIFO overflows only if the requests of the port that are not yet taken leave
more than the FIFO can hold outside the top. Those requests are at most the 40 that the
host's queue window allows. The table counts where they stand when the FIFO is fullest, as
the write side sees it (the read pointer crossing hides up to 3 free entries from it).

.. list-table:: Request FIFO bound, requests of one port not yet taken
   :header-rows: 1

   * - case
     - held at the top
     - left for the lanes and the FIFO
     - FIFO as the write side sees it
   * - Engines ready
     - up to 4 (ingress FIFO)
     - the core side drains one a cycle
     - 14 (FIFO depth table)
   * - One engine not ready
     - 17 (its region and output register), 4 in the ingress FIFO, 1 in the boundary
       register, about 3 in the running engines' queue pipelines
     - 15 or fewer, arriving at 0.79 a cycle and leaving at 0.75
     - 15 or fewer (see below)
   * - Two engines not ready
     - 34 and 4 in the ingress FIFO
     - 2 or fewer
     - 5 or fewer
   * - Three or four engines not ready
     - 40
     - 0
     - 3 or fewer
   * - Configuration requests only, after searches at the full rate
     - up to 4 in the ingress FIFO and 1 in the configuration slot
     - the core side drains one a cycle
     - 14, as with engines ready
   * - Replay request at the ingress head (transmit side in reset)
     - up to 4 in the ingress FIFO
     - the core side drains one a cycle
     - 14, as with engines ready

With one engine not ready the port dispatches in three slots of four (0.75 requests a
cycle) against 0.79 that the link brings. After a pause in the host's traffic with the
held region full, the host has seen every take, so it may send 40 - 17 = 23 requests in
three bursts at once. The bound holds because that backlog is limited to 23 and drains at
0.75 a cycle while it arrives at 0.79, not because of takes that the host has not seen. A
cycle model of the request path, swept over 1,536 cases (return of 8, 11 and 15 cycles,
start and length of the hold and the pause, with and without engine contention), peaked at
15 entries, the same as with the engines ready. The ``backlog`` part of +test=stalls holds
one engine with such a pause.

A configuration request at the ingress head moves into its port's configuration slot,
which the merge empties every cycle, because it takes the configuration completion ahead
of the engines' results (Configuration). It is taken in the cycle it reaches the head,
so configuration requests back up no more than searches with the engines ready.
Under round robin with the engines, the slot took about 0.25 requests a cycle while the
searches' results still arrived at the full rate, so configuration requests waited at the
head outside every count of this table, and 40 of them in the window overflowed the FIFO.
The last part of +test=config (``cfgload``) sends searches at the full rate and then only
configuration requests.

The last row relies on the replay rule: the controller takes every replay request in the
cycle it reaches the head, and one outside the window that meets a waiting error entry is
merged into it (Replay, doc/interface.rst). Before that rule a replay request waited at the
head while the transmit side was held in reset, every search of the port waited behind
it, and the queue window no longer bounded the FIFO.

The rule gives no new bound on contexts: the context credits keep at most 128 requests of a
port outstanding, as before. The ingress credits between the partition and the top and the
region room counters are unchanged.

Before the RTL kept the queue limit, the ``backlog`` run showed no resend while one engine
was held not ready for 1,000 cycles and 8 go-back-N resends (two a port) while two were held
(seed 1, commit 65264cb), and ``cfgload`` dropped a burst of configuration requests at cycle
675 (commit acb999c). With the rule and the merge change (commit 89b9cb3) both pass. They
run alone as +test=backlog and +test=cfgload, and at the end of +test=stalls and
+test=config, which keeps the signed-off bench within twelve runs:

.. list-table:: Queue credit runs alone, seed 1, commit 4fc7c9b
   :header-rows: 1

   * - run
     - go-back-N resends
     - requests afterwards
     - results afterwards
   * - ``backlog``, one engine held
     - 0
     - 99.97%
     - 100.00%
   * - ``backlog``, two engines held
     - 0 (8 before)
     - 99.94%
     - 100.00%
   * - ``backlog``, one engine held, host paused with the region full
     - 0
     - 100.00%
     - 100.00%
   * - ``cfgload``
     - 0 (a dropped burst before)
     -
     -

During the pause 16 or 17 requests of each port were held at the top, as the credit word
showed them (its region, and the output register of one port). The ``workload`` request rate
stayed at 99.97%, so the queue window of 40 costs no throughput at the full rate with
engines of 40 cycles.

Protocol models
---------------

The ordering, credit and replay rules of doc/interface.rst are checked by explicit-state
model checking in Murphi, with Rumur as the checker. Two models are kept in model/: a
message model of the host and one port (link.m) and a cycle model of one port's release
path at the top (release.m). ``make model`` calls ``model/run.sh``, which generates and
compiles each verifier (``gcc -O2 -mcx16``) under ``build/model``, runs it with a limit of
300 s and fails on any error or time-out. The script also runs each model once with one
of its fixes removed and fails unless that run finds the fault again.

Sizes are the smallest at which two requests meet on every resource: sequence numbers
modulo 8, contexts modulo 4 and so half the sequence space, as in the design's 8-bit
numbers and 7-bit contexts.

Message model
^^^^^^^^^^^^^

link.m holds the host, a request link and a result link that each carry one burst and
may lose it, the request FIFO, the partition's sequence check, the requests held at the
top until an engine takes them, the count of taken requests, the top's outstanding and
result flags, release, the replay buffer and controller, the result FIFO with its count of
free entries, and the transmit side with its copy of the credit word.

.. list-table::
   :header-rows: 1

   * - parameter
     - model
     - design
   * - sequence numbers
     - 8
     - 256
   * - contexts
     - 4
     - 128
   * - context credits
     - 2
     - 128
   * - queue credits
     - 1
     - 40
   * - requests held at the top
     - 1
     - 68 (ingress FIFO and four regions)
   * - request FIFO
     - 1
     - 16
   * - replay buffer
     - 4
     - 128
   * - result FIFO
     - 1 (2 in the runs that must fail)
     - 16

The host sends new requests within its context credits, its queue window and its send
limit, resends from the ``next_seq`` of the latest credit word within its queue window
(a time-out), asks for a replay from its oldest undelivered result when the released count
shows a result it lacks, and delivers results in order. A resend needs a credit word with
``taken`` equal to ``next_seq``, and the time-out is modelled as the request link and the
request FIFO being empty. The host keeps one replay request on its way. In ``link_replay_merge`` and
``link_replay_waits`` it also sends 2 replay requests outside the window (for the next
result to be released) while the transmit side is in reset, with one credit and only
while its counts are 0, which keeps the run within the limit. These two runs check safety
alone, with a result FIFO of one entry: with the queue credits in the model, the liveness
check of ``link_replay_merge`` no longer finished within the limit. A request enters
the request FIFO only when the FIFO head cannot leave, because the core side drains the
FIFO faster than the link fills it. An engine takes a request held at the top at any time
or never, which is an engine held not ready for any length. The environment may lose any
burst, apply a core, receive or transmit reset at any time, and at some point stop
resetting. A core reset takes host and block back to the start state, and a receive reset
empties the request FIFO. The checks are assertions on every message the host
takes and on every request that reaches the request FIFO (it must not be full),
invariants on contexts, credits, the taken count, the free count and the replay window,
and the liveness property that from every state the host can finish all its requests. Liveness
is checked in states where resets have stopped, so a reset cannot stand in for
progress.

Release model
^^^^^^^^^^^^^

release.m fires one rule per core cycle, and the rule's parameters are the environment's
choices for that cycle: a dispatch, each engine's offer, a replay request, a transmit side
read and a transmit reset. It holds the engines' two-entry skid buffers with registered
ready, the round-robin merge writing one result a cycle, the outstanding and valid flags,
the release loop, the read register, the boundary registers on both sides, the result
FIFO, the freed-entry crossing and its two registers, the count of free entries, the
replay buffer and controller, and the transmit reset hold.

The whole path does not finish within the limit, so run.sh checks it in three parts.

.. list-table::
   :header-rows: 1

   * - part
     - engines
     - outstanding
     - replay requests
     - transmit resets
   * - ``release_merge``
     - 2, one stray result
     - 3
     - none
     - none
   * - ``release_reset``
     - 1
     - 3
     - none
     - any cycle
   * - ``release_replay``
     - 1
     - 2
     - at the head, newest, oldest, one beyond
     - none

All parts use 4 contexts, a replay buffer of 4, a FIFO of 4, a freed crossing of
3 cycles and a reset hold of 4 cycles. The checks are assertions (no result of an
outstanding request dropped, released and replayed data belong to their sequence number,
released entries leave the FIFO in order, no skid or FIFO overflow) and the invariant
that the count of free entries plus the entries and freed counts in flight equals the
FIFO depth whenever no reset is in progress.

Results
^^^^^^^

Measured with ``MODEL_THREADS=3 model/run.sh`` at commit 6350063, wall-clock times on a
shared machine. A full run takes about 14 minutes, and most of ``link``'s time goes to the
liveness check. ``release_replay``, which the queue credits did not change, took 253.4 s
of its 300 s limit, and ran past it with 2 threads, so a full run needs 3 threads or more.

.. list-table::
   :header-rows: 1

   * - run
     - result
     - states
     - time
   * - ``link``
     - no error
     - 5,726,662
     - 158.5 s
   * - ``link_no_window_gate``
     - fails as required, replay window invariant
     - 352,230
     - 5.4 s
   * - ``link_stale_credit_word``
     - fails as required, credit word moves back
     - 443
     - 0.0 s
   * - ``link_no_queue_gate``
     - fails as required, request FIFO full
     - 11,372
     - 0.1 s
   * - ``link_early_resend``
     - fails as required, request FIFO full
     - 786
     - 0.0 s
   * - ``link_replay_merge``
     - no error (safety alone)
     - 13,230,616
     - 113.5 s
   * - ``link_replay_waits``
     - fails as required, request FIFO full behind a rejected replay request
     - 592
     - 0.0 s
   * - ``release_merge``
     - no error
     - 2,688,119
     - 179.4 s
   * - ``release_reset``
     - no error
     - 319,252
     - 8.9 s
   * - ``release_replay``
     - no error
     - 4,537,141
     - 253.4 s
   * - ``release_short_reset_hold``
     - fails as required, free count invariant
     - 1,589
     - 0.1 s
   * - ``release_freed_not_cleared``
     - fails as required, free count invariant
     - 54,335
     - 1.6 s
   * - ``release_replay_no_wait``
     - fails as required, replay buffer read before its write
     - 737
     - 0.0 s

The design holds as many host credits as contexts. ``link`` with ``CREDIT_COUNT`` 4, equal to
its contexts, found no error in 31,050,024 states, liveness included, in 588 s with
4 threads. That is beyond run.sh's limit, so run.sh keeps 2 credits.

Findings
^^^^^^^^

Five faults were found and fixed in the models. The first two are gaps in the
contract, the other three are rules that the contract leaves to the RTL.

.. list-table::
   :header-rows: 1

   * - finding
     - failing case
     - fix
   * - M1 host send limit
     - A result is lost, the host spends the returned credits on new requests, and 128
       later releases overwrite the result before a replay request arrives
     - The host sends sequence number ``s`` only while ``s`` minus its oldest undelivered
       result is below 128 (modulo 256)
   * - M2 credit word after a transmit reset
     - The transmit side's copy of the credit word is reset, and the next credit burst
       moves ``released`` and ``next_seq`` back
     - No burst leaves after a transmit reset until the credit word has crossed again
   * - M3 reset hold
     - An entry released as the reset is seen reaches the FIFO after a 3-cycle hold,
       after the top has reloaded 16
     - The core side drops FIFO writes and holds ``rsp_tx_ready`` low in the cycle it sees
       the reset and the 4 cycles after it (ready stages to the top plus release to FIFO
       stages)
   * - M4 freed count across a reset
     - A freed count from a read in the reset cycle arrives after the reload (count 17)
     - ``rsp_freed`` is zero and the read pointer crossing is cleared during the hold
   * - M5 replay start
     - The controller reads the replay buffer in the cycle after a release, before that
       release's write lands
     - Release stops in the check cycle and the first read is in the next cycle, after
       every released entry's write has landed

Decisions
^^^^^^^^^

- A core reset is told to the host, which sends nothing while it lasts. Host and block
  restart from the initial state.
- A receive reset loses the requests not yet passed to the core side: it empties the
  request FIFO, and the link may lose the request on its way.
- The credit word carries the counts as they stand when the burst starts. Their crossing
  delay only makes the host more careful, and is left out.
- The credit word is sampled whole when a burst starts.
- A result burst carries one result, so a lost burst of several results is a run of
  single losses.
- The replay request is checked against the head at the start of its cycle. Release
  stops in that cycle. A request in the window during a replay restarts it from the next
  cycle with the same end. A request outside the window takes the single error slot.
  The design merges a further one into a waiting entry. The release model offers one only
  while the slot is empty, and the message model checks the merge.
- One entry a cycle enters the read register, error first, then replay, then release,
  and each takes a free FIFO entry.
- The merge checks the flags after the cycle's release, so a result for the context
  released in that cycle is dropped.

Left out
^^^^^^^^

Rates and depths are left to the specification and the testbench runs (+test=workload,
+test=stalls, +test=backlog, +test=halfrate): the skid depth against four engines at full
load, and the length of the release loop. At the model's sizes a skid cannot overflow, so
that assertion is not exercised. The message model has no clock, so it checks the queue
limit's counting (every request not yet taken is inside the host's window, across a wrap,
resends, a lost burst and each reset) but not the rate argument of Queue credits: the
top's room is one request, which no rate splits among engines, and the dispatch rotation
is not modelled. With one queue credit the window holds at most one request outside the
top, so the run ``link`` cannot fill the request FIFO, and the two runs that must fail show
that the FIFO check can fire: without the queue window, and with a host that resends
before ``taken`` has caught up with ``next_seq`` (with two queue credits and a FIFO of
two). Before the merge, a rejected replay request waited at the head behind a full error slot
(``link_replay_waits``). Configuration requests and the context check's drops are not in
the model, and neither is the step of one a cycle in which ``taken`` crosses. Configuration completions as the fifth
merge input, packing of several results per burst, ``burst_max``, CRC and alignment, and
dispatch are not in the models. With the send limit no replay request of the message
model falls outside the window, so error entries are checked in the release model only.
The release model checks the free count by an exact invariant instead of liveness,
because its liveness check does not finish within the limit.

Implementation flow
-------------------

The partition ``lle_port`` is taken from synthesis to its hand-off by one Makefile, stage by
stage. Each stage is a script that starts from the database of the stage before it and saves
its own result twice: as the router's database (``.odb``), from which the next stage starts,
and as DEF, which other tools read. The tools behind each stage, their versions and their
own commands are described in ``tools/README.rst``. Everything a stage writes lies under
``build/lle_port/``.

.. list-table:: Stages of the partition
   :header-rows: 1

   * - stage
     - make target
     - script
     - result
   * - synthesis
     - ``synth-port``
     - ``tools/synth.tcl``
     - ``synth.v``, ``synth.counts``
   * - floorplan, scan swap, taps, power grid, pins
     - ``floorplan-port``
     - ``flow/lle_port/floorplan.tcl``, ``pdn.tcl``
     - ``floorplan.odb``, ``floorplan.def``
   * - global placement, scan stitch
     - ``global-port``
     - ``flow/lle_port/global_place.tcl``
     - ``global.odb``, ``global.def``
   * - design repair, detailed placement
     - ``place-port``
     - ``flow/lle_port/place.tcl``
     - ``placed.odb``, ``placed.def``, ``placed.png``
   * - timing in each mode
     - ``report-port``
     - ``flow/lle_port/report.tcl``
     - ``reports/placed.MODE.*``
   * - clock trees, repair at SS and FF
     - ``cts-port``
     - ``flow/lle_port/cts.tcl``
     - ``cts.odb``, ``cts.def``
   * - global route, repair, detailed route, fill
     - ``route-port``
     - ``flow/lle_port/route.tcl``
     - ``route_global.odb``, ``route.odb``, ``route.def``
   * - repair on extracted wires
     - ``eco-port``
     - ``flow/lle_port/eco.tcl``
     - ``final.odb``, ``final.def``, ``final.v``, ``final.spef``
   * - GDS and picture
     - ``gds-port``
     - ``flow/lib/gds.py``, ``flow/lib/picture.tcl``
     - ``final.gds``, ``final.png``
   * - timing in each mode at SS, TT and FF
     - ``report-final-port``
     - ``flow/lle_port/report.tcl``
     - ``reports/final.MODE.CORNER.*``
   * - hand-off
     - ``handoff-port``
     - ``flow/lle_port/views.tcl``, ``flow/lle_port/handoff.tcl``
     - ``handoff/``

A stage runs again only when the content of one of its inputs changes. Each stage has a stamp
file that holds the SHA-256 sums of its inputs (scripts, constraints, netlist or database of the
stage before) and the settings that reach it, and the stamp is rewritten only when these differ.
A new date on an unchanged file therefore starts nothing. Both tools run with 4 threads
(``THREADS``) and the placer with seed 1, and two runs of the same inputs give the same DEF.

``make ci-flow`` takes the partition through global placement and then runs the
floorplan-and-scan check. A stage exits with a nonzero status, and the build stops, when its
constraints fail to read or contain a query that matches nothing, when an endpoint is
unconstrained (``check_setup``), when a cell's supply pin is not on a supply net or a supply net
is not one connected grid, or when a macro is unplaced, not fixed, outside the core, off the
manufacturing grid, in a wrong orientation or overlaps another.

Synthesis
^^^^^^^^^

Synthesis maps to the ASAP7 slow corner (SS, 0.63 V, 100 C) with the RVT and LVT libraries.
SLVT is not used. The flops, tie cells and taps come from RVT. The following cells are barred:

- ``DFFHQx4``, which has no scan twin,
- the ``xp`` and ``x1p`` sizes, which the platform bars to ease routing,
- the scan flops and clock gates, which enter only through the scan swap and the RTL's own
  clock multiplexers,
- any Liberty cell without a layout in the kit's LEF (there are none at present).

Registers are kept one for one with the RTL and store the RTL's polarity, so that the sign-off's
register match can follow them through the layout. Arrays are built from flops. The constraints
are ``constraints/lle_port.flow.sdc``, and a constraint that fails to read ends the run with a
nonzero status.

.. list-table:: Partition by unit at ``DESKEW_DEPTH`` 3
   :header-rows: 1

   * - unit
     - cells
     - flip-flops
     - area (um2)
   * - ``lle_rx_deskew``
     - 2,602
     - 1,098
     - 425
   * - ``lle_rx_crc``
     - 1,408
     - 122
     - 236
   * - ``lle_rx_unpack``
     - 3,691
     - 734
     - 518
   * - ``lle_req_cdc``
     - 18,441
     - 5,192
     - 2,733
   * - ``lle_req_out``
     - 1,036
     - 333
     - 154
   * - ``lle_rsp_cdc``
     - 5,702
     - 1,346
     - 821
   * - ``lle_credit_cdc``
     - 300
     - 88
     - 46
   * - ``lle_tx_pack``
     - 2,168
     - 390
     - 321
   * - partition's own logic
     - 347
     - 136
     - 56
   * - sum of the above
     - 35,695
     - 9,439
     - 5,310
   * - flat synthesis
     - 29,856
     - 9,439
     - 5,224

The flat figures are the partition's synthesis in the clean build of commit 2e60627, in which
9,415 flip-flops have a scan twin and 1,765 cells are LVT. Each unit is synthesized alone by
``make units`` (commit 854f04a) with the same library, threshold flavors, dont-use list and
register policy. Its clocks run at 889 ps, and the far side of its ports gets 10% of the
period (``constraints/units.sdc``). The partition's own logic (clock multiplexers,
synchronizers, the result boundary register and the ``TX_CFG`` hold registers) is
synthesized with the units as black boxes.

The units add up to 5,839 cells (19.6%) more than the flat partition, but to only 87 um2
(1.7%) more area and to the same flip-flops. Of these cells, 6,015 are inverters. In the
partition, 5,084 of the request FIFO's 5,120 storage flops take their D input from an OAI22
that is driven by the flop's own QN and by the QN of the unpacker's request register, so no
inverter is needed. Alone, the FIFO's write data arrives at true polarity, and each storage
bit takes an AO32 and an inverter. The other cells differ by 176 (0.6%). Giving the far side
of the ports 50% of the period instead of 10% moves the sum by 73 cells.

The first estimate of 26,000 cells took about 8,400 flip-flops and 17,600 cells of logic. At
``DESKEW_DEPTH`` 3 the partition has 9,439 flip-flops and 20,417 other cells, of which 5,215
are OAI22 gates (5,084 of them the request FIFO's holds) and 4,082 are inverters. The request
FIFO holds 5,192 of the flip-flops (16 entries of 320 bits and its pointers). Each word of
deskew depth adds 264 flip-flops, as the sweep below shows, and the planned depth of 4 would
give 30,648 cells.

.. list-table:: Cells against ``DESKEW_DEPTH`` (``make synth-port DESKEW_DEPTH=n``, commit 854f04a)
   :header-rows: 1

   * - depth
     - cells
     - flip-flops
     - cell area (um2)
   * - 3
     - 29,856
     - 9,439
     - 5,224
   * - 4
     - 30,648
     - 9,703
     - 5,349
   * - 5
     - 31,238
     - 9,967
     - 5,446
   * - 6
     - 31,864
     - 10,231
     - 5,557

Floorplan
^^^^^^^^^

The core is sized from the netlist as it stands after the scan swap. The floorplan script adds
the area that each swapped flop gains (0.2916 to 0.3645 um2 for ``DFFHQNx1`` to ``SDFHx1``)
to the synthesized cell area, and makes the core a rectangle twice as wide as it is tall at 54%
utilization. With rows of 0.27 um and sites of 0.054 um, a 2:1 core has exactly ten times as
many sites in a row as it has rows, so the row count fixes the core:

.. math::

   N_{rows} = \mathrm{round}\left(\frac{1}{0.27}\sqrt{\frac{A_{cells}}{0.54 \cdot 2}}\right),
   \qquad N_{sites} = 10 N_{rows}

The die adds 1.08 um above and below the core and 2.16 um at each side, so it keeps the core's
aspect.

The outline was fixed at RTL freeze, at 274 rows (11,595 um2 of die), and the floorplan now
keeps those rows. Sized anew from the queue credit RTL's cells, the rule above gave 275 rows
and 11,677 um2, over the die area goal of 11,600 um2. The queue credit netlist fills the
fixed core to 54.3%.

.. list-table:: Partition outline
   :header-rows: 1

   * - figure
     - value
   * - cell area after the scan swap
     - 6,033 um2
   * - rows, sites per row
     - 277, 2,770
   * - core
     - 149.58 x 74.79 um (11,187 um2)
   * - die
     - 153.90 x 76.95 um
   * - utilization at the floorplan
     - 53.9%
   * - utilization after repair and detailed placement
     - 57% (taps, repair and scan buffers included)

Four of these side by side with channels of 12 um need a top die about 650 um wide, against
the 580 um planned for 26,000 cells.

Pins
^^^^

The PHY pins lie on the south edge and the core-side pins on the north edge, on M5. Each edge is
cut into stretches, one for each group, as long as the group's share of the edge's pins (a group
counts at least eight pins). The lanes keep their bits adjacent and in order, so that the top can
run them straight to its PHY edge. The north groups spread over their stretches.

.. list-table:: Pin groups, west to east
   :header-rows: 1

   * - edge
     - group
     - ports
   * - south
     - lane 0 to lane 3
     - ``rx_laneN``, ``tx_laneN``
   * - south
     - PHY control
     - ``rx_clk_full``, ``rx_clk_half``, ``rx_half_rate``, ``rx_rst_n``, ``tx_clk_full``,
       ``tx_clk_half``, ``tx_half_rate``, ``tx_rst_n``
   * - south
     - lane 4 to lane 7
     - ``rx_laneN``
   * - north
     - result bus
     - ``rsp_valid``, ``rsp_kind``, ``rsp_seq``, ``rsp_data``
   * - north
     - flow control
     - ``req_credit``, ``req_taken``, ``rsp_freed``, ``rsp_tx_ready``
   * - north
     - core clock and reset
     - ``core_clk``, ``core_rst_n``
   * - north
     - request bus
     - ``req_valid``, ``req_data``
   * - north
     - configuration
     - ``cfg_rx``, ``cfg_tx``
   * - north
     - scan
     - ``scan_clk``, ``scan_mode``, ``scan_en``, ``scan_in``, ``scan_out``

The result bus sits above the transmit lanes, which lie in the west two thirds of the south edge
with lanes 0 to 3.

Power grid and taps
^^^^^^^^^^^^^^^^^^^

Every row has VDD and VSS rails on M1 and M2 (0.018 um). Straps run on M5 (vertical, 0.12 um)
and M6 (horizontal, 0.288 um) in pairs every 20 rows (5.4 um), so each rail meets a via stack to
M5 every 5.4 um. The M6 straps are the partition's supply pins, which the top's M7 straps
cross. The grid blocks about 6% of the M5 tracks and 13% of M6.

The rails are the weakest part of the grid. Between two via stacks 5.4 um apart, a rail carries
the current of the cells along it and drops most at the middle, 2.7 um from either stack. An
assumed 100 mA for the whole partition, spread over its 41,600 um of rail, is 2.4 uA/um, and the
M1 and M2 rails in parallel have 28 ohm/um, so the drop there is
2.4 uA/um x 28 ohm/um x (2.7 um)^2 / 2 = 0.25 mV, well inside the partition's share of 1% of the
supply. The power analysis of the routed partition replaces this estimate.

Taps (``TAPCELL``) stand at both ends of every row and every 25 um in a checkerboard, which
leaves every cell within 25 um of a tap in its own row and within 12.5 um along each well,
inside the kit's 30 um.

Scan
^^^^

After the floorplan, each plain rising-edge flop (``DFFHQNx1`` to ``x3``) is replaced by its
scan twin (``SDFHx1`` to ``x3``) with the same D, CLK and QN connections. The reset synchronizers
(``u_*rst_sync*``) and the clock multiplexers' own flops (``u_*_clkmux``) stay plain, and so do
all flops with an asynchronous reset, for which the kit has no scan twin. ``SDFHx1`` has only
QN, so each stage of a chain inverts.

After the first global placement the scan flops are stitched by location. A flop's clock domain
is found by tracing its clock pin back through buffers, inverters and clock gates to
``core_clk`` or to the output of a clock multiplexer (``u_rx_clkmux.u_scan_mux``,
``u_tx_clkmux.u_scan_mux``). Each domain is cut into vertical stripes of equal flop count, one
for each chain, and each chain runs down the west half of its stripe and back up the east half,
so that it starts and ends near the scan pins on the north edge. A synchronizer's first stage
(``*.stage1_q*``) never ends a chain. Chains are planned at 400 flops. The 24 scan ports do
not give every domain chains that short, so the ports go one by one to the domain with the
longest chains. Unused ``scan_out`` bits are tied low. ``scan_en`` reaches the SE pins through a
buffer tree of ``BUFx4f`` with at most 24 loads each.

.. list-table:: Scan chains, stitch report of the build of commit 35e84db
   :header-rows: 1

   * - domain
     - scan flops
     - chains
     - longest chain
   * - ``core_clk``
     - 1,749
     - 5
     - 350
   * - ``rx_clk``
     - 7,127
     - 17
     - 420
   * - ``tx_clk``
     - 539
     - 2
     - 270

Placement
^^^^^^^^^

Global placement runs twice at a target density of 0.62: first by wire length alone, to give
the scan stitch its locations, then timing-driven and incremental with the chains in place.
Design repair and detailed placement follow. Timing is read at the slow corner with
placement parasitics and ideal clocks, from the flow's constraints and from each mode's own.
The first stages of the clock multiplexers' full legs (``u_rx_clkmux.u_full_stage1/D``,
``u_tx_clkmux.u_full_stage1/D``) are reached only by the rate-select inputs, which therefore
have an arrival at their own direction's clock edge, so that these ends are timed. The
figures below come from a run with that arrival in place.

.. list-table:: Setup slack after detailed placement (ps)
   :header-rows: 1

   * - mode
     - ``core_clk``
     - ``rx_clk``
     - ``tx_clk``
     - ``scan_clk``
   * - full
     - 123.6
     - 153.4
     - 33.6
     -
   * - half
     - 123.6
     - 674.7
     - 677.5
     -
   * - shift
     -
     -
     -
     - 786.6

No path fails, so the total negative slack is 0 in every mode. The closest path in full mode
runs from the result FIFO's read index (``u_rsp_cdc.rd_index_q[3]``) through the read
multiplexer and the packer to ``u_tx_pack.lane_q[0][10]``, 22 stages. Placer seeds 2 and 3 left
52 and 77 ps on ``tx_clk`` in full mode and at least 112 ps on the other clocks, so the margin is
not an accident of the draw.

Clock trees and repair
^^^^^^^^^^^^^^^^^^^^^^

Three trees are built. The core clock's tree starts at the ``core_clk`` port, and each port
clock's tree at the output of its clock multiplexer (``u_rx_clkmux.u_scan_mux``,
``u_tx_clkmux.u_scan_mux``), so that one tree serves full rate, half rate and shift. The
trees use LVT ``BUFx4f`` to ``BUFx16f`` with a ``BUFx16f`` root, because on the placed
partition LVT buffers took the receive tree from 232 to 190 ps below its multiplexer against
RVT ones. Clock wires are estimated as M5, and skew is bounded at 60 ps, under the 80 ps
target. Placement has already put a buffer on every data port and a ``BUFx4f`` on each PHY
clock input and on ``scan_clk``, and the core tree's root stands on its port.

Once the trees are built the constraints are read again, so that the port budgets count from
the mean arrival at the registers. Design, setup and hold repair follow at SS and FF in one
session, hold with a margin of 10 ps, because hold inside a partition reads a few
picoseconds worse when it is timed flat with the top. The stage fails unless every scan
enable hangs on a buffer tree from ``scan_en`` with at most 64 loads a net (setup repair
merges the stitch's buffers) and every supply pin is connected.

The flow's constraints time every port in shift as well (on the scan clock, with
``-add_delay``), and the scan ports at the core clock as the functional modes do. Without
that, the sign-off found 0.2 ps of hold on core-domain outputs in shift and 11.8 ps of setup
on ``scan_in`` in full mode, where the flow had reported 12 and 100 ps.

In shift every clock input carries the scan clock. The core tree starts at ``core_clk`` and
the port trees at ``scan_clk`` through the multiplexers, so the registers' clocks spread
from 105 to 272 ps at SS. The paths between the core and port domains, and the ports against
the shift budget, therefore need hold buffers, and these are most of the partition's hold
buffers.

Routing
^^^^^^^

Signals route on M2 to M6 and clocks on M4 to M6. M7 and above belong to the top, which
joins the M6 supply straps with its own M7 straps. The detailed router uses M1 only to reach
pins. When it was allowed to route on M1, it left small M1 patches beside pins, and one of
them widened the metal over a cell's V0 cut and broke the kit's rule V0.M1.AUX.3. Repair
runs on the global routes with incremental rerouting, and detailed routing starts only when
the global route ends without overflow and setup and hold are both above -9 ps. The kit's
technology LEF has no antenna rules and the kit has no diode cell, so the antenna check
after the global and the detailed route fails the stage on any finding. Every row is filled
with ``FILLER`` and ``FILLERxp5`` of each flavor in use, since a filler fills only beside
cells of its own implant. Decap cells are not used, because placed after routing they can
break spacing to the wires.

ECO
^^^

The ECO stage extracts the routed wires with the kit's rules and reads them for SS and FF.
Design, setup and hold repair then edit the netlist in place. Cells that the repair left
alone are locked while the new ones are legalized, the wires of every net whose pins changed
or moved are removed, and the incremental global route and a detailed route connect them
again. Fillers are removed before and placed again after. The stage runs on every build and
writes ``final.odb``, ``final.def`` and ``final.v`` (without fillers), whether or not it
changed anything. Most of its hold buffers pad ends that the router judges too narrow for
coupling, since no end misses setup or hold on the extracted wires.
``make equiv-port PORT_EQUIV_STAGE=final`` proves the final netlist equal to the RTL, as
``equiv-port`` does for the netlist of global placement.

GDS
^^^

``flow/lib/gds.py`` streams ``final.def`` with KLayout, using the platform's layer map and
the kit's cell GDS of each flavor in use. The technology and cell LEF are given with
absolute paths, because the platform's technology file names them relative to the DEF's
folder, and a via that no LEF defines is then dropped with only a warning. The script fails
unless the top cell holds exactly as many instances as the DEF has components and vias, and
on any cell without a layout. Without the LEF the count fell from 612,355 to 214,307
instances, and the script failed.

Views and hand-off
^^^^^^^^^^^^^^^^^^

``flow/lle_port/views.tcl`` writes the timing view of one corner in a session of its own,
and the abstract in the slow corner's session, from the database that ``VIEW_STAGE`` names
(``placed`` or ``final``). From a routed database it also extracts the wires and writes them
as SPEF beside the view. The top's make writes ``build/lle_port/views/`` from the stage that
``PORT_VIEW_STAGE`` names (see Partition views). ``make handoff-port`` writes its own set
from the final database into ``build/lle_port/handoff/``: the GDS, the abstract, the timing
views and extracted wires of SS, TT and FF, the netlist without fillers, each mode's
constraints as the timer resolves them on the final layout, and a ``MANIFEST`` with the
SHA-256 sum of each file. The three SPEF files hold the same wires, because the kit has one
set of extraction rules.

Sign-off target
^^^^^^^^^^^^^^^

``make signoff`` builds the partition's hand-off (from the RTL if the build folder is
empty), runs the partition's whole sign-off, builds the top through ``TOP_FINAL_TARGET``
(``final-top``) on the partition's final views, and runs the top's sign-off. It then runs
the scan shift simulation and the own target checks on the routed netlists
(``SCAN_STAGE=final``, ``TARGET_STAGE=final``). Every step runs, and any failure fails the
target.

Results after routing
^^^^^^^^^^^^^^^^^^^^^

The figures come from the build of commit 35e84db (29,856 cells after synthesis), at 8
threads on a shared machine.

.. list-table:: Stages
   :header-rows: 1

   * - stage
     - wall time
     - result
   * - synthesis to placement
     - 30 s
     - 852 port buffers, 5 clock input buffers
   * - clock trees and repair
     - 112 s
     - 3,456 hold buffers, 60.3% utilization
   * - global route and repair
     - 51 s
     - 1,002 tracks of overflow on the first routes, none after 3 extra rounds, 29.7% of
       the tracks used, 63 hold buffers
   * - detailed route and fill
     - 8 s
     - 0 violations, 0 antenna findings, 0 wiring faults
   * - ECO
     - 31 s
     - 233 hold buffers, 102 nets rerouted, 0 violations
   * - GDS
     - 21 s
     - 621,715 instances (192,345 components, 429,370 vias)
   * - hand-off views and constraints
     - 71 s
     -

The final layout has 6,641 um2 of cells at 60.7% utilization, 37,620 placed cells without
fill and taps (as the sign-off counts them) and 243,000 um of signal wire, 162 um of it on
M1. The clock slew at a register is at most 28 ps, and the final netlist is proved equal to
the RTL.

In full mode at SS the clocks reach the registers at 105 to 135 ps (``core_clk``), 234 to
289 ps (``rx_clk``) and 217 to 261 ps (``tx_clk``), and at FF at 62 to 82, 131 to 164 and
123 to 149 ps. The port clocks are counted from the PHY clock pin, the multiplexer included,
and the spread includes the 5% derates, so the trees' own skew is smaller (4 to 8 ps by the
tree builder). Half mode is within 2 ps of full mode. The partition's slow timing view gives
the top 101 to 154 ps as the clock tree path of ``core_clk``, depending on the input slew.

.. list-table:: Worst slack by sign-off, final layout (ps)
   :header-rows: 1

   * - mode
     - SS setup
     - SS hold
     - TT setup
     - TT hold
     - FF setup
     - FF hold
   * - full, half
     - 27.9
     - 38.5
     - 143.2
     - 22.4
     - 203.3
     - 13.5
   * - shift
     - 235.8
     - 38.5
     - 926.1
     - 22.4
     - 1315.1
     - 9.8

The sign-off's ``slack``, ``electrical``, ``clocks``, ``routing``, ``drc`` and ``lvs``
checks pass on this layout, with ``drc`` judging 36 of its 128 windows. ``placement`` and
``grid`` passed on the layout before routing moved to M2 and were not run again. The two
layouts differ only in the ECO's few hundred hold buffers and in the wires. The power and IR
drop checks have not been run. The closest setup path runs from ``scan_in`` in full mode to
the ``SI`` pin of a receive-domain scan flop, where the core-side budget and the crossing
bound of one core period leave 28 ps after the hold buffers that shift needs on the same
wire. The sign-off's mean clock arrivals at SS are 119 ps (``core_clk``), 260 ps
(``rx_clk``) and 239 ps (``tx_clk``).

Floorplan-and-scan check
^^^^^^^^^^^^^^^^^^^^^^^^

``scripts/check_floorplan.py`` reads the floorplan DEF, the placed DEF, the kit's LEF and the
flow's scripts, and fails on any of the following:

- a partition outline whose aspect is more than 1% from 2:1, or a flow setting other than 2,
- a utilization at the floorplan (cells without taps over the rows) more than 1 point from 54%,
  or a partition row count other than the 274 of RTL freeze,
- a signal pin off its edge, or lanes that overlap or are out of order along the south edge,
- a signal pin or wire above M6 in the partition (M7 at the top), or signal routing layers in
  the flow that end elsewhere,
- at the top, a macro that is not fixed, in an orientation other than N, FN, S or FS, with a
  cell inside its 2 um keep-out, or a row beside it shorter than 14 um, and in the partition any
  macro at all,
- at the top, a lane pin whose net, or the net beyond its port buffer, meets any other cell than
  that buffer and the partition's pin,
- a scan chain that is broken, does not reach its ``scan_out``, mixes clock roots, ends on a
  synchronizer's first stage or holds more than 440 flops, a scan flop in no chain, an unused
  ``scan_out`` that is not tied low, or a scan enable that ``scan_en`` does not reach through
  buffers.

The chain limit of the check is a tenth above the planned 400, because the 24 ports cannot hold
the partition's flops in chains of 400 in every domain.

Hold and repair buffers arrive after placement, so the lane nets are also checked on the top's
final database alone (``--only lanes``, ``make check-top-lanes``, on which ``final-top``
depends).

Equivalence of the partition netlist
------------------------------------

The last netlist of the partition flow is proved equal to the RTL of ``lle_port`` in every
CI run. The netlist is written from the global-placement database, so it holds the scan
flops of the scan swap, the stitched chains with their ``scan_en`` buffer tree, and the
buffers and sizes of the timing-driven placement. ``make equiv-port`` depends on
``build/lle_port/global.odb`` and fails unless the checker proves equivalence.

Inputs
^^^^^^

.. list-table::
   :header-rows: 1

   * - input
     - source
   * - netlist
     - ``global.odb`` written as Verilog by the router, without tap cells (no timing view)
   * - functional netlist
     - the same with the ``scan_out`` port removed, so its buffers drive internal nets
   * - reference
     - the RTL files of ``designs/lle_port.json`` with the flow's ``DESKEW_DEPTH``,
       written flat at word level without ``scan_out``
   * - hints
     - the inner stages of synthesis (``build/lle_port/stages``)
   * - libraries
     - the slow-corner Liberty of the threshold flavors in ``VT_FLAVORS``

Outputs go to ``build/lle_port/equiv/``: ``global.v`` (the full netlist), the job, the
reference findings, the checker's report (``report.json``) and log.

Settings
^^^^^^^^

.. list-table::
   :header-rows: 1

   * - setting
     - value
     - reason
   * - registers
     - free, one-way replacement
     - The kit's flops hold the complement of D, and a paired comparison that allows
       the complement needs plain clocks, which the clock multiplexers are not.
   * - clocks
     - ``core_clk``, ``rx_clk_full``, ``rx_clk_half``, ``tx_clk_full``,
       ``tx_clk_half``, ``scan_clk``
     - every clock input of the partition
   * - constants
     - ``scan_en`` = 0
     - functional comparison of the stitched scan flops
   * - unknown values
     - an x of the RTL may take any value
     - the deskew reads past its last entry at a depth of 3, and unique cases leave
       their default open
   * - pulse guards
     - off
     - required with several clocks
   * - wall budget
     - 600 s
     - a run that ends without an answer fails

Synthesis writes its inner stages (``synthesize -stages``). Without them the checker
found no relation between the registers in 1005 s and ended inconclusive. With them the
proof takes about 12 s. The option leaves the netlist unchanged, which was confirmed by
comparing two synthesis runs byte for byte.

Results
^^^^^^^

.. list-table::
   :header-rows: 1

   * - step
     - wall time
   * - ``make ci-flow`` from an empty folder (synthesis, floorplan, global placement)
     - 21 s
   * - ``make equiv-port`` (netlist, reference, proof at 4 threads)
     - 14 s
   * - the same on a netlist with one AND2 replaced by an OR2
     - 61 s, not equivalent (exit 1), the changed gate first among the suspects

Limits
^^^^^^

The proof holds with ``scan_en`` at 0, so shift mode and the chain order are not
compared. ``scan_mode`` is left free, so the scan clock leg and the reset bypass are
covered in capture. Glitches on clocks and resets and clock-domain crossings are not
judged, and power-up is compared one way (every power-up state of the netlist behaves as
some state of the RTL). One register bit of the RTL that nothing reads
(``u_rx_unpack.select_q[9][8]``) has no partner in the netlist.

Top-level implementation
------------------------

The top level (``lle_top``) places four copies of the hardened partition (``u_port0`` to
``u_port3``) in a row along the south edge, which faces the PHY, and its own logic and 28
register files in a band above them. The top is synthesized with the partition as a black
box, timed by the partition's Liberty view and placed against its abstract. Signals route
on M2 to M7. M7 to M9 carry the supply from a bump array over the die.

Floorplan
^^^^^^^^^

The die follows from the partition's size, which is read from its abstract. Partitions
stand on a step that is a whole number of placement sites (0.054 um) and of M5 pitches
(0.048 um), so that every copy has its pins on the top's tracks. The smallest such grid is
0.432 um. The step is the largest multiple of 0.432 um that leaves a channel of at most
12 um between copies. The first and last copies are flush with the west and east core
edges, and all four are flush with the south core edge.

.. list-table::
   :header-rows: 1

   * - quantity
     - rule
     - value with a 153.36 x 76.68 um partition
   * - partition step
     - largest multiple of 0.432 um not over partition width + 12 um
     - 165.024 um
   * - channel between partitions
     - step - partition width
     - 11.664 um
   * - core width
     - 3 steps + partition width, in whole sites
     - 648.432 um (12,008 sites)
   * - band above the partitions
     - 90 um, in whole rows
     - 89.91 um (333 rows)
   * - core height
     - partition height + band
     - 166.59 um (617 rows)
   * - margin, core to die
     - three grid steps on every side
     - 1.296 um
   * - die
     -
     - 651.02 x 169.18 um

The band depth is set by routing, not by cell area. The dispatch crossbar carries four
320-bit request buses from the ingress queues to any of the four engine queues, and the
result route carries four 64-bit results to any port, so a few thousand wires cross the
band horizontally. M2, M4 and M6 give about 40 free horizontal tracks per micron once the
rails and straps are taken out, which asks for 60 to 80 um. The band's rows are only about
30% full after placement.

Register files
^^^^^^^^^^^^^^

The register files are found by their masters and instance names (``u_queueE.u_ramK``,
``u_robP``, ``u_replayP``) and placed on the manufacturing grid with their pins on tracks.
They are fixed and keep a 2 um keep-out, in which no row is made. Their pins are on the
west edge (M4). A macro whose pin edge faces east is mirrored (MY). Every pin edge faces a
channel whose rows are at least 14.4 um long, room for about five hold buffers on each
input. Any row piece beside a macro that is shorter than 14 um is removed, because it would
get no tap cell.

Each slot is the x span of one partition. Positions are given from the slot's west edge.

.. list-table::
   :header-rows: 1

   * - macros
     - place
     - orientations
   * - reorder buffer ``u_robP``, replay buffer ``u_replayP`` (fakeregfile_128x64)
     - at 16.40 to 51.52 um, 10 um above partition P, over its result pins, with an
       18.4 um channel between them
     - MY, MY
   * - engine queue ``u_queueE``, five fakeregfile_64x64
     - flush with the north core edge at 55.94 to 134.54 um of slot E, in pairs back to
       back with an 18.4 um channel between pairs
     - R0, MY, R0, MY, R0

No queue group shares an x span with a reorder or replay buffer, so no macro column
stacks two macros deep, and the partitions' north pins are free to the router. The logic
of each port's buffers lies east of them after placement, so both face east. The queue
group is centered between the buffers' keep-out and a 16.4 um strip of full rows at the
slot's east end, and the floorplan stops if it does not fit there.

A register file has about 80 inputs that switch (the write mask is tied). Five hold
buffers on each take about 400 buffers of some 0.05 um2, or 20 um2, against 400 to
480 um2 of rows in the channel that its pin edge faces, which two macros share at most.

Pins
^^^^

Every PHY pin (``pP_*``) is placed on M5 at the south die edge, at the x of the partition
pin that it drives or is driven by, so the partition's own pin order holds at the top. The
north edge holds the rest on M5, in groups.

.. list-table::
   :header-rows: 1

   * - group
     - pins
     - place
   * - engine E
     - ``engE_rsp_*``, ``engE_req_*``
     - slot E, 16.40 um to 16 um before the partition's east edge
   * - partition P scan
     - ``scan_in`` and ``scan_out`` bits ``24*P`` to ``24*P+23``
     - last 16 um of slot P, above the partition's scan pins
   * - control
     - ``core_clk``, ``core_rst_n``, ``scan_clk``, ``scan_mode``, ``scan_en``, scan bits 96 to 127
     - the channel west of slot 2 and the first 16.40 um of slot 2

Power grid
^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - layer
     - use
     - width
     - pitch of a VDD and VSS pair
   * - M1, M2
     - rails
     - 0.018 um
     - row
   * - M5, M6
     - straps over the top's rows, as in the partition
     - 0.12 um, 0.288 um
     - 5.4 um
   * - M5
     - straps over each reorder and replay buffer (M4 pins)
     - 0.12 um
     - 2.7 um
   * - M5
     - straps over each engine queue (M4 pins)
     - 0.216 um
     - 2.35 um
   * - M7
     - straps over the whole core, joining the partitions' M6 pins
     - 0.544 um
     - 10.8 um
   * - M7
     - a second pair over the partitions, between the core's pairs
     - 0.288 um
     - 10.8 um
   * - M7
     - straps over each engine queue, above its M5 straps
     - 0.288 um
     - 2.35 um
   * - M8, M9
     - mesh under the bumps; M9 is the grid's pin layer
     - 0.48 um
     - 1.04 um

The vias between M6 and M7 use a cut pitch of 0.078 um and those between M8 and M9 a cut
pitch of 0.114 um, since the default arrays break the deck's via spacing. The reorder and
replay buffers' grid has a 1 um halo, under the rows' 2 um keep-out, so the last rail below a
macro still meets a strap. The queues' grids have the halo only on the sides where no other
queue abuts.

The queues' M5 and M7 straps meet only through the core's M6 straps where these cross them.
Both layers run vertically, so a direct join would be a via stack as long as the macro, with
an M6 pad under every strap that closes M6 over the queues and pushes the horizontal wiring
into the channel below them. A grid with such a join left 93 routing violations in that
channel (``runs/top_ir.rst``, Third pass). Signals are routed on M7 and below, so the mesh
takes the most metal that the spacing rules allow. A partition's grid replaces the core's
straps over the macro, which is why it draws the core's M7 pairs as well as its own.

The top is allowed 2% of drop and each partition 1%. On this kit, a grid up to M9 at
1.6 W/mm2 with bumps of one rail 50 um apart dropped 1.3% when each bump fed the straps
under a 16 um pad, and 2.7% when it fed one point. The top is expected near that density
(28 register files at 2 mW, four partitions and the top's own logic on 0.11 mm2). The
bumps therefore stand on a 40 um array, VDD and VSS alternating like a checkerboard, so that bumps of one rail are 56.6 um apart on the diagonal, and each bump
feeds every M9 strap of its net under a 16 um pad at points 2 um apart. The floorplan
writes these feed points as ``[power] sources`` to ``build/lle_top/bumps.toml``.
``signoff/lle_top.bumps.toml`` is a copy that the top's sign-off configuration includes, and
the sign-off checks that it equals the one that the build wrote.

A clock buffer draws the switching current of its whole net through one spot of its row's
rails. With the buffers where the tree builder left them, the top's own drop analysis (each
partition at the power of its sign-off run, each register file at 2 mW) put two leaf buffers
midway between M5 straps at 16.5 mV, against the 2% share of 14 mV, while the rest of the die
stayed under 11.5 mV. After the tree, each clock buffer is therefore centred on its nearest
pair of M5 straps before legalization. Halving the M5 pitch instead left 2,374 routing
violations, most of them at pins on M1.

Partition views
^^^^^^^^^^^^^^^

The partition's abstract and its Liberty views are written from the partition's database of
the stage that ``PORT_VIEW_STAGE`` names (final by default, placed in CI, which does not
route the partition), each corner in a session of its
own, and a routed database adds its extracted wires. With several corners loaded, every view
gets the slow corner's clock-to-output, which hides hold misses at the top. The views are
written from ``constraints/lle_port.view.sdc``, which has no driving cells: a driving cell
on the clock port would be counted into every arc.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``build/lle_port/views/lle_port.lef``
     - abstract, M1 to M6 blocked over the whole block, signal pins on M5, supply pins on M6
   * - ``build/lle_port/views/lle_port.slow.lib``
     - SS corner
   * - ``build/lle_port/views/lle_port.typical.lib``
     - TT corner
   * - ``build/lle_port/views/lle_port.fast.lib``
     - FF corner

Synthesis and scan
^^^^^^^^^^^^^^^^^^

The top is synthesized from ``design.json``'s files less the partition's own, with the
package and the synchronizers kept, since both levels use them. The partition is read as a
black box through its slow view, and the register files' views are read last. The top's own
flops are swapped for their scan twins at the floorplan and stitched by location after the
first global placement into chains of at most 400 flops on ``scan_in[127:96]`` and
``scan_out[127:96]``. Bits 95 to 0 pass straight to the partitions' scan pins.

``scan_en`` enters through a root buffer (``scan_en_root_buf``) beside its pin, which drives two
buffers. The top's own scan enables and the clock gates' test enables hang on the stitched
tree behind ``scan_en_core``. The four partitions' ``scan_en`` pins hang on a net of their own
behind ``scan_en_partitions``, which carries no endpoint of the top, so that only design
repair buffers it for its length. The split is made after the timing-driven placement, and
the nets from the pin to the split are held (dont_touch), so that no hold buffer lands ahead of
it. The partitions' views hold ``scan_en`` at 0, so the top's sign-off does not time this
path. The partition counts on the 10% of the scan period that the partition port budgets
leave the top's route (500 ps), and the flow's constraints hold the top's repair to it: a
bound from the root buffer's input to the four partitions' ``scan_en`` pins. Unbounded, only
design repair buffered the net, and it reached ``u_port3`` 685 ps after the root buffer at SS,
which missed flat setup by 9.8 ps; bounded, 402 ps (``runs/flat_shift.rst``, sixth pass).
Flat timing measures the whole path. The stages from the clock tree on fail unless every
partition's pin reaches ``scan_en`` through buffers alone, on nets without a scan flop of the
top, and through the held nets.

Stages
^^^^^^

.. list-table::
   :header-rows: 1

   * - target
     - step
     - output in ``build/lle_top``
   * - ``views-port``
     - partition abstract and Liberty views
     - ``build/lle_port/views``
   * - ``synth-top``
     - synthesis
     - ``synth.v``
   * - ``floorplan-top``
     - floorplan, macros, scan swap, taps, power grid, bumps, pins
     - ``floorplan.odb``, ``floorplan.def``, ``bumps.toml``
   * - ``global-top``
     - global placement, scan stitch, timing-driven placement
     - ``global.odb``, ``global.def``
   * - ``place-top``
     - repair, detailed placement, picture
     - ``placed.odb``, ``placed.def``, ``placed.png``
   * - ``report-top``
     - timing in each mode at the slow corner
     - ``reports/placed.MODE.*``
   * - ``check-top``
     - floorplan and scan check
     -
   * - ``cts-top``
     - clock trees, clock buffers onto the straps, repair at SS (setup) and FF (hold)
     - ``cts.odb``
   * - ``route_global.odb``
     - global route, repair on the global routes
     - ``route_global.odb``
   * - ``route-top``
     - detailed routing in a session of its own, fill
     - ``route.odb``, ``route.spef``
   * - ``shift_hold.tcl``
     - buffers ahead of the scan outputs for hold in shift, found on the routed database at FF
     - ``shift_hold.tcl``, ``reports/shift_hold.route.FF``
   * - ``eco-top``
     - those buffers, then repair by small edits on the extracted wires
     - ``final.odb``, ``final.v``, ``final.spef``
   * - ``check-top-shift-hold``
     - hold of the scan outputs in shift on the final database, at SS, TT and FF
     - ``reports/shift_hold.final.*``
   * - ``final-top``
     - GDS with the partitions' GDS merged, after ``check-top-lanes`` and ``check-top-shift-hold``
     - ``final.gds``
   * - ``ir-top``
     - static drop at TT from the bumps
     - ``reports/final.ir``

Detailed routing that leaves violations fails its stage. Markers that remain after a second
call and a reroute of the nets that they name take the wires of every signal net with a pin
within 3 um of a marker, and those are routed again once. ``ROUTE_DRC_ALLOWED`` (0 by
default) lets a build with that many violations go on to the ECO and GDS, so that the
sign-off can judge a route that is not yet clean, and the count is printed.

Floorplan targets for the check
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - item
     - target
   * - macro orientations
     - N and FN (R0 and MY) only
   * - macro keep-out
     - 2.0 um free of standard cells around every block
   * - rows beside a macro
     - at least 14 um long
   * - channels between partitions
     - at most 12 um
   * - routing layers
     - signals on M2 to M7, nothing above M7
   * - scan chains
     - at most 400 flops, on ``scan_in[127:96]`` and ``scan_out[127:96]``; bits 95 to 0
       reach a partition pin

Scan shift simulation
---------------------

The sign-off does not trace scan chains, so the chains of each level are shifted in a
zero-delay simulation of its netlist with the kit's cell models. ``make scan-port`` and
``make scan-top`` run ``scripts/scan_shift.py`` on the netlists of the stage that
``SCAN_STAGE`` names (``placed`` by default, ``final`` for the routed netlists). The top is
simulated with the partition's netlist in each of its four places.

The chains are traced in the netlist itself, not taken from the stitch report. A DEF is
first written out as Verilog without the cells that have no signal pins. Each chain is
followed from its ``scan_in`` bit through buffers and inverters to the ``SI`` pin of a scan
flop, from that flop's ``QN`` to the next ``SI``, and so on to a ``scan_out`` bit. Every
``QN`` and every inverter on the way inverts the chain. At the top, a chain that reaches a
partition's ``scan_in`` pin continues at its ``scan_out`` pin, with the length and inversion
of the partition chain. Tracing fails on any of the following:

- a chain that ends before a ``scan_out`` bit, forks, or reaches a flop a second time,
- a scan flop, or a chain of a partition instance, that is on no chain,
- a ``scan_out`` bit that is on no chain and is not driven by a tie cell,
- a connected pin that the cell models do not have.

The kit models only the RVT cells, so cells of the other flavors are simulated through
shells around the RVT model of the same function. The functional clocks are held low, so the
5 ns scan clock reaches the chain flops only through the clock multiplexers, and at the top
also through the core clock's scan multiplexer. The partition's ``core_clk`` carries the
scan clock, as the top's multiplexer delivers it. ``scan_mode`` and ``scan_en`` are high and
every other input is low. Every register starts unknown, and the resets are released at 10
ns, before the first clock edge. No register with an asynchronous reset is on a chain.

Each chain gets its own sequence: eight zeros, a one, eight zeros, eight ones, a zero, eight
ones, eight pairs of zero and one, then random bits from the run's seed. The run shifts
twice the longest chain plus 64 bits, and samples ``scan_out`` a quarter period before each
rising edge, a quarter period after ``scan_in`` changes. After ``n`` shifts, a chain of
``L`` flops must show bit ``n - L`` of its sequence, inverted if the chain inverts, for
every ``n`` from ``L`` on. A wrong, unknown or floating bit, a missing sample or a
simulation error fails the chain, and an unused ``scan_out`` bit must show its tie value in
every sample. The run writes ``chains.tsv`` with the first and last flop and the partition
chains of each chain, and exits with a nonzero status if any chain fails or cannot be
traced.

``tests/scan/run.sh`` (``make scan-test``, about 45 s) runs the partition's netlist and
three broken copies of it (``tests/scan/break_chain.py``). It passes only if the netlist
passes and each copy fails for the reason that its change gives.

.. list-table:: Scan shift of the placed netlists, commit b41a493, simulator at 4 threads
   :header-rows: 1

   * - level
     - chains
     - scan flops
     - inverting chains
     - wall time (simulation)
     - result
   * - ``lle_port``
     - 24
     - 9,415
     - 3
     - 8 s (2 s)
     - every chain passes
   * - ``lle_top``
     - 128, of which 96 run through the partitions
     - 50,614
     - 44
     - 22 s (5 s)
     - every chain passes

The traced lengths and the first and last flop of every partition chain agree with the
stitch report (see Scan). At the top, ``scan_in`` and ``scan_out`` bit ``24*P+k`` reach
chain ``k`` of ``u_portP`` with no top flop between, and bits 96 to 127 carry the top's own
chains (31 of 405 flops and one of 399). No ``scan_out`` bit is unused at either level.
Repair has put buffers and inverters on the chain nets (in the placed partition 258 ``SI``
pins are driven by a buffer and 171 by an inverter), and partition netlists after clock tree
synthesis and after global routing pass as well.

Of the three broken copies of partition chain 0 (350 flops), the one with the middle flop's
``SI`` tied low fails in tracing with the chain broken after ``u_rsp_cdc.mem[13][29]`` and
175 flops on no chain. The one with the ``SI`` pins of the flops a third and two thirds down
the chain exchanged fails with 117 flops left in a loop, although the shortened chain still
shifts. The one with the middle flop's ``SE`` tied low traces whole and fails in simulation,
with 120 wrong and 320 unknown bits of 555.

The simulation has no delays, so shift timing and hold are left to the timing runs in
``shift`` mode. Capture is not simulated, since ``scan_en`` stays high. A chain that is
whole but ordered otherwise than the stitch planned, such as two chains crossed, still
passes, and the stitch rules are judged by the floorplan-and-scan check. The shift with the
tester's scan clock on every clock input, as the ``shift`` constraints assume, is not run.

Constraints
-----------

Both levels are closed in three modes. In ``full`` and ``half`` the PHY clocks run at
1.125 GHz or 562.5 MHz and the core clock at 1.125 GHz. In ``shift`` the tester's 200 MHz scan
clock replaces every clock. Times in the SDC files are in picoseconds and loads in
femtofarads, as the ASAP7 libraries give them.

Clocks
^^^^^^

.. list-table::
   :header-rows: 1

   * - clock
     - source ports, partition
     - source ports, top
     - full
     - half
     - shift
   * - ``core_clk``
     - ``core_clk``
     - ``core_clk``
     - 888.889 ps
     - 888.889 ps
     - replaced
   * - ``rx_clk``, ``pP_rx_clk``
     - ``rx_clk_full``, ``rx_clk_half``
     - ``pP_rx_clk_full``, ``pP_rx_clk_half``
     - 888.889 ps
     - 1777.778 ps
     - replaced
   * - ``tx_clk``, ``pP_tx_clk``
     - ``tx_clk_full``, ``tx_clk_half``
     - ``pP_tx_clk_full``, ``pP_tx_clk_half``
     - 888.889 ps
     - 1777.778 ps
     - replaced
   * - ``scan_clk``
     - every clock input
     - ``scan_clk`` and the PHY clock inputs
     - not created
     - not created
     - 5000 ps

Only the selected rate's clock is created for each port and direction, but it is created on
both PHY clock inputs. The closed leg of each clock multiplexer keeps its two enable
synchronizers on its own PHY clock, and a register without a clock fails the timer's
checks. The case analysis below keeps the closed leg's clock out of the multiplexer, so the
second source reaches only those two flip-flops. At the top, the partitions' views carry the
same arcs at either PHY clock pin, and the clock on both inputs times whichever leg the mode
uses.

In shift the tester drives every clock input with the scan clock. Inside the partition the
core clock input already carries it from the top's scan multiplexer, and the PHY clock inputs
reach only the closed legs' synchronizers. At the top the core clock input has no clock in
shift, because the scan multiplexer behind it is set to the scan clock.

Setup uncertainty is 3% of each period (26.667, 53.333 and 150 ps) and hold uncertainty is
8 ps.

Case analysis
^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - pin
     - full
     - half
     - shift
     - reason
   * - ``scan_mode``
     - 0
     - 0
     - 1
     - Selects the functional or the scan clock at every clock multiplexer, and the
       synchronized or the raw reset
   * - ``scan_en``
     - 0
     - 0
     - free
     - No shift in the functional modes. Left free in shift, so that shift, capture and the
       change between them are timed at the scan clock
   * - ``u_rx_clkmux.u_half_stage2/QN``, ``u_tx_clkmux.u_half_stage2/QN``
     - 0
     - free
     - free
     - The half-rate legs are closed at full rate
   * - ``u_rx_clkmux.u_full_stage2/QN``, ``u_tx_clkmux.u_full_stage2/QN``
     - free
     - 0
     - free
     - The full-rate legs are closed at half rate

The rate selects themselves (``rx_half_rate``, ``tx_half_rate``) are not held. They reach the
leg enables only through the falling-edge synchronizers, which case analysis does not cross,
so a constant on the port would not select a leg. They are asynchronous inputs that change
at retrain, and left free their synchronizers stay visible to the crossing check. The
closed leg is set where its enable leaves the synchronizer, which is also the input of the
other leg's interlock. In shift, ``scan_mode`` closes both legs and holds both requests low,
so the rate selects reach nothing there.

Lane reference
^^^^^^^^^^^^^^

The PHY sees only the block's pins, and the specification gives it 35% of the port period
there. The lanes therefore count from the edge of their PHY clock at its pin, in both
directions, at the partition, at the top and in the flat timing. The sign-off's port budget
check restates every budget against the mean arrival of the port's clock at the registers of
the level it times, and takes it as written where that clock reaches none of them or where
the delay names a port as its ``-reference_pin``. It takes the mean over the top's own
registers, because the partitions are macros there. A PHY clock reaches no register of the
top, so in full and half rate the check applies the pin whatever the constraints say. The
top's mode files write the lanes against the clock itself rather than through
``at_mean_arrival``, so that the flat timing, which sees the partitions' registers, keeps the
pin too. The partition times its lanes from its own PHY clock pins, and its sign-off takes
them against the pin.

Counted from the pin, the receive lanes need a hold delay as long as the partition's receive
insertion, about 165 ps at FF. The partition's own hold repair puts it ahead of the capture
registers, and its view then asks the top for no hold on the lane pins. At the top a lane
net carries its port buffer and nothing else, which ``scripts/check_floorplan.py`` holds on
the final database (``make check-top-lanes``). The partition used to count its receive lanes
from the mean arrival at its receive registers, while the top, through the view, counted the
same lanes from the pin. The top then repaired the partition's whole receive insertion as hold
on the 1,024 receive lane bits, and the flat timing, where that mean stood, missed setup on
them by up to 98.7 ps at SS.

In shift the tester drives the PHY clock pins with the scan clock, and the scan clock reaches
the top's registers, so the check takes every port on it from their mean arrival, behind the
core tree. The transmit lanes count from the scan clock's edge at their port's transmit clock
pin (``-reference_pin`` on the port), as they count from the PHY clock's in the other modes.
Against the top's mean they missed output hold by 93.2 ps at SS, because the view launches
them on the partition's transmit tree from that pin, ahead of the mean. The partition takes
them from its pins in shift too.

The receive lanes in shift count from the mean scan clock arrival at the registers, as every
other tester input, at both levels and flat. In shift their registers are clocked through the
scan leg of the partition's clock multiplexer, whose scan clock pin the top delays to its core
clock pin, behind the core tree. Flat at FF they were clocked 360 to 381 ps after the pin in
shift, against 154 to 174 ps in full rate (clean build of commit 9f743b6). Counted from the
PHY clock pin, their hold in shift would call for some 200 ps more delay at FF than the
full-rate hold, more than the receive clock's 105 ps of setup slack at SS in the partition
can carry. Flat, with the partition's full-rate delay, that reference missed hold by 196.7 ps
at FF on 1,863 ends. With the mean, no path across a
partition's edge in shift had less than 26.9 ps of hold slack there (commit e571302, the top
at global route, ``runs/lanes.rst``).

The scan outputs count from the same mean. A chain that ends in a partition's receive or
transmit domain is launched, through the view, from the PHY clock pin, which the tester
drives with the scan clock, and reaches its scan output well ahead of the mean (211 against
304 ps at FF on ``scan_out[95]``). The flow's constraints take the PHY clocks as functional
clocks, exclusive with the scan clock, so no repair sees that hold. ``flow/lle_top/shift_hold.tcl``
times the routed database with the shift constraints at FF and puts ``BUFx2`` cells ahead of
each such output's port buffer until it has 10 ps of hold slack, and the ECO puts them in.
The pads' delay at SS is bounded by the full mode's one core period on the scan outputs, and
``check-top-shift-hold`` holds the final database to both (``runs/top_shift_hold.rst``).

The top counts every tester output from the mean scan clock arrival over its own registers,
since it sees the partitions only through their views. The whole block's mean also takes in
the partitions' registers, behind their scan clock pins and their own trees, and is later:
read flat at FF, the top's registers' outputs had 65.7 to 80.9 ps less hold than the script
above read on two builds, and the engine outputs missed by up to 10.2 ps. The same stage
therefore reads every scan and engine output flat first, the routed top with the
partition's netlist and parasitics under each instance (``flow/lle_top/shift_flat.tcl``), and
pads an output that the flat reading puts under 10 ps by the difference as well. The scan
inputs that end in a partition are timed in shift only flat, since the views hold
``scan_en`` at 0; the same reading pads one that it puts under 10 ps ahead of its partition
pin, until the pin's earliest arrival has moved by the difference. The check stays with
flat timing, which reads the final databases.

Top port budgets
^^^^^^^^^^^^^^^^

Budgets count from the mean clock arrival at the registers, and the lanes from the PHY clock
pins as above. Every port is driven by ``BUFx4_ASAP7_75t_R`` and loaded with 5 fF.

.. list-table::
   :header-rows: 1

   * - ports
     - mode
     - clock
     - input or output delay
   * - ``pP_rx_lane*``, ``pP_tx_lane*``
     - full, half
     - ``pP_rx_clk``, ``pP_tx_clk`` at the pin
     - 35% of the port period: 311.111 ps, 622.222 ps
   * - ``eng*``
     - full, half
     - ``core_clk``
     - 45% of the core period: 400.000 ps
   * - ``pP_tx_lane*``
     - shift
     - ``scan_clk`` at ``pP_tx_clk_full``
     - the tester's 40% of the scan period: 2000 ps
   * - every other data port
     - shift
     - ``scan_clk``
     - the tester's 40% of the scan period: 2000 ps

The minimum delay is 0 on every port.

Partition port budgets
^^^^^^^^^^^^^^^^^^^^^^

The partition's budgets follow from the top's.

The partitions abut the PHY edge with their lanes facing outward, so a lane crosses only the
top's input or output buffer and the few micrometres between the die edge and the partition's
edge. A lane's input buffer at the top takes about 45 ps at the slow corner, derate included,
but the buffer on the PHY clock input delays the partition's clock by about as much. The
allowance covers the difference between the two paths and the wire: 5% of the full-rate
period, 44.444 ps, in both functional modes, because it does not grow at half rate. The
partition's receive lane budget is the top's 35% plus this allowance, 355.556 ps at full rate
and 666.667 ps at half rate, from the receive clock's edge at the pin, with a minimum of 0.
The flow repairs hold on it with its margin of 10 ps at FF, which covers the two buffers'
difference at the minimum.

The transmit lanes' budget is the top's 35% plus the top's PHY clock buffer, lane buffer and
wire, which took 54 ps at the slow corner. It is allowed 8% of the full-rate period, 71.111
ps, so the transmit lane budget is 382.222 ps at full rate and 693.333 ps at half rate from
the transmit clock's edge at the pin. The partition's whole transmit insertion, about 275 ps
at the slow corner, then lies inside the budget. Counted from the mean register arrival, the
first routed top missed this budget by 91 ps at the slow corner.

The core-side boundary (``req_*``, ``rsp_*``, ``cfg_*``, ``rsp_freed``, ``rsp_tx_ready``,
``req_credit``) is registered on both sides, so one core period is shared between the
partition's own path, the top's wire and the top's register. The partition's boundary
registers stand at its pins and need a clock-to-output of about 50 ps and one buffer. The
top's side carries the route from the partition's edge to the ingress and replay registers
above it, 100 to 200 um with repeaters. The top is therefore given 55% of the period
(488.889 ps) as the partition's input and output delay, and the partition keeps 45%
(400 ps) for its own path.

The scan ports come from the top's scan pins, which may lie on another edge of the die. The
top's route to the partition is allowed 10% of the scan period on top of the tester's 40%,
so ``scan_in``, ``scan_en`` and ``scan_out`` have 2500 ps in shift. The other data ports get
the same budget in shift, as the top's registers or the tester launch and capture them on
the same scan clock. The transmit lanes count from the scan clock's edge at the pins there,
and every other port from its mean arrival.

.. list-table::
   :header-rows: 1

   * - ports
     - mode
     - clock
     - input or output delay
   * - ``rx_lane*``
     - full, half
     - ``rx_clk`` at the pin
     - 355.556 ps, 666.667 ps
   * - ``tx_lane*``
     - full, half
     - ``tx_clk`` at the pin
     - 382.222 ps, 693.333 ps
   * - core-side boundary
     - full, half
     - ``core_clk``
     - 488.889 ps
   * - ``scan_in``, ``scan_out``
     - full, half
     - ``core_clk``
     - 488.889 ps
   * - ``tx_lane*``
     - shift
     - ``scan_clk`` at the pin
     - 2500 ps
   * - every other data port
     - shift
     - ``scan_clk``
     - 2500 ps

Scan data is ignored while ``scan_en`` is low. Outside test the scan ports are timed as
core-side pins, and a chain that starts or ends in a port clock's domain is bounded by the
crossings below. No exception names them, so they pass the checks before the chains are
stitched too. At the top the scan ports are bounded as asynchronous pins in the functional
modes, and these bounds match paths once the partitions' views and the top's chains have
scan paths.

Asynchronous inputs
^^^^^^^^^^^^^^^^^^^

The resets (``core_rst_n``, ``rx_rst_n``, ``tx_rst_n`` and the top's ``pP_rx_rst_n`` and
``pP_tx_rst_n``) assert asynchronously and are released through synchronizers in each
domain. The rate selects enter the clock multiplexers through synchronizers. In the
functional modes each of them has ``set_max_delay -ignore_clock_latency`` of one core period
(888.889 ps) from its port and no hold check, so that it reaches every first stage within
a cycle of the others. In shift the tester holds the resets, and they reach the registers
through the synchronizers' bypass as well as the multiplexers' falling-edge stages. They are
bounded to one scan period there. The partition gives the rate selects the tester's budget in
shift. The top bounds them to one scan period as asynchronous pins, like the resets, because
they enter the multiplexers' falling-edge synchronizers, which a budget from the top's own
registers missed by 258 ps at the slow corner.
``scan_mode`` is held by case analysis in every mode, and the flow bounds it to one core
period.

Crossings
^^^^^^^^^

Every crossing is bounded with ``set_max_delay -ignore_clock_latency`` and has no hold check.
No path is false for setup, and clock groups appear only in the flow files, for the scan and
functional clocks behind the clock multiplexers.

.. list-table::
   :header-rows: 1

   * - from
     - to
     - bound
     - carries
   * - ``rx_clk``
     - ``core_clk``
     - shorter period, 888.889 ps
     - request FIFO Gray write pointer and words, receive side out of reset
   * - ``core_clk``
     - ``rx_clk``
     - 888.889 ps
     - request FIFO read pointer
   * - ``core_clk``
     - ``tx_clk``
     - 888.889 ps
     - result FIFO write pointer and words, credit word, held ``TX_CFG`` and its frozen
       flag, core side out of reset
   * - ``tx_clk``
     - ``core_clk``
     - 888.889 ps
     - result FIFO read pointer, transmit side out of reset, ``TX_CFG`` loaded
   * - ``rx_clk``
     - ``tx_clk``
     - one port period
     - receive side out of reset and aligned, into the status word
   * - ``cfg_rx``
     - ``rx_clk``
     - two core periods, 1777.778 ps
     - receive configuration copy
   * - ``core_clk`` (top)
     - ``pP_rx_clk``, ``pP_tx_clk``
     - 1777.778 ps
     - receive configuration copy, through the partitions' views

The receive configuration copy keeps loading for two cycles of its domain after its reset
input rises, and a port clock's cycle is never shorter than the core's. A value that stands
before the reset input rises is therefore caught if the path is within two core periods. The
same bound holds for the whole path at the top, so that the partition's internal part is not
budgeted twice. ``cfg_tx`` ends at core clock registers, and the transmit copy is loaded
from them under the ``core_clk`` to ``tx_clk`` bound (see Resets and configuration load).

Derates and views
^^^^^^^^^^^^^^^^^

Cells and nets are derated by 5% early and late at every corner. The ``fakeregfile`` macros
have only a typical view, and their cell delays are derated by 10% each way at the top.

The partition's timing views are written from ``constraints/lle_port.view.sdc``. It creates
one clock per direction on both PHY clock inputs, sets ``scan_mode`` and ``scan_en`` to 0,
and leaves both rate legs open, so that each register sees the earlier and later of the two
legs' latencies and every arc covers whichever leg the top's mode selects. It has no driving
cells, derates or uncertainty, which the top adds once. The transmit half leg's enable is a
false path there: its half cycle into the packer exists only at half rate, and with both legs
open at one period it gave ``tx_clk_full`` a minimum period of 981.2 ps in the slow view,
which the top's full mode held against 888.889 ps. The partition's own half mode times the
path, and the multiplexer's simulation asserts the 1.5 full-rate periods after a switch to
full rate.

Files
^^^^^

Each mode has its own file at each level, and the files share what the modes have in
common. Every file is read from the project's root.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``constraints/lle_port.full.sdc``, ``lle_port.half.sdc``
     - Partition clocks and case analysis of the mode, scan ports
   * - ``constraints/lle_port.func.sdc``
     - Partition loads, port budgets, asynchronous inputs and crossings of both functional modes
   * - ``constraints/lle_port.shift.sdc``
     - Partition in scan shift, complete in itself
   * - ``constraints/lle_top.full.sdc``, ``lle_top.half.sdc``
     - Top clocks and case analysis of the mode, scan ports
   * - ``constraints/lle_top.func.sdc``
     - Top loads, port budgets, asynchronous inputs and the configuration crossing
   * - ``constraints/lle_top.shift.sdc``
     - Top in scan shift, complete in itself
   * - ``constraints/drivers.sdc``
     - The driving cell of every input, both levels
   * - ``constraints/derates.sdc``, ``lle_top.derates.sdc``
     - On-chip variation, and the register file macros' extra derate at the top
   * - ``constraints/lle_port.flow.sdc``, ``lle_top.flow.sdc``
     - Synthesis, placement and repair
   * - ``constraints/lle_port.view.sdc``
     - The partition's timing views

Sign-off reads the mode files. The flow reads one file per level, which is the full mode
with ``scan_mode`` and ``scan_en`` left free and the scan clock added, exclusive with the
functional clocks. Synthesis and repair then see shift and capture paths as well as the
functional ones, and sign-off holds the test inputs by case analysis in each mode. The driving
cells stand in a file of their own, so that a file without them can be written for the
partition's views.

The files name ports and leaf pins only, because sign-off reads the layout flat. The only leaf
pins named are the outputs of the clock multiplexers' enable synchronizers (see Case analysis).

Sign-off configurations
^^^^^^^^^^^^^^^^^^^^^^^

``signoff/lle_port.toml`` and ``signoff/lle_top.toml`` include the locked limits, name the
three modes and the files that the flow writes (``build/LEVEL/synth.v``,
``build/LEVEL/final.def``, ``build/LEVEL/final.gds``), and list the partition's port budgets
above. The top lists the two register file macros with their kit LEF and typical Liberty and
the project's models, and the partition as a hardened block with its views under
``build/lle_port/``. Both hold ``scan_en`` at 0 for equivalence and name the scan ports as
inserted at layout.

.. list-table:: Crossing schemes of the partition
   :header-rows: 1

   * - from
     - scheme
     - reason
   * - ``core_rst_n``, ``rx_rst_n``, ``tx_rst_n``
     - reset (full, half), other (shift)
     - Released through synchronizers; in scan mode the tester drives them through the bypass
   * - Gray pointers of both FIFOs, Gray released count and next sequence number
     - synchroniser
     - One bit changes at a time
   * - The reset synchronizers' outputs, ``u_rx_deskew.out_locked_q``,
       ``tx_cfg_frozen_q``, ``tx_cfg_loaded_q``
     - synchroniser (``tx_cfg_loaded_q`` gated by the transmit side's release)
     - Single status bits: a domain out of reset, the receive side aligned, ``TX_CFG`` held
       or loaded
   * - ``rx_half_rate``, ``tx_half_rate``
     - synchroniser, gated by the other leg's enable
     - Change only at retrain; the transmit half leg's enable also reaches the packer, a
       half cycle in the half-rate clock
   * - FIFO words
     - qualified
     - Read only once the synchronized write pointer shows them written
   * - ``cfg_rx``
     - static
     - Its one used bit is copied only while the receive domain is held in reset
   * - ``tx_burst_max_q``, ``tx_align_interval_q``
     - qualified
     - The held ``TX_CFG`` changes only while the transmit side is in reset, which it leaves
       only after the frozen flag has crossed

Clock trees
-----------

Each port clock has one tree, which starts at its glitch-free multiplexer, so the same tree
serves full rate, half rate and scan shift. Its insertion, counted from the PHY clock pin
at the top and the multiplexer included, is at most 350 ps and its skew at most 80 ps. The
multiplexer takes a clock gate, an OR gate and an AO22 gate, about 60 ps at SS, which
leaves about 290 ps for the tree below it. The partition abuts the PHY edge, so the top's
part of a port clock is the pin-to-pin wire from the die edge to the partition's pin.

The core clock enters the top through its scan multiplexer and drives the top's registers,
the 28 macros and, through each partition's ``core_clk`` pin, the partitions' core-side
registers. Its insertion is at most 600 ps and its skew at most 100 ps across the
hierarchy. The partition's own core tree is planned at about 250 ps, and the top balances
its registers and macros against the partition pins plus the latency that the partition's
timing view gives.

Power
-----

The static IR-drop limit of 3% per rail is shared out between the levels, because a
cell's drop is the drop of the top's grid at the partition's supply pins plus the drop
inside the partition: 1% in the partition and 2% at the top. Each SRAM counts as 2 mW for
the analysis. The partition's supply pins are on M6, and the top joins them with M7 straps
under a mesh on M8 and M9 that is fed from a bump array, as in a chip. At most 32% of each
level's cells are SLVT.

Own target checks
-----------------

The sign-off judges each level on its own. It does not time the chip flat, measure clock
skew across the hierarchy or at macro clock pins, or check the threshold share, utilization
or channel width, so these targets are measured by the project's own scripts at the slow and
fast corners in every mode. ``scripts/clock_tree.tcl`` (``make clock-tree``) measures the
clock trees against the limits of Clock trees, ``scripts/flat_timing.tcl``
(``make flat-timing``) requires no negative setup or hold slack flat, and
``scripts/targets.py`` (``make targets-layout``) checks the SLVT share of Power in each
level and the chip, the partition's utilization at the floorplan (54%, within 0.5 points)
and the channels between partitions (see Floorplan targets for the check). ``make targets``
runs all three. Each script ends with one PASS or FAIL line for each target, and exits with
a nonzero status on a miss, and also when an input is missing, a file does not read or a
figure cannot be measured.

The timing scripts run in the router's timer and link each level from its netlist and
Liberty alone. ``make targets-export`` writes the netlists and parasitics from the databases
of ``TARGET_STAGE`` (``placed`` by default, ``final`` for routed layouts), extracted from
the routed wires or estimated from the placement. The kit has one set of extraction rules,
so the slow and fast corners read the same file. The variables of ``scripts/targets.mk`` can
name other netlists and parasitics, so that the sign-off's own extraction can stand in.
Nothing is rebuilt by these targets.

Clock tree measurement
^^^^^^^^^^^^^^^^^^^^^^

Each tree is measured at the partition alone, at the top with the partitions as their views,
and flat, with propagated clocks and without derates. A port tree is rooted at its clock
multiplexer's output (``u_rx_clkmux.u_scan_mux/Y``, ``u_tx_clkmux.u_scan_mux/Y``) in the
partition and flat, and at the PHY clock pin at the top. The core tree is rooted at
``u_core_clk_mux.u_scan_mux/Y`` at the top and flat, and at the ``core_clk`` port in the
partition, where it is reported without a limit. The sinks are found by following the root
net through buffers, inverters, clock gates, other gates and partition pins to the clock
pins of flip-flops and register files (``rclk`` and ``wclk``). At the top alone, a
partition's clock pin is a sink with the view's tree delay added. The clock multiplexers'
own synchronizers run on the PHY clocks ahead of the trees and are not sinks, and any other
clocked register that no tree reaches fails the run.

Insertion is the latest late rising arrival at a sink, counted from the clock's source pin,
so it includes the multiplexers. Skew is the latest late arrival less the earliest early
one, which also holds the difference between late and early slews. In shift, insertion is
reported for information only, because the limit counts from the functional clock pins. A
partition view written before the tree was built gives no tree delay, and the top's figures
then fail as not measured. The limits hold at the slow corner, and the fast corner is
reported for information.

Flat timing
^^^^^^^^^^^

The flat run links the top's netlist with the partition's, reads the top's parasitics and
the partition's under each instance, and reads the top's mode file. The partition's own mode
files hold exceptions that the top's files leave to the views, so
``scripts/flat_timing.sdc`` sets them on each instance in the top's clock names:

- the case analysis on the closed leg of each clock multiplexer,
- the bound of one core period on the crossings between ``core_clk`` and the port's receive
  and transmit clocks, and of one port period from receive to transmit, without hold checks,
- two core periods from ``core_clk`` through the partition's ``cfg_rx`` pins to its receive
  clock.

The top bounds every path from ``core_clk`` to a port clock by two core periods. The
partition's bound of one period has the same rank, and the timer takes the tighter of the
two, so only the receive configuration copy keeps two periods. This was checked on a read
pointer crossing (required at 888.9 ps) and on a configuration path (1777.8 ps).

``tests/targets/run.sh`` (``make targets-test``, about 8 s) runs every script on small
generated inputs with the design's names. Balanced trees, short paths across the partition
pins, 10% SLVT, 54% at the floorplan and 11 um channels must pass. A receive register behind
12 more buffers, a view with 400 ps of port tree delay or with none, 40 buffers between a
top register and a partition pin, the skewed partition inside the top, 40% SLVT, 60% at the
floorplan, 13 um channels and a missing parasitics file, netlist or DEF must each fail on
the target concerned.

Figures before routing
^^^^^^^^^^^^^^^^^^^^^^

The figures below were measured when the scripts were added (commit bdbce8f), on the
partition's placed database, its database after the clock tree, and the top's placed
database, which was built against an earlier placement of the partition. The parasitics
are placement estimates, so the timing figures are estimates.

After the clock tree, the partition's receive tree measured 282.4 ps of insertion and 29.1
ps of skew at the slow corner in its worst mode, and the transmit tree 247.2 and 19.9 ps.

.. list-table:: Flat timing with ideal clocks, worst slack (ps)
   :header-rows: 1

   * - corner and check
     - full
     - half
     - shift
   * - slow, setup
     - -49.4
     - -49.4
     - -8.6
   * - slow, hold
     - 13.0
     - 13.0
     - -2.3
   * - fast, setup
     - 238.2
     - 238.2
     - 1480.9
   * - fast, hold
     - -6.8
     - -6.8
     - -7.1

Flat, the partition inside the top gives 283.3 ps of port clock insertion from the top's PHY
clock pin and at most 46.4 ps of skew at the slow corner. The top's core clock had no tree
yet, so the core targets failed at the top and flat, and the partition's views, written from
ideal clocks, gave the top no tree delay. The worst setup paths, seven ends, cross into
``u_port3`` from the top's ``u_cfg.tx_config`` register to the partition's
``tx_align_interval_q``. The top was placed before the partition took ``cfg_tx`` into
core-side registers, so the path must be timed again once the top is placed against the
present partition. In shift, 22 ``SE`` pins of ``u_port3`` miss setup by up to 8.6 ps. The
hold misses at the fast corner lie in the top, at the register files' ``wdata_in`` pins and
at one scan input, and were not repaired before the tree.

The SLVT share was 0% at both levels and in the chip, since the flow uses RVT and LVT. The
partition's utilization was 54.19% of the rows in logic cells at the floorplan (54.52% with
taps) and 57.32% after placement, and the three channels between partitions were 11.988 um.
Crosstalk is not included in the timing. At the top alone each port tree is seen through the
view's single tree delay, so the spread inside the partition appears only flat.

Top-level testbench
-------------------

The testbench ``lle_tb`` drives ``lle_top`` (instance ``dut``) at its ports only. It contains a
host model for each port, an engine model for each engine and a transaction-level reference
model, written from doc/interface.rst alone. Every check compares what the ports show with
what the reference model predicts, exactly, and a run ends with ``BENCH PASS`` only if no check
failed. The bench uses no DPI, writes no files, overrides no parameter and does not look
inside ``dut``.

.. list-table:: Files
   :header-rows: 1

   * - file
     - contents
   * - tb/lle_tb.sv
     - ``lle_tb``: clocks, resets, the design, the host and engine instances, reset and watchdog checks, the runs and the figures
   * - tb/cover/lle_cover.svh
     - directed cases for corners that the traffic of the runs does not reach, included inside ``lle_tb``
   * - tb/lle_tb_pkg.sv
     - link words, CRC-24, the engine result function, the shared model objects
   * - tb/lle_host.sv
     - ``lle_host``: request lanes of one port (packing, framing, CRC, alignment, lane skew, credits, go-back-N, faults) and its result lanes (decoder, checks, replay requests)
   * - tb/lle_engine.sv
     - ``lle_engine``: one search engine with a ready pattern and a latency pattern
   * - tb/lle_ref_model.svh
     - ``lle_ref_model``: one port's prediction of acceptance, engine requests, results, replays and credit words, and the rate figures
   * - tb/lle_reg_model.svh
     - ``lle_reg_model``: the configuration registers and error counters
   * - tb/lle_port_ctl.svh, tb/lle_engine_ctl.svh
     - settings that a run changes while it is running, and counters that it reads
   * - tb/lle_rng.svh
     - xorshift generator, seeded from ``+seed`` and the run name
   * - tb/lle_tb.f, tb/run.sh
     - file list of the bench, and the script that builds it once and runs some or all runs

Clocks and resets
^^^^^^^^^^^^^^^^^

The core clock runs at ``+period_ns`` (0.888889 ns, toggled at 444 and 445 ps). Each port has
four clocks (receive and transmit, full and half rate), all running in every run. The full-rate
clocks of each port and direction are drawn 1 ps slower, equal or faster than the core clock,
so their phase against it drifts by about one period in 900 cycles. The half-rate clocks run at
twice the full-rate period. Every clock starts at a random phase, and every clock runs in every
run, so a rate select only changes while both clocks of its direction run. ``scan_clk``, ``scan_mode``,
``scan_en`` and ``scan_in`` are held at 0 and ``scan_out`` is not checked.

Every reset is asserted at time zero. After 40 core cycles the core reset is released, then
each port's transmit and receive resets in turn with 0 to 3 cycles between them, each at a
random point of the core cycle. Traffic starts 60 core cycles later.

Host model
^^^^^^^^^^

Request lanes
~~~~~~~~~~~~~

The host drives one beat a receive cycle, on the falling edge of the selected receive clock.
Requests are packed by the rule of doc/interface.rst: a request starts right after the
previous one, or at lane 0 of the next beat when the previous one started and ended in the same
beat; a type-0 header fills the rest of its beat; a request never crosses the last data beat,
and where a header would start after the last request, a type-0 header closes the beat. Padding
after a type-0 header or a short request carries random words in the runs that ask for it. A
burst carries 1 to 8 data beats, at most the number that the run allows.

The CRC is computed bit-serially over the start and data beats, most significant bit first.
The same function, with a final inversion added, gives the published check value 0xB4F3E6 of
CRC-24/INTERLAKEN (same polynomial and initial value) for the string ``123456789``.

An alignment beat is sent whenever a burst of up to 10 beats would otherwise leave more than
``align_limit`` (64) beats between alignment beats. After a receive reset, and after a beat
with the alignment word on only some lanes, the host sends 4 idle beats and then 8 alignment
beats before its next burst. The idle beats give every lane a clean first alignment word once
the receive domain's reset synchronizer has let go. Each lane is delayed by 0 to
``DESKEW_DEPTH - 1`` (2) beats, drawn once for each port and run.

The host holds 128 credits. A new search or configuration request takes one, and the released
count of the credit words gives them back. A new request with sequence number ``s`` is sent only
while ``(s - u) mod 256`` is below 128, where ``u`` is the oldest result not yet received. The host keeps every request it sent until the
credit word's ``next_seq`` passes it. When ``next_seq`` has not moved for 160 receive cycles and
a credit word that arrived at least that long after the oldest unaccepted request still names
it, the host resends from ``next_seq`` (go-back-N). At that point ``next_seq`` must equal the
reference model's next expected sequence number. Replay requests go first in a burst, and in the
runs with random padding a replay request carries 2 to 5 words after its header and a
configuration request 2 to 9.

Faults are applied to chosen bursts: a wrong CRC, a wrong end byte, an end-of-burst beat in
the wrong place, a reserved header type, a length of 0, 1 or 10 to 15, a request that runs past
the last data beat, an alignment word on a random part of the lanes of a data beat, one bit
of a key word of the first or the last request or of the CRC word (flipped after the CRC was
taken), and a start word with ``N`` of 9 to 15 followed by ``N`` data beats and a matching CRC.
Such a burst is reported to the reference model as lost, except a wrong CRC while the
receive side's copy of ``crc_check`` is 0. While a reset holds the logic behind the request
lanes, the host can send poisoned bursts: well formed, with the next expected sequence numbers and payloads that the
host never sends otherwise. If one of them reached an engine, the payload check would fail.

Result lanes
~~~~~~~~~~~~

The result lanes are sampled on the falling edge of the selected transmit clock and decoded
twice. The first decoding sees the lanes as they are and checks the transmitter.

.. list-table:: Transmit checks
   :header-rows: 1

   * - check
     - rule
   * - beat types
     - outside a burst only idle, alignment or start-of-burst beats; no alignment beat inside a burst
   * - start-of-burst
     - bits 23:20 zero, kind 0 or 1, count 0 to ``burst_max`` for kind 0 and 0 for kind 1, lane 3 and credit word bits 7:0 zero, status bits 31:1 zero
   * - data beats
     - ``ceil(count/2)`` of them; lanes 2 and 3 of the last one zero for an odd count
   * - end-of-burst
     - ``8'hFD``, lanes 1 to 3 zero, CRC equal to the bench's
   * - alignment
     - an alignment beat within ``align_interval + 8`` beats after a transmit reset ends, at least 4 of them before the first burst, then no more than ``align_interval`` beats from one alignment beat to the next
   * - credit refresh
     - no more than 258 beats from one start-of-burst to the next (256, plus an alignment beat that may delay it)
   * - resets
     - the lanes hold their last word from the fourth beat of a transmit reset on, and after it the decoder waits for an alignment beat; no start-of-burst while the core side is in reset, beyond 16 beats of grace after its assertion
   * - ``rx_aligned``
     - 0 when the receive reset has been held for 20 ns, 1 from 60 ns after the host finished its alignment beats
   * - results, errors, credit words
     - passed to the reference model

``burst_max`` and ``align_interval`` are those of the ``TX_CFG`` value that the port's
transmit side held when its last transmit reset ended (16 and 64 after core reset alone, since
core reset does not reload the copy).

The second decoding is the host's own. A run can flip one bit of a result burst on the way
to it; the host then finds the CRC bad and drops the burst. The host delivers results to its
user in sequence order and drops the others. When a good burst starts past the next result it
expects, or a dropped burst may have held results, it asks for a replay from that result. It
also asks when the released count has passed the delivered results for 600 core cycles. A
replay request that gets no answer is sent again after 600 core cycles.

Engine model
^^^^^^^^^^^^

Each engine drives ``engE_req_ready`` and its result on the falling edge of the core clock,
so a transfer happens on the next rising edge when valid and ready are both high. Ready
follows a per-run pattern: always, a given percentage at random, or low for a number of
cycles. A taken request is checked by the reference model and answered after a latency drawn
from the run's range, optionally rounded up to a multiple of a grid so that all engines answer
in the same cycle. The result data is a 64-bit hash of the port number and the 320-bit request,
with the request's port and context. An engine offers its oldest due result first, holds
results of contexts that the run holds back, and offers stray results (for a port and context
that the run names) ahead of all others. An engine drops every request and result while its
``engE_rst_n`` is low and keeps them otherwise, across a core reset too. Each result carries
the count of core resets at its request, and a result from before the last core reset that
the top takes after it fails the run. Every engine is pipelined: it takes a request a cycle
and answers each after its own latency.

Reference model
^^^^^^^^^^^^^^^

One ``lle_ref_model`` for each port predicts the following.

* Acceptance: every good burst is passed in the order it was sent; a search, write or read
  request is accepted only if its sequence number equals the next expected one, which then
  advances. An accepted request whose context is held by the request 128 places earlier, not
  yet seen on the lanes, is dropped by the context check and counted in ``CTX_ERR``.
* Engine requests: each must be an accepted search request not yet seen at an engine, with
  all 320 bits equal to what the host sent, and the requests of one port at one engine must
  arrive in sequence order.
* Results: released results arrive in sequence order, each after the top took its engine
  result, with the hash as data, or for a configuration request the completion
  ``{8'hC0, 4'h0, type, address, data}`` with the register value that the request saw.
  A replay appears right after the last released result and resends ``S`` to ``R - 1``, and
  ``R - S`` must lie in 1 to 128. A second replay request may cut it and restart from its own
  ``S``. An error burst must match a replay request that the run expected to be rejected.
  After a transmit reset the stream may skip results that were complete, which the host then
  asks for by replay.
* Credit words: the released count never falls and never exceeds the number of results that
  could have been released; ``next_seq`` never falls and is at most 96 behind the model's
  (128 while drops are allowed).
  A port is quiet when every accepted request's result has been seen and delivered, and the
  last credit word equals the accepted count and the next expected sequence number.
* Dropped bursts: in the stalls of ``+test=stalls`` a go-back-N may name a ``next_seq`` behind
  the model's, where the request FIFO dropped a burst that found it full. The model then
  takes back every request from ``next_seq`` on. The first of them must be the first request
  of its burst, and none may have reached an engine or be a configuration request.
* Registers: ``ID``, ``SCRATCH``, ``RX_CFG``, ``TX_CFG``, ``CTX_ERR``, ``RSP_ERR`` as doc/interface.rst
  gives them, unused addresses reading 0, writes to read-only and unused addresses ignored. The
  runs never let two ports access one register in the same window, so each read has one value.

The ``engE_rsp_ready`` and engine request rules are checked in the engine model: the request
valid, data and port hold until taken, and ready may be low only if the engine had at least two
results taken in the 16 cycles before (its two-entry buffer is full), from 8 cycles after core
reset on. During core reset, from its fifth cycle, ``engE_req_valid`` and ``engE_rsp_ready``
must be low. ``engE_rst_n`` must be low from the second cycle of a core reset and high within
6 cycles after it, and while it is low ``engE_req_valid`` and ``engE_rsp_ready`` must be low. A
watchdog ends every run that exceeds its budget of core cycles.

Runs
^^^^

.. list-table::
   :header-rows: 1

   * - run
     - contents
     - review findings
   * - ``+test=workload``
     - full rate, four ports, keys of 7 segments in bursts of 8 data beats, engines always ready and pipelined with a latency of 40 cycles, link latency as the host model and the design give it (a credit loop of 82 core cycles), 128 host credits; 4096 port cycles measured after the first credits return
     - R2, R6, V6
   * - ``+test=mixed``
     - keys of 2 to 9 segments, the 2-9-9-9 sequence and runs of 2-segment keys, type-0 headers, random padding words, bursts of 1 to 8 beats, beats that must be taken as idle (random words, start words with N of 0 or 9 to 15), configuration reads, engines ready 80% of the time with latencies of 1 to 12; last, keys of 9 segments back to back in bursts of 5 data beats (4 requests each) and of 8 segments in bursts of 8 (7 each) on all ports, each at least 99% of the rate that the framing leaves over 1024 port cycles, then mixed lengths of 2 to 9 segments back to back in whole bursts
     - R3, V3
   * - ``+test=halfrate``
     - all ports at half rate on both links, a held release of 48 results at half rate, where the transmitter is slower than release, and a change to full rate on port 1 at retrain: traffic stopped, both rate selects changed while all clocks run, 8 alignment beats, traffic resumed; then transmit restarts of port 0, and on every port four transmit rate changes with both PHY clocks running, 2 to 40 beats after a credit burst and each with at least 4 alignment beats before the first burst, and two in transmit reset; last, on every quiet port, the keepalive period measured (240 beats from one credit burst start to the next, 241 when an alignment beat takes that slot) and 10 transmit rate changes, alternately to each rate, at a random point in the 8 beats ahead of the next keepalive credit burst. After each of these, the first burst that starts at the new rate must follow at least 4 alignment beats at that rate. A burst launched by the old clock after the change, or under way at it, may end at the new rate first, and the 4 are then counted after its end
     - R2
   * - ``+test=crc``
     - bad-CRC request bursts (go-back-N), bad result bursts at the host (replay), a bad request burst followed by a bad result burst, the other framing faults and the partial alignment beat, and on a quiet port replays from ``R - 128`` (resent), ``R - 129`` and ``R`` (error bursts); last, on every port, bursts of 8 data beats with keys of 2, 5, 7 and 9 segments and one bit wrong in a key word of the first request, of the last request or in the CRC word, and a start word with ``N`` of 9 to 15 ahead of ``N`` data beats and a matching CRC, each dropped whole and sent again by go-back-N exactly once
     - R7, R8, V1
   * - ``+test=config``
     - reads and writes of every register mid-traffic on every port, completions in order and all credits back; ``TX_CFG`` with ``burst_max`` 2 and ``align_interval`` 20, ``burst_max`` 1 (acts as 16) and ``align_interval`` 8 (acts as 16), each effective only after a transmit reset; ``RX_CFG.crc_check`` cleared and set again, effective only after a receive reset, with a bad-CRC burst before and after each; last, 40 configuration reads back to back on all four ports
     - R4, R9
   * - ``+test=stalls``
     - context 0 held back while 1 to 63 complete, then 64 releases; 64 results returned by all four engines in the same cycles; a one-cycle stall of all engines at full load; engines 2 and 3 stalled for 500 cycles under all four ports, then the request rate over 1024 port cycles from 600 cycles after the stall; engines 1 to 3 stalled for 400 cycles with port 0 slower. During the last two stalls the request FIFOs may drop whole bursts
     - R1, R2, R5, R6, V6
   * - ``+test=resets``
     - receive reset of port 1 cutting a burst, with poisoned bursts while held and alignment right after; transmit reset of port 2 mid-traffic (lost results replayed, the held-up results released as soon as it ends); the next request of every port held in its engine across a core reset, and after the reset a new request with the same context at an engine before the old result is let go; a request whose context is still outstanding (129 requests behind a held one, ``CTX_ERR`` read from another port); core reset mid-traffic with poisoned bursts, a stray engine result offered in the first cycle after it, and the registers read back at their reset values; last, a core reset of 328 cycles after a short one, with a credit burst from every port within 40 cycles of its end
     - R2, R7, V2
   * - ``+test=replay``
     - replays of recent results in normal operation, a replay request during a long replay and an out-of-window one during it, stray results for contexts not outstanding and for contexts already holding a result (``RSP_ERR``), bad result bursts at the host; last, eight replay requests outside the window while port 0's transmit side is held in reset, each answered by its error burst, in order, once the reset ends
     - R8
   * - ``+test=latency``
     - one request at a time on each port with an idle link, 6 results per port
     - R1
   * - ``+test=deskew``
     - new lane skew at each of 12 receive resets, one lane late by ``DESKEW_DEPTH - 1`` in the first 8; 16 receive resets inside an alignment run; 24 rounds of exactly 4 alignment beats, after a receive reset or after a partial alignment beat and 8 idle beats; 16 rounds of a receive reset followed by two alignment runs whose starts are ``DESKEW_DEPTH - 1`` beats apart (1 alignment beat, 1 idle beat and 4 alignment beats at depth 3), with each lane alone, all lanes but one, or a random set of lanes late by ``DESKEW_DEPTH - 1``; 48 rounds on all ports at once with a set of lanes late by ``DESKEW_DEPTH - 1`` (random skew in the last 8), alternately a receive reset of 20 to 40 ns inside an alignment run followed by 3 to 9 more alignment beats, and a partial alignment beat, each then followed by 1 to 3 idle beats and exactly 4 alignment beats. After the 4 alignment beats of every round a burst of one search request must reach its engine at the first try, without go-back-N
     -
   * - ``+test=spread``
     - the workload with each engine latency drawn from 20 to 60 cycles; only the request rate is checked
     - V6

Every run ends with a read-back of ``ID``, ``SCRATCH``, and each port's ``RX_CFG``, ``TX_CFG``,
``CTX_ERR`` and ``RSP_ERR`` from that port, after all ports are quiet.

Figures
^^^^^^^

Times are in core cycles: a time in ns divided by the core period.

``request_rate_pct``
  For each port, ``A`` is the number of its requests taken at the engines in a window of 4096
  receive cycles that starts 300 core cycles after every port has seen a released count above
  zero. The host sends bursts of 8 data beats with one 7-segment request each and puts an
  alignment beat after every 6 bursts, so the framing leaves 48 of every 61 port cycles for
  requests. The figure is the least over the ports of ``100 * (A / 4096) / (48 / 61)``.

``result_rate_pct``
  For each port, request ``k`` (in acceptance order) becomes ready for release at
  ``ready(k) = T_eng(k) + 2``, where ``T_eng`` is the core cycle of its result transfer at the
  engine interface. Every start-of-burst at time ``t`` with released count ``X`` shows that
  result ``X`` was not yet released at ``t - lag``. The release of ``k`` is estimated as
  ``rel(k) = max(ready(k), rel(k-1) + 1, t_j - lag)`` over the credit words ``j`` whose count is
  at most ``k``. The head context is valid from ``max(ready(k), rel(k-1) + 1)`` to ``rel(k)``,
  inclusive. ``lag`` is the smallest ``t_j - ideal(X_j - 1)`` seen in the run, where ``ideal``
  releases each result at ``ready`` and at most one a cycle, plus 4 cycles for the crossing
  and sampling jitter. The figure is the least over the ports of
  ``100 * releases / head-valid cycles`` for the releases estimated inside the window above.
  A stall shorter than about 4 cycles at a credit word is not seen here; the held release of
  ``+test=stalls`` measures the release rate with a full reorder buffer.

``spread_request_rate_pct``, ``spread_result_rate_pct`` (``+test=spread``)
  The two figures above for the spread run. The request figure must be at least 99. The
  result figure is not checked: with results released in bunches the credit words do not
  separate the releases, and a count inside the reorder buffers found no cycle in which a
  valid head waited while the estimate gave 99.04.

``held_release_cycles`` (``+test=stalls``)
  ``rel(63) - ready(0) + 1`` by the same estimate, for context 0 held back while 1 to 63
  complete. It must be at most 66.

``lone_result_max_cycles`` (``+test=latency``)
  The largest time from a lone result's transfer at the engine interface to the falling edge
  at which its data beat is sampled on the transmit lanes. The bound is 20 core cycles: 6 to
  the partition boundary, 2 for the partition's boundary register and FIFO write, 3 for the
  FIFO pointer synchronizer, 4 for the transmitter to decide and send the start-of-burst,
  1 for the data beat, 3 for an alignment beat or credit burst already under way, and one
  for the phase between the clocks.

``cycles``
  Core cycles from time zero to the end of the run.

Results
^^^^^^^

Built once with Verilator (``--binary --timing``), every run passes with seed 1 at commit
5030438, with the figures below (``tb/run.sh --jobs 2``, on a machine shared with two
sign-off runs; the twelve runs take 65.4 s together). At the same commit every run passes in
Verilator on seeds 1 to 20 and through the simulator hook (``tb/run.sh --hook``, the
four-state simulator) on seeds 1 to 3.

.. list-table::
   :header-rows: 1

   * - run
     - core cycles
     - time
     - figures
   * - ``+test=workload``
     - 4,741
     - 2.4 s
     - ``request_rate_pct`` 99.97, ``result_rate_pct`` 100.00
   * - ``+test=mixed``
     - 6,685
     - 3.6 s
     -
   * - ``+test=halfrate``
     - 14,592
     - 8.8 s
     -
   * - ``+test=crc``
     - 12,210
     - 5.8 s
     -
   * - ``+test=config``
     - 8,173
     - 4.2 s
     - ``cfgload_resends`` 0
   * - ``+test=stalls``
     - 28,155
     - 14.8 s
     - ``held_release_cycles`` 64.0
   * - ``+test=resets``
     - 23,929
     - 13.2 s
     -
   * - ``+test=replay``
     - 2,420
     - 1.1 s
     -
   * - ``+test=latency``
     - 3,507
     - 2.2 s
     - ``lone_result_max_cycles`` 12.4
   * - ``+test=deskew``
     - 14,067
     - 6.7 s
     -
   * - ``+test=scan``
     - 1,427
     - 0.4 s
     -
   * - ``+test=spread``
     - 4,789
     - 2.1 s
     - ``spread_request_rate_pct`` 100.00, ``spread_result_rate_pct`` 99.04

Every run passes from zero, from all ones and from five random starts of the registers (see
Random-start check).

Known misses of the bench
^^^^^^^^^^^^^^^^^^^^^^^^^

This run fails and stays in as it is; it is not in CI or the sign-off's bench.

* ``tests/unit/cdc_reset/bench_jitter.sh --seeds 1 2 resets halfrate``, the build with the
  kit's own cell models, fails ``+test=resets`` on the short core resets (assertion
  ``taken_behind_seq`` of ``lle_credit_cdc``: taken 1 passed next_seq 0) and ``+test=halfrate``
  as before (first alignment beat on PHY edge 6 after a release in a low phase, 8
  expected). In a cell test in Verilator the kit's model of the set-reset flip-flop let a
  reset shorter than a cycle release the two-stage synchronizer in one edge, where the
  project's models (``tests/models``) take two, so core registers can miss the reset in
  that build.

Checks of the bench
^^^^^^^^^^^^^^^^^^^

The bench's own parts were checked against independent references before the design ran:

* The CRC function, with a final inversion added, returns 0xB4F3E6 for ``123456789``, the
  published check value of CRC-24/INTERLAKEN (same polynomial and initial value).
* With ``+show_bursts`` the host prints every burst it builds. An unpacker written separately in
  Python from the packing rules took 1,222 bursts of ``+test=mixed`` and 1,121 of ``+test=crc``
  back to exactly the requests the host meant, and found the header and overrun faults
  malformed.
* A behavioural stand-in for ``lle_top``, written from doc/interface.rst and kept outside the
  repository, passed every run on five seeds. Each of 15 faults put into it one at a time made
  at least one run fail: a bad CRC taken, wrong result data, a flipped bit in a result beat, a
  late alignment beat, a burst above ``burst_max``, a replay window of 127, no context check, a
  release stall in one cycle of eight, ``engE_rsp_ready`` low without cause, a request withdrawn,
  ``next_seq`` one ahead, 3 alignment beats after a transmit reset, credit refresh at 300 beats,
  ``rx_aligned`` stuck at 1, and uncounted stray results.
* Of 40 single-site mutants drawn blindly from a copy of the design's RTL (a comparison, a
  logical operator or a one-bit constant inverted, or an ``if`` condition negated), the runs
  caught 35. The 5 others passed all runs with seeds 1 to 5 as well.
* Each check added for the cases V1 to V6 failed on a copy of the design or bench with one
  fault. A CRC compare of the low 12 bits only passed every earlier fault of ``+test=crc`` and
  failed at the first bad CRC word of the longest bursts. A start word with ``N`` up to 15
  taken as a burst failed ``+test=crc``. Engine resets held high failed ``+test=resets`` in
  the second cycle of the power-on reset, and with the engines kept out of reset by a
  power-on reset alone, all four ports released an old engine result as the answer to the
  new request with its context. The first hold register rule failed ``+test=spread`` at a
  request rate of 89.79. Two idle beats between the bursts of the packing phase failed
  ``+test=mixed`` at 87.67% of the link rate, and a request FIFO that commits a burst which
  met it full failed its own assertion in ``+test=stalls``.

Coverage
^^^^^^^^

The sign-off's coverage check builds the bench with line coverage and runs all of its runs.
At the top level every module of both levels is counted, and at the partition level only the
partition's modules are. A module counts once, however many instances it has. The bar is 90%
of the lines and 90% of the branches (both arms of every ``if`` and ``?:``, every ``case``
item). The constant functions that build the CRC matrices are not counted.

.. list-table:: Coverage by the sign-off's check, RTL of commit 29c0df2 with the cases below
   :header-rows: 1

   * - level
     - lines
     - branches
   * - ``lle_top``
     - 99.78% (896 of 898)
     - 99.72% (353 of 354)
   * - ``lle_port``
     - 99.65% (572 of 574)
     - 99.49% (194 of 195)

Two cases in ``tb/cover/lle_cover.svh`` reach corners that the traffic of the runs leaves
out. At the end of ``+test=resets``, a short core reset leaves every port's last credit word
at zero, and a second core reset of 328 cycles follows. Every port must then start a credit
burst within 40 core cycles of the release (about 10 are seen), which only a credit age held
at 255 through the reset can cause. This reaches the hold of ``credit_age_q`` in
``lle_tx_pack``, and a burst cut when ``core_ready`` falls. At the end of ``+test=replay``,
eight replay requests outside the window are sent while port 0's transmit side is held in
reset. The first fills the replay controller's error slot, which cannot empty, and the rest
wait in the ingress FIFO and the request FIFO. Each must come back as its own error burst,
in order, once the reset ends, and ``RSP_ERR`` must count all eight. This reaches the last
entry of the ingress FIFO and requests that wait behind a full error slot.

Both checks were seen to fail on a changed copy of the RTL. With ``credit_age_q`` wrapping
instead of holding, port 0 sent no credit burst within 40 cycles. With the last ingress
entry loaded from the entry ahead of it, an error burst carried the wrong sequence number.

One point must be excluded from the count. ``since_align_q`` in ``lle_tx_pack`` holds at
255, but it cannot get there, because every alignment beat clears it and a burst starts only
while it is below ``align_limit`` (``align_interval`` less the longest burst of
``burst_max``). It therefore peaks at ``align_interval - 1``, at most 254, in the slot where
the next alignment beat is chosen. The overflow branch of the request FIFO
(``wr_valid && full`` in ``lle_req_cdc``) is left uncovered and not excluded. Its assertion
ends any run that reaches it, and legal traffic can reach it (see FIFO depth).

Mutants
^^^^^^^

The sign-off's mutant check runs the bench alone, so a mutant that only a unit test or the
clock multiplexer's simulation kills still counts as a survivor there. The survivors of the
check on commit 9f743b6 and the tests written for them are listed below. Each test was seen
to fail on a copy of the RTL with the mutant applied, and to pass on the RTL.

.. list-table:: Survivors of the mutant check and their tests
   :header-rows: 1

   * - level, mutant
     - test
     - failure on the mutant
   * - partition, stage 1 of ``u_tx_rst_sync`` clocked by the inverted transmit clock
     - ``+test=halfrate``, transmit restarts of port 0 (the PHY clock held high across the
       reset)
     - first alignment beat on the 6th rising PHY edge after the restart, 7 expected
   * - partition, ``clk_half`` inverted into the half leg's synchronizer of ``u_tx_clkmux``
     - ``+test=halfrate``, transmit restarts of port 0 (a release in a high phase);
       ``tests/clkmux/run.sh`` on the module
     - first alignment beat on the 8th rising PHY edge, 7 expected; ``clk_half`` reaches
       ``clk_out`` after up to 6588 ps, bound 6302 ps
   * - partition, bit 2 of the second stage's reset value in ``u_rsp_cdc.u_wr_sync``
     - ``tests/unit/cdc_reset/run.sh --test pulse`` (not reachable from the bench, see below)
     - the assertion ``read_from_epoch`` (an entry shown to the reader from before the last
       reset); with ``--no-assertions`` the run passes, because the packer's ``core_ready``
       is low in the one cycle that shows the entry, so the mutant is equivalent at the
       ports
   * - partition, ``wr_error_q`` stuck at 0 in the break bit of ``u_rsp_cdc``
     - none, equivalent at the ports (see below)
     -
   * - partition (control), ``credit_age_q`` reset to 1 in ``u_tx_pack``
     - ``tests/unit/tx_pack/run.sh``, credit age check
     - a credit burst 238 beats after the last one while a result waited
   * - top, ``header_cross`` stuck at 0 in port 3's unpacker
     - ``+test=crc``, three overruns from the last data beat on every port
     - an engine gets a request that was never accepted
   * - top (control), the FIFO term of port 2's transmit abort removed
     - none in the bench: in ``lle_port`` the packer's ``core_ready`` falls at the edge at
       which the result FIFO's reader is reset, so the term is equivalent at the partition's
       ports and ``+test=resets`` passes the mutant. ``tests/unit/tx_pack/run.sh``, whose
       bench lets ``core_ready`` fall late, fails it
     - ``full_out_of_range``, seed 1: the assertion ``pair_in_sequence``
   * - top, bit 0 of ``u_read_sync``'s second stage stuck at 0 in port 1's request FIFO
     - ``+test=stalls``, twelve stalls of every engine that fill the request FIFOs
     - a drop that starts inside a burst whose first requests were taken
   * - top (control), ``!pass`` stuck at 0 in port 1's ``fifo_pop``
     - none: by the reasoning below (not a proof), equivalent at the ports for a host
       within the queue and credit limits
     -
   * - partition, the start condition stuck at 1 in the logic of ``seen`` in
       ``u_rx_deskew`` (a lane counts as offering a start in every cycle; check on build
       relF)
     - ``tests/unit/rx_deskew/run.sh``, which checks every output beat; none in the bench,
       which checks only that bursts are taken
     - depth 3, seed 1, Verilator: 81,323 errors (locked beats with wrong data)

With ``!pass`` stuck at 0, ``lle_req_out`` drops a request that fails its sequence check
only while it holds a credit toward the top, instead of at once. Its credits are all spent
only while the ingress queue is full and its head waits for an engine region of its slot;
the host keeps at most 40 requests not yet taken against 64 entries a port in the four
regions, so that wait lasts a few cycles. A go-back-N resend starts only after a credit word
whose ``taken`` equals ``next_seq``, when the top is empty and every credit is back, so no
resent request meets spent credits. Behind a bad burst, the only request that passes the
check is a replay request, which the mutant delays by at most that wait. No bound at the
ports covers that delay. A host that breaks the queue limit (72 searches with the engines
stalled, a bad burst, 40 requests out of sequence, then a replay request) exposes it: the
out-of-sequence entries fill the request FIFO and the replay is lost. The bench does not
test behaviour outside the limits for its own sake, so that round is not in it.

The transmit restarts count rising PHY edges from the release of ``tx_rst_n`` to the first
alignment beat. The multiplexer's output starts on the rising edge after two falling ones,
the domain takes its reset on its first two edges, the frozen ``TX_CFG`` flag crosses on two
more and is loaded on a third, and the packer's first edge loads the alignment beat. That is
the 7th edge after a release in a high phase and the 8th after one in a low phase. A PHY
clock held high across the reset keeps ``clk_out`` high (see Clock multiplexers), and its
restart is a falling edge on which a falling-edge stage would take the released reset.

``wr_error_q`` marks the entry written after an error entry as a break, and the mutant
clears that mark. The break bits reach the packer only through ``rd_brk[15:1]`` and only
while it chooses a result burst, where they form the run ``take``. Let an error entry sit at
position i from the head and the entry after it at i + 1. If i is 0, the head is an error
entry, the packer chooses an error burst ahead of a result burst, pops that entry alone and
does not use ``take``. If i is 1 or more, the error entry's own break bit is set by its kind,
which the mutant keeps, so the run ends at i and ``take`` is 0 from i on whatever the next
entry's bit is. ``take`` therefore never changes, and neither do ``rd_pop``, the start word,
``rest_q`` or the lanes. The term is redundant, and the design keeps it.

The second-stage reset value of ``u_wr_sync`` shows an entry to the packer for one transmit
cycle, the one after the FIFO's transmit-side reset falls. After a transmit reset the packer
is still in reset then, because it waits for the frozen ``TX_CFG``. After a core reset it
needs ``core_ready`` low at that edge. ``u_core_ready_sync`` is held clear while the FIFO's
transmit side is in reset (both take ``tx_core_rst``), and takes two transmit edges after
that to show the core side ready, so ``core_ready`` is low at that edge after any core
reset, also one shorter than a core cycle at the partition's own pin, which the top never
gives in functional mode and the ``pulse`` test does.

The ``pulse`` test is in ``run.sh``'s default list, and so in CI. It passes its own checks
and the design's assertions in both simulators at both rates. The step assertions of
``lle_credit_cdc`` (``next_seq_step``, ``released_step``, ``released_gray_step``,
``seq_gray_step`` and ``taken_gray_step``) skip the edge after one at which the core side is
in reset, where the counts cleared by the reset would be compared with their values from
before it.

The request FIFO's read pointer bit shows the writer one entry more room when the reader
waits with its pointer at 2 modulo 4. A write into the FIFO that is then full overwrites the
oldest unread request, which is lost, and the host's go-back-N then starts inside a burst
whose first requests were taken. The stalls of ``+test=stalls`` fill every request FIFO twelve
times, each after a random stretch of traffic, so that the reader waits at every pointer
value.

The ``fifo_pop`` mutant takes a request that fails the sequence check off the FIFO only with
a credit, so such requests stay in the FIFO while the top holds all four credits. That
delays the next request by a cycle once a credit returns, and leaves less room for the
bursts behind it. No run sees either, because the host cannot tell a burst dropped for want
of room from one dropped for the requests ahead of it. A test needs the FIFO's room counted
by a model of the partition's boundary, which the bench does not have (see Limits).

Limits
^^^^^^

The workload's engines answer after a fixed 40 cycles, and those of ``+test=spread`` after 20
to 60. With 128 credits, latencies of 1 to 8 cycles give a request rate of 99.97 (seeds 1 to
3, ``+latency_min=1 +latency_max=8``), and a fixed latency of 4 cycles 99.97 as well. Latencies
spread from 1 to 80 cycles give 98.5 to 99.2: the release order follows the slowest results
and the loop reaches what 128 credits cover. ``+host_credits=N`` sets the host's credits for
such measurements.

The stalls that drop bursts are checked only for what the host sees: whole bursts, none of
whose requests reached an engine, and the request rate after the stall.

The bench does not see the partition boundary, so the 6-cycle release path and the FIFO
depths are checked only through what they allow at the ports. The order among the four
engines of a port's requests, and the round robin among a queue's regions, are not checked;
the order within one engine is. A read of a register that another port writes in the same
window is not made. The scan ports are not exercised.

Status
------

RTL freeze was declared at commit abf2dd0. After it the RTL changed for the findings of the
first full sign-off pass (design review, P1 to P4, ``runs/protocol_fixes.rst`` and
``runs/queue_credits.rst``), and last at 89b9cb3, which lets the configuration completion go
ahead of the engines' results in the result merge. From then on an RTL change needs a
reason from a report, a review or a failing test.

Release 1.1 is the build of commit 3d23741 by its release run (``runs/release.rst``), with
the link fault mends of commits 9c3c68e, 3cec481, b0f0d78 and 3324e2d, each a reason from a
failing test (``runs/link_faults.rst``). Both
levels pass their whole sign-off in all three modes, the top with the static drop of its
fourth grid within the 2% share. The scan shift simulation and the clock tree, flat timing,
SLVT, utilization and channel checks pass on those routed databases. The README gives the
measured figures with the run that produced them; ``signoff/pending`` lists nothing.
