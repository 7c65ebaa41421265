Top: core setup into the ingress queues
=======================================

Each partition registers its 320 request bits and ``req_valid`` and drives them from its
north edge. At the top they enter the port's ingress queue: four entries of 320 bits, each
behind its own clock gate, where every request bit feeds a multiplexer in each of the four
entries, and the arriving request's type picks the credit returned through
``req_credit``. The partition's constraints give its own path 45% of the core period and
the top's path to its register 55%. The head entry of each queue feeds the dispatch, a
4:1 multiplexer in front of each engine queue's front register, and the engine queues sit
along the north edge, one group over each partition.

Before
------

The sign-off's slack check on 2e60627's database missed setup by 43.7 ps at SS on 16 ends
(``u_port3/req_data[28]`` to ``g_ingress[3].u_ingress.req_credit`` and others of the
kind). The flow's own final report on that database (``reports/final.SS.setup``) gave
``core_clk -48.1 -600.3 42 29761``. Two of its paths, at SS with derates:

.. list-table::
   :header-rows: 1

   * - path
     - partition pin to output (ps)
     - top wire (ps)
     - top logic (ps)
     - hold buffers (ps)
     - slack (ps)
   * - ``u_port3/req_data[28]`` to ``g_ingress[3]...req_credit``
     - 371.0
     - 209.5 (8 BUFx12f), then 137.3 (4 BUFx12f)
     - 255.0
     - 0
     - -48.1
   * - ``u_port2/req_data[46]`` to ``g_ingress[2]...g_entry[2].value[46]``
     - 378.2
     - 398.3 (10 buffers)
     - 50.7
     - 161.5 (5)
     - -37.9

Three causes show in them:

- Placement. All four ingress queues stood in the middle of the die, over x = 197 to 451
  um, because their head entries feed all four engine queues. Port 0's entries had a
  median x of 343 to 353 um against request pins at 47 to 126 um, port 3's about 430 um
  against 540 to 618 um. The request wires ran 100 to 300 um.
- Hold padding inside the partition. Each request output carries 3 or 4 hold buffers
  (``hold5822`` to ``hold5824`` on ``req_data[28]``, 125 ps of the 371 ps at SS). They
  meet the partition's shift-mode budget, which holds every output against the scan
  clock's mean arrival over all the partition's registers (about 212 ps at SS, set by the
  7,131 receive flip-flops at 222 to 247 ps) while the request registers are clocked at
  111 to 131 ps. In shift at FF the reference is ``u_rsp_cdc.rd_index_q[3]``, behind the
  transmit clock multiplexer, at 139.9 ps, and ``u_req_out.data_q[28]`` is clocked at 63.4
  ps: the three buffers (53.7 ps at FF) leave 30.8 ps of hold slack.
- Hold padding at the top. The five buffers on ``g_entry[2].value[46]`` were put in against
  the skew between the entries' gated branches as the clock tree's and the global route's
  estimates gave it. On the final wires that path met hold at FF by 90.6 ps.

The 55/45 split itself is not the cause: the partition meets its 45% on ``req_data[28]``
with 88.5 ps to spare, hold buffers included.

Placement trial
---------------

Each port's ingress cells (1,419 instances) were held in a region 28 um deep over its
partition's request pins (build ``clock-1``). The request wires became short, but the
dispatch then had to carry each head entry to all four engine queues across the die:
placement timing fell from -0.3 ps to -666.7 ps (TNS -18,796.9 ps, 108 ends), worst from
``g_ingress[0].u_ingress.g_entry[0].value[220]`` to ``u_queue3.front_data[220]`` through
15 BUFx2 and a 47 fF net. The wire of the crossbar has to lie in one of the three
register stages between a partition pin and an engine queue, and the request stage has
the least time, so the placer's choice stands. The region is not in the flow.

Fix
---

The clock tree work of ``runs/top_clock.rst`` (commit 498387d) brings the top's
registers and the partitions' registers to the same time: the register files no longer
hang ahead of the partitions' and the clock gates' branches, and the skew over all sinks
fell from 155.9 to 102.7 ps at SS. With the launch and capture clocks of the boundary
paths in step, the global route and the ECO put in half the hold buffers that they did
before (3,844 against 7,445, and 613 against 1,218), and the request paths kept their time.

.. list-table::
   :header-rows: 1

   * - figure, core_clk at SS
     - before
     - after (commit 498387d)
   * - flow, detailed route (``route.SS.setup``)
     - -71.3 ps, 47 ends
     - -22.8 ps, 8 ends
   * - flow, final (``final.SS.setup``)
     - -48.1 ps, 42 ends
     - -8.4 ps, 4 ends
   * - sign-off, full and half at SS
     - -43.7 ps, 16 ends
     - -2.9 ps, 1 end
   * - sign-off, hold at FF, full
     - (not recorded here)
     - +6.2 ps

The one end that misses in the sign-off's run on that build:
``u_port0/req_data[133]`` to ``g_ingress[0].u_ingress.g_entry[0].value[133]``, -2.9 ps, with
397.7 ps from the partition's clock pin to its output, 13 buffers of wire (445 ps) from
port 0's pins to the entry at the middle of the die, and two hold buffers (88 ps).

Open
----

Setup misses by 2.9 ps at SS in full and half on one end. The remaining budget is held by
the partition's hold buffers on its request outputs (about 125 ps at SS), which only the
shift-mode output reference asks for: measured from the mean arrival of the core domain's
registers, as the top's ingress registers capture them, those outputs need none. Which
register the partition's shift budgets count from is the same choice as the single
reference for the lane budgets across the levels, and is not changed here. If the padding
stays, a boundary register at the top between each partition's request outputs and its
ingress queue would give the request wire a whole cycle. It adds a cycle of request
latency and lengthens the credit loop by one cycle, which the spare cycle of the four
credits would have to cover, and it is not made.
