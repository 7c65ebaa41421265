Tulcana-LLE interface
=====================

Tulcana-LLE connects four host links to four search engines. Each port partition
(``lle_port``) receives requests on 8 PHY lanes and returns results on 4 lanes. The top
(``lle_top``) queues the requests for the engines, puts the results back in request order
and keeps the last 128 results of each port for replay. This document gives every port
and register of both levels, the link formats, and the outcome of every case in which two
requests meet on one resource. It is written so that a testbench can be built from it
alone.

Conventions
-----------

Bit 0 is the least significant bit. A word is 32 bits. A beat is the set of words that
one port clock edge carries on all lanes of one direction: 8 words (256 bits) on receive,
4 words (128 bits) on transmit. Lane ``i`` carries bits ``32*i+31`` to ``32*i`` of a beat.
Sequence numbers are 8 bits and wrap. The context of a request is the low 7 bits of its
sequence number. Arithmetic on sequence numbers is modulo 256.

Top-level ports (``lle_top``)
-----------------------------

``P`` stands for the port number (0 to 3) and ``E`` for the engine number (0 to 3).

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - description
   * - ``core_clk``
     - in
     - 1
     -
     - Core clock, 1.125 GHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - Core reset, low active, asserted asynchronously
   * - ``scan_clk``
     - in
     - 1
     -
     - Scan clock, 200 MHz
   * - ``scan_mode``
     - in
     - 1
     - static
     - Test mode. Selects ``scan_clk`` for every clock and the reset inputs for every reset
   * - ``scan_en``
     - in
     - 1
     - scan_clk
     - Scan shift enable
   * - ``scan_in``
     - in
     - 128
     - scan_clk
     - Scan chain inputs. Bits ``24*P+23`` to ``24*P`` feed ``u_portP``, bits 127 to 96 the top's own chains
   * - ``scan_out``
     - out
     - 128
     - scan_clk
     - Scan chain outputs, numbered as ``scan_in``
   * - ``pP_rx_clk_full``, ``pP_rx_clk_half``
     - in
     - 1
     -
     - Receive clocks from the PHY, 1.125 GHz and 562.5 MHz
   * - ``pP_tx_clk_full``, ``pP_tx_clk_half``
     - in
     - 1
     -
     - Transmit clocks from the PHY, 1.125 GHz and 562.5 MHz
   * - ``pP_rx_half_rate``, ``pP_tx_half_rate``
     - in
     - 1
     - async
     - Rate select of each direction, 1 for half rate. Changes only at link retrain, while both clocks of that direction run, and then holds for at least 16 full-rate cycles
   * - ``pP_rx_rst_n``, ``pP_tx_rst_n``
     - in
     - 1
     - async
     - Receive and transmit resets of port P, low active
   * - ``pP_rx_lane0`` to ``pP_rx_lane7``
     - in
     - 32
     - pP_rx_clk
     - Receive lanes
   * - ``pP_tx_lane0`` to ``pP_tx_lane3``
     - out
     - 32
     - pP_tx_clk
     - Transmit lanes
   * - ``engE_req_valid``
     - out
     - 1
     - core_clk
     - Request valid
   * - ``engE_req_ready``
     - in
     - 1
     - core_clk
     - Engine accepts the request in a cycle where valid and ready are both high
   * - ``engE_req_data``
     - out
     - 320
     - core_clk
     - Request: header in bits 31 to 0, key segment ``k`` in bits ``32*k+63`` to ``32*k+32``
   * - ``engE_req_port``
     - out
     - 2
     - core_clk
     - Port that sent the request
   * - ``engE_rsp_valid``
     - in
     - 1
     - core_clk
     - Result valid
   * - ``engE_rsp_ready``
     - out
     - 1
     - core_clk
     - Driven from a register. The top takes a result in each cycle where valid and ready are both high
   * - ``engE_rsp_data``
     - in
     - 64
     - core_clk
     - Result data
   * - ``engE_rsp_port``
     - in
     - 2
     - core_clk
     - Port of the request
   * - ``engE_rsp_ctx``
     - in
     - 7
     - core_clk
     - Context of the request (low 7 bits of its sequence number)
   * - ``engE_rst_n``
     - out
     - 1
     - core_clk
     - Engine reset, low active. Driven from a register

The engine request and result interfaces follow the usual valid and ready rules: valid
and the payload stay unchanged from the cycle valid rises until the transfer, and valid
never waits for ready. An engine may return results in any order and with any latency.
The top keeps ``engE_rsp_ready`` high unless a result buffer for that engine is full, so a
result offered while ready is low waits at the engine.

``engE_rst_n`` falls at the first core clock edge after ``core_rst_n`` is asserted and rises
at the third edge after it is released, the same edge at which ``engE_rsp_ready`` rises.
While it is low the engine drops every request and result that it holds and offers no
result, and the top holds ``engE_req_valid`` and ``engE_rsp_ready`` low. An engine that
kept a result across a core reset would deliver it under a context that a new request may
already hold, and the top would release it as that request's result.

Partition ports (``lle_port``)
------------------------------

The partition's PHY ports are those of the top without the ``pP_`` prefix (``rx_clk_full``,
``rx_lane0`` and so on), and its scan ports are ``scan_clk``, ``scan_mode``, ``scan_en``,
``scan_in[23:0]`` and ``scan_out[23:0]``. Its ``core_clk`` is the top's core clock after the
scan multiplexer. The ports toward the top are:

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``core_rst_n``
     - in
     - 1
     - Core reset, low active, asserted asynchronously
   * - ``req_valid``
     - out
     - 1
     - A request or control entry is offered. Driven from a register
   * - ``req_data``
     - out
     - 320
     - Request as on the engine interface: header and up to 9 key segments, unused segments zero
   * - ``req_credit``
     - in
     - 1
     - One ingress entry freed at the top. The partition starts with 4 credits after core reset and sends only with a credit
   * - ``req_taken``
     - in
     - 3
     - Requests of this port that left the top's request buffers in the previous core cycle (0 to 5), counted into ``taken``. Driven from a register
   * - ``rsp_valid``
     - in
     - 1
     - A result entry for the transmit side
   * - ``rsp_data``
     - in
     - 64
     - Result data, or zero for an error entry
   * - ``rsp_seq``
     - in
     - 8
     - Sequence number of the result, or the rejected sequence number for an error entry
   * - ``rsp_kind``
     - in
     - 2
     - 0 released result, 1 replayed result, 2 error entry. 3 is not used
   * - ``rsp_freed``
     - out
     - 5
     - Number of result FIFO entries that the transmit side freed, counted in this core cycle (0 to 16)
   * - ``rsp_tx_ready``
     - out
     - 1
     - 1 while the transmit side is out of reset and the result FIFO takes entries. Driven from a register
   * - ``cfg_rx``
     - in
     - 8
     - Receive configuration of this port (``RX_CFG``), static while the receive side runs
   * - ``cfg_tx``
     - in
     - 16
     - Transmit configuration of this port (``TX_CFG``), static while the transmit side runs

The top sends a result entry only while ``rsp_tx_ready`` is high and it holds a free FIFO
entry for it. The top keeps one count of free entries for each port. The count is 16
while ``rsp_tx_ready`` is low, falls by one for each entry sent, and rises by
``rsp_freed``. Every boundary signal leaves a register on its driving side. Every one is
also registered on the receiving side, except ``rsp_freed``, which the top adds into its
free count directly to keep the free-count loop one cycle shorter.

Request link (receive)
----------------------

Beats
^^^^^

Every receive beat is one of the following. The type of a beat is decided on lane 0
after deskew, except for the alignment beat, which is recognised on each lane.

.. list-table::
   :header-rows: 1

   * - beat
     - lane 0
     - lanes 1 to 7
   * - idle
     - ``32'h0707_0707``
     - ``32'h0707_0707``
   * - alignment
     - ``32'h7E5A_A5E7``
     - ``32'h7E5A_A5E7``
   * - start of burst
     - ``{8'hFB, 16'h0000, 4'h0, N[3:0]}``
     - zero
   * - data
     - request words
     - request words
   * - end of burst
     - ``{8'hFD, crc[23:0]}``
     - zero

A burst is a start-of-burst beat, ``N`` data beats (1 to 8) and an end-of-burst beat, back
to back. Between bursts the host sends idle and alignment beats. Outside a burst, a beat
whose lane 0 is neither the start word nor the alignment word is taken as idle. A start
word with ``N`` of 0 or above 8 is taken as idle. The host sends at least one alignment
beat in every 64 beats, never inside a burst, and at least 4 alignment beats after the
receive reset ends before its first burst. The receiver takes lane words again from the
second beat after the receive reset ends, when its clock has restarted, so the host sends
at least one beat other than an alignment beat after the reset ends and before those 4. A
run that is already under way at the second beat is taken as starting there, and no word
from before the reset takes part in alignment.

Burst CRC
^^^^^^^^^

The CRC is CRC-24 with the polynomial
x^24 + x^21 + x^20 + x^17 + x^15 + x^11 + x^9 + x^8 + x^6 + x^5 + x + 1 (``24'h328B63``),
an initial value of ``24'hFFFFFF``, no final inversion and no reflection. It covers the
start-of-burst beat and the data beats, whole beats, each beat fed most significant bit
first (bit 255 of the beat first, bit 0 last). The end-of-burst word carries the
remainder. The same definition, over 128-bit beats, holds on the transmit link.

A burst is good when its end-of-burst beat arrives in the right place with ``8'hFD`` in
the top byte of lane 0 and the CRC matches. A burst that is not good is dropped whole:
none of its requests leaves the partition. When ``RX_CFG.crc_check`` is 0 the CRC is not
compared, and only the position and top byte of the end-of-burst word decide.

Requests
^^^^^^^^

The data beats of a burst carry requests back to back. A request is a header word
followed by ``L`` words (2 to 9). The first request of a burst starts at lane 0 of its
first data beat. Each further request starts at the word right after the previous one,
unless the previous request started and ended in the same beat: then the rest of that
beat is padding and the next request starts at lane 0 of the next beat. So at most one
request starts in each beat, and a beat that holds a request of up to 7 words (header and
up to 7 segments, a whole beat) carries exactly one. Keys of 9 segments packed back to back
put 4 requests in 5 data beats: the first fills data beat 0 and words 0 and 1 of data
beat 1, and the second starts at word 2 of data beat 1.

A header of type 0 ends the requests of its beat: the rest of the beat is padding and the
next request, if any, starts at lane 0 of the next beat. A burst may end with padding.
A request never continues past the last data beat of its burst; if it would, or if a
header has a reserved type or a length outside 2 to 9, the burst is dropped.

.. list-table:: Request header
   :header-rows: 1

   * - bits
     - field
     - description
   * - 31:28
     - type
     - 0 none (padding), 1 search, 2 configuration write, 3 configuration read, 4 replay request, 5 to 15 reserved
   * - 27:24
     - length
     - Words after the header, 2 to 9. Ignored for type 0
   * - 23:16
     - seq
     - Sequence number of the request. For a replay request, the first sequence number to resend
   * - 15:0
     - tag
     - Passed to the engine unchanged

The partition turns each request into a 320-bit entry: the header in bits 31 to 0 and word
``k`` after the header in bits ``32*k+63`` to ``32*k+32``, with the unused words zero.

.. list-table:: Request payloads
   :header-rows: 1

   * - type
     - word 1
     - word 2 and after
   * - search
     - key segment 0
     - key segments 1 to ``L-1``
   * - configuration write
     - register address in bits 15:0, bits 31:16 ignored
     - word 2 is the data
   * - configuration read
     - register address in bits 15:0, bits 31:16 ignored
     - ignored
   * - replay request
     - ignored
     - ignored

Sequence check
^^^^^^^^^^^^^^

The partition's core side keeps the next expected request sequence number, 0 after core
reset. A request of type 1, 2 or 3 whose sequence number equals it is passed to the top,
and the number advances by one. Any other request of those types is dropped. Replay
requests carry no request sequence number and always pass. This is go-back-N: after a lost
or dropped burst the host resends from the next expected sequence number, which every
credit word carries.

Credits
^^^^^^^

Two limits hold for each port, and the host must keep both. A context credit stands for
a context, and a queue credit stands for an entry of the port's request buffers between
the lanes and the engines (the request FIFO, the top's ingress FIFO and the port's four
engine queue regions).

- Context limit. The host holds 128 context credits after core reset and spends one for
  each request of type 1, 2 or 3 that it sends for the first time. The credit returns when
  the request's result or completion is released, which the host learns from ``released``
  in the credit word. So at most 128 requests of a port are outstanding, one for each
  context, and their contexts never collide. A resent request uses no new context credit.
- Queue limit. The host sends a request of type 1, 2 or 3 with sequence number ``s``, for
  the first time or again, only while ``(s - taken) mod 256`` is below ``QUEUE_CREDITS``
  (40), where ``taken`` is the field of the latest credit word. A request counts as taken
  when it leaves the top's request buffers: a search at its engine transfer, a
  configuration request as it enters its port's configuration slot, and a request that the
  context check drops, as it is dropped.

Because the queue limit is kept in sequence numbers, a request lost on the link or in a
receive reset holds no credit once the host goes back to it, and no count has to be
repaired. The host goes back to ``next_seq`` (go-back-N) only after a credit word in which
``taken`` equals ``next_seq`` and in which neither has changed for the host's time-out.
Then the top holds none of the port's requests, the request FIFO drains, and no earlier
copy of a resent request is still queued. The time-out must exceed the request link's
delay by at least 64 core cycles. An engine may hold ``engE_req_ready`` low for any time,
but not for ever, or a port whose requests wait in that engine's queue stops.

Replay requests take no credit of either kind. The host keeps at most one replay request
on its way, and sends the next one only after the previous one was answered or its
time-out has passed, and a replay request never waits at the top's ingress head (see
Replay). The request FIFO keeps one entry for it.

.. list-table:: Credit counters
   :header-rows: 1

   * - counter
     - kept by
     - width
     - counts
     - core reset
     - receive reset
     - transmit reset
   * - ``next_seq``
     - partition, core side
     - 8
     - Requests of types 1 to 3 passed by the sequence check
     - 0
     - kept
     - kept
   * - ``released``
     - partition, core side
     - 16
     - Results and completions released (kind 0)
     - 0
     - kept
     - kept
   * - ``taken``
     - partition, core side, from ``req_taken``
     - 8
     - Requests of types 1 to 3 that left the top's request buffers
     - 0
     - kept
     - kept
   * - ingress credits
     - partition, core side
     - 3
     - Free entries of the top's ingress FIFO (4 after core reset)
     - 4
     - kept
     - kept
   * - region room
     - top
     - 5 each
     - Free entries of each engine queue region (16 after core reset)
     - 16
     - kept
     - kept
   * - context credits
     - host
     -
     - Requests sent for the first time less ``released``, at most 128
     - 0
     - kept
     - kept
   * - queue window
     - host
     -
     - ``(s - taken) mod 256`` for the next request ``s`` it sends, below 40
     - 0
     - kept
     - kept

``next_seq``, ``released`` and ``taken`` cross to the transmit side together, and the
transmit side sends no burst after its reset until all three have crossed again, so no
field of the credit word ever moves back. ``taken`` never passes ``next_seq``, and
``(next_seq - taken) mod 256`` is the number of the port's requests at the top, at most
40. The requests of the port in the request FIFO, at the top and on the lanes together
never exceed ``QUEUE_CREDITS``, and the implementation plan (Top level, Queue credits) derives from this that the request FIFO
never overflows, so a burst is dropped only for its own faults. A burst that finds the
request FIFO full is still dropped whole, as a bad burst is, and the host resends it as
above.

With 40 queue credits a port keeps its full rate with engines of any pipelined latency,
because the queue credit returns when the engine takes the request. The context credits
cover the loop through the engines and back, and keep a port at full rate with engines of
up to about 110 cycles of pipelined latency.

Deskew
^^^^^^

Each lane passes through a buffer of ``DESKEW_DEPTH`` words (3, accepted range 3 to 6).
The receiver aligns the lanes on the starts of alignment runs: when all 8 lanes have shown
a run start within ``DESKEW_DEPTH`` beats, with the same alignment flags on the two beats
after it, each lane's first start in those beats is lined up with the latest lane's, and the
link is aligned. Skew of up to ``DESKEW_DEPTH - 1`` beats between lanes is tolerated, with
runs any distance apart. While aligned, an alignment word on only some lanes (after deskew)
drops alignment and any burst in progress, and the receiver aligns again on the next run
of 4 alignment beats, as after a receive reset. The beat after the fourth alignment beat of the run is already aligned, so a
burst may start there. No burst is taken while the link is not aligned.

Result link (transmit)
----------------------

.. list-table:: Transmit beats
   :header-rows: 1

   * - beat
     - lane 0
     - lane 1
     - lane 2
     - lane 3
   * - idle
     - ``32'h0707_0707``
     - ``32'h0707_0707``
     - ``32'h0707_0707``
     - ``32'h0707_0707``
   * - alignment
     - ``32'h7E5A_A5E7``
     - ``32'h7E5A_A5E7``
     - ``32'h7E5A_A5E7``
     - ``32'h7E5A_A5E7``
   * - start of burst
     - ``{8'hFB, 4'h0, kind[3:0], count[7:0], first_seq[7:0]}``
     - credit word
     - status word
     - zero
   * - data
     - result ``2j``, data bits 31:0
     - result ``2j``, data bits 63:32
     - result ``2j+1``, data bits 31:0
     - result ``2j+1``, data bits 63:32
   * - end of burst
     - ``{8'hFD, crc[23:0]}``
     - zero
     - zero
     - zero

A result burst (kind 0) carries ``count`` results (1 to 16) with the consecutive sequence
numbers ``first_seq``, ``first_seq + 1`` and so on, in ``ceil(count/2)`` data beats. An odd
count leaves lanes 2 and 3 of the last data beat zero. Released and replayed results
travel alike: the host tells them apart by sequence number. A credit burst (kind 0 and
count 0) has no data beats. An error burst (kind 1, count 0) reports a rejected replay
request, with its requested sequence number as ``first_seq``.

.. list-table:: Credit word (lane 1 of every start-of-burst beat)
   :header-rows: 1

   * - bits
     - field
     - description
   * - 31:16
     - released
     - Results and completions released since core reset, modulo 65536
   * - 15:8
     - next_seq
     - Next expected request sequence number
   * - 7:0
     - taken
     - Requests of types 1 to 3 taken from the top's request buffers since core reset, modulo 256

.. list-table:: Status word (lane 2 of every start-of-burst beat)
   :header-rows: 1

   * - bits
     - field
     - description
   * - 31:1
     - reserved
     - Zero
   * - 0
     - rx_aligned
     - The receive side of this port is aligned

After a transmit reset the transmitter sends no burst until ``released``, ``next_seq`` and
``taken`` have crossed from the core side again, so a credit word never moves back. The
transmitter sends at least 4 alignment beats after the transmit reset ends and after each
change of ``pP_tx_half_rate``, and then the next alignment beat at most
``TX_CFG.align_interval`` beats after the last one (never inside a burst). After a change of
the rate select the first beats at the new rate are those alignment beats; a burst that
starts in the last pulses of the old clock after the change ends at the new rate before
them. The transmitter starts a result burst as soon as a result waits, with all the results
that it can see in
its FIFO at that moment that continue the sequence, up to ``TX_CFG.burst_max``. It sends a
credit burst when the credit word differs from the one last sent and no result waits,
and at least once every 256 beats. From the transmit edge after ``core_rst_n`` falls until
the core side is ready, the transmit side cuts any burst under way and starts none, so the
first credit burst that ends after the reset is asserted carries zero counts and marks its
end. That first credit word is sent as soon as the core side is ready, even when it equals
the last one sent, because the host learns from it that the reset has ended.

Boundary transfers and throughput
---------------------------------

At full rate each port takes one request a port cycle for keys of up to 7 segments, and
each port's reorder buffer releases one result a core cycle. The request FIFO holds a
whole burst until its CRC has been checked, so its depth covers the longest burst
(8 requests), the backlog that the ingress credit loop allows and what the queue limit
leaves outside the top (the implementation plan derives the loops).

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - what it clears
     - effect on traffic and credits
   * - ``core_rst_n``
     - Queues, reorder buffers, the replay buffers' state (not their contents), configuration registers, the partitions' core side (request sequence check, released count, boundary registers, both crossing FIFOs), and through ``engE_rst_n`` the requests and results held in the engines
     - Every request and result in the block is lost. ``next_seq``, ``released`` and ``taken`` return to 0, and the host starts again from sequence 0 with 128 context credits and an empty queue window. The transmit side sends no burst while the core side is in reset
   * - ``pP_rx_rst_n``
     - Deskew, CRC and unpack state of port P, and the request FIFO on both sides
     - Requests of port P not yet passed to the core side are lost. ``next_seq`` and ``taken`` are kept, so the host resends from ``next_seq``, as after a dropped burst, and the lost requests hold no queue credit. ``RX_CFG`` is copied at the release of this reset
   * - ``pP_tx_rst_n``
     - Packing, CRC and alignment state of port P, and the result FIFO on both sides
     - Results of port P in the result FIFO are lost (they stay counted as released). The top stops releasing for port P while ``rsp_tx_ready`` is low, and the host asks for the lost results by replay. ``TX_CFG`` is copied at the release of this reset

Each reset is asserted asynchronously and released through a synchronizer in its own
domain. A crossing FIFO is emptied on both sides when either side is reset, and each side
holds it empty until both sides are out of reset. A FIFO side shows no entry and frees
none while its own view of the reset is asserted. While a domain, or the domain behind a
port, is in reset, that port accepts nothing and offers nothing: the receive lanes are
ignored, no burst starts on the transmit lanes, ``req_valid`` and ``rsp_tx_ready`` are
low, and the top neither takes nor offers engine transfers during core reset
(``engE_req_valid`` and ``engE_rsp_ready`` low). The transmit domain counts as in reset
until it has loaded its copy of ``TX_CFG``.

The clock multiplexer of a direction holds its clock low while that direction's reset
input is asserted, so the domain's registers take their synchronous reset on the first
two edges after the reset input is released. The transmitter leaves reset 3 to 4 of its
own cycles later, once it has loaded ``TX_CFG``. While ``pP_tx_rst_n`` is asserted the
transmit lanes therefore hold the last word that they carried, which may lie inside a
burst. The host must treat the lanes as not aligned until it sees alignment beats again;
the transmitter starts with at least 4 of them after every transmit reset.

Request handling at the top
---------------------------

Each port's requests enter an ingress FIFO of 4 entries behind the boundary register.
Search requests go to the engine queues, configuration requests to the configuration
registers and replay requests to the port's replay controller.

Context check
^^^^^^^^^^^^^

The top keeps an outstanding flag for each context of each port, set when a search or
configuration request is taken from the ingress FIFO and cleared when its result or
completion is released. A search or configuration request whose context is still
outstanding breaks the credit rule. It is dropped, no result is ever released for it,
and ``CTX_ERR`` of its port counts it.

Dispatch
^^^^^^^^

Each engine queue holds 64 entries in four regions of 16, one region for each port. In
core cycle ``t`` port ``p`` may write only engine ``(p + t) mod 4``, where ``t`` counts
core cycles from core reset modulo 4. So no two ports write one engine in a cycle. A
search request at the head of port ``p``'s ingress FIFO is written into the assigned
engine's region ``p`` if that region has room, and otherwise waits for the port's next
slot. The requests of one port therefore spread over the four engines, and results can
return in any order. Each engine reads its four regions in turn (round robin over the
regions that hold a request) and offers one request at a time. Within a region, requests
leave in the order in which they were written.

Results and release
^^^^^^^^^^^^^^^^^^^

Each engine result is registered at the engine interface with a two-entry buffer for
each engine, so ``engE_rsp_ready`` falls only when that buffer is full. Each port's merge
stage takes up to four engine results and one configuration completion for its port in
a cycle and writes one a cycle into the port's reorder buffer, at the result's context.
The configuration completion is taken first, so that the port's configuration slot takes a
request every cycle and a configuration request never waits at the ingress head. The
engine results are served in round-robin order among themselves. An engine result
therefore waits only while the port's configuration completions follow one another, which
the request link limits to 48 in 61 core cycles.

A result is written only if its context is outstanding and holds no result yet.
Otherwise it is dropped and counted in ``RSP_ERR`` of its port. This covers a result for a
context that was never sent, a second result for one context, and a result that arrives
for a context in the cycle in which that context is released (the context is no longer
outstanding by then, so the result is dropped).

The reorder buffer releases its head context when it holds a result, the port's free
result FIFO count is above zero, ``rsp_tx_ready`` is high and no replay is in progress.
Release sends the result to the partition as kind 0 with the head's sequence number,
writes it into the replay buffer at the low 7 bits of that number, clears the context's
outstanding flag and advances the head. A result that is next in order reaches its
partition's boundary within 6 core cycles of its engine transfer when nothing contends.

Replay
^^^^^^

The replay buffer of a port holds the last 128 released results, by sequence number. A
replay request names the first sequence number ``S`` to resend. Let ``R`` be the sequence
number of the next result to be released. The request is in the window when
``(R - S) mod 256`` lies between 1 and 128. Then the controller stops release, waits until
every released result has been written into the replay buffer, resends ``S`` to ``R - 1``
as kind 1, in order, and lets release go on. A request outside the window (including
``S = R``, a result not yet released) sends one error entry with ``S``, which the
transmitter turns into an error burst, and changes nothing else. A replay request that
arrives during a replay is checked in the same way and, if in the window, restarts the
resend from its own ``S`` once the entry in progress has been sent. Replay requests use
no credit and no context. After a core reset, a replay of sequence numbers not released
since the reset resends undefined data; the host asks only for results released since
then.

The controller takes every replay request in the cycle it reaches the head of the
ingress FIFO, so replay requests never wait at the top. A request outside the window that
arrives while an error entry still waits to be sent (the transmit side may be held in
reset) is merged into that entry: the entry takes the new request's ``S``, one error burst
answers both, and ``RSP_ERR`` counts each. A host that gets an error burst for ``S`` takes it
as the answer to every rejected request it sent before the one for ``S``. Without the merge,
replay requests, which take no credit, would wait behind the error entry and fill the
ingress FIFO and the request FIFO, and bursts would be dropped.

The host sends a new request with sequence number ``s`` only while ``(s - u) mod 256`` is
below 128, where ``u`` is its oldest result not yet received. At most 128 results are then
released after ``u``, so a replay of ``u`` is always in the window. Without this rule a lost
result burst followed by a lost replay request lets the credits run on until ``u`` is
overwritten, and request ``u`` never completes (found by the link model).

The send limit above is the only bound that the host needs on its replay requests
(implementation plan, Top level, Host credit loop).

Configuration registers
^^^^^^^^^^^^^^^^^^^^^^^

Each port's configuration requests are served one a cycle, and the four ports are served
side by side, so a configuration request waits for no other port. A write changes the
register at the end of the cycle in which it is served. Writes of several ports to one
register in one cycle take effect in port order, so the highest port's value stays. A read
returns the value from before the writes of its own cycle. Requests of one port are served
in their order. Each
request completes under its own context with a 64-bit completion:
``{8'hC0, 4'h0, type[3:0], address[15:0], data[31:0]}``, where ``data`` is the read data for
a read and zero for a write. A read of an address that no register uses returns zero, and a
write there is ignored, as is a write to a read-only register.

.. list-table:: Registers
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - ``16'h0000``
     - ``ID``
     - read
     - ``32'h4C4C_4501``
     - Block identifier and version
   * - ``16'h0004``
     - ``SCRATCH``
     - read and write
     - 0
     - Free for software
   * - ``16'h0100 + 16'h10*P``
     - ``RX_CFG``
     - read and write
     - ``32'h0000_0001``
     - bit 0 ``crc_check``: drop bursts whose CRC fails. Copied into the receive side at the release of ``pP_rx_rst_n``
   * - ``16'h0104 + 16'h10*P``
     - ``TX_CFG``
     - read and write
     - ``32'h0000_4010``
     - bits 4:0 ``burst_max``, results in a burst (2 to 16, other values read back as written and act as 16); bits 15:8 ``align_interval``, the most beats from one alignment beat to the next (16 to 255, smaller values act as 16). Copied into the transmit side at the release of ``pP_tx_rst_n``
   * - ``16'h0108 + 16'h10*P``
     - ``CTX_ERR``
     - read
     - 0
     - Requests dropped by the context check, saturating at ``16'hFFFF`` in bits 15:0
   * - ``16'h010C + 16'h10*P``
     - ``RSP_ERR``
     - read
     - 0
     - Engine results dropped by the merge stage, saturating, bits 15:0; bits 31:16 count rejected replay requests, saturating

``cfg_rx`` carries bits 7:0 of ``RX_CFG`` and ``cfg_tx`` bits 15:0 of ``TX_CFG`` to the port.
A domain copies its register only when its reset is released, so a write takes effect at
the domain's next reset and the link is never disturbed by it.

The copy is always a value that the register held, never a mix of two. ``TX_CFG`` is
taken as the core side sees ``pP_tx_rst_n`` released, 2 to 3 core cycles after the
release, and the transmitter stays in reset until it has loaded that value. ``crc_check``
is taken at the first two receive edges after ``pP_rx_rst_n`` is released. A write whose
completion the host has received before it releases the reset is always taken. A write
still on its way at the release (for example one sent while the transmit side is held in
reset, whose completion cannot return until the release) takes effect whole at that
release or at the next one.

Cases in which requests meet
----------------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - Four engine results for one port in one cycle
     - All are kept. The merge stage writes one a cycle; the others wait in their engines' two-entry buffers, whose ready falls when full
   * - Engine result and configuration completion for one port in one cycle
     - Both are kept. The completion is written first and the result waits in its engine's buffer
   * - Two ports' requests for one engine
     - Cannot meet: the dispatch rotation gives each engine one port a cycle
   * - Configuration requests of several ports in one cycle
     - All are served in that cycle. Writes to one register take effect in port order (the highest port's value stays), and a read sees the value from before the cycle's writes
   * - Configuration requests back to back while the port's search results arrive
     - Each leaves the ingress head in the cycle it gets there and counts in ``taken``. The results wait in their engines' buffers, whose ready falls when full
   * - Configuration write during traffic
     - Takes effect at the end of its service cycle. ``RX_CFG`` and ``TX_CFG`` reach their domain only at the release of its next reset, whole, and a write that lands at that release reaches it then or at the following one
   * - Replay request during a replay
     - The new request restarts the resend from its own first sequence number, if in the window; otherwise an error entry and the current replay goes on
   * - Replay request outside the window
     - Error entry, nothing else changes
   * - Replay request outside the window while an error entry waits
     - Merged into the waiting entry, which takes its sequence number. One error burst answers both, and ``RSP_ERR`` counts both
   * - Result for a context that is being released, or not outstanding, or already holding a result
     - Dropped and counted in ``RSP_ERR``
   * - Request whose context is still outstanding
     - Dropped and counted in ``CTX_ERR``, and counted in ``taken``
   * - An engine holds ``engE_req_ready`` low while every port sends at full rate
     - Each port's region of that engine fills, and its requests go to the other engines in their slots. Each port's host runs out of queue credits before its request FIFO fills, so no burst is dropped
   * - Request with a sequence number other than the next expected one
     - Dropped by the partition, no count. The credit word tells the host where to resume
   * - Release and replay in one cycle
     - Cannot meet: release stops while a replay is in progress
   * - Write and read of one reorder or replay buffer entry in one cycle
     - Cannot meet: an entry is released only in a cycle after its result was written, and the replay buffer is read only after its last write has landed
