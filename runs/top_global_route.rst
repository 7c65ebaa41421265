Top: hold and setup repair at global route
==========================================

The lane and clock build (merged-1, commit 7812813) put 21,389 hold buffers into the top at
global route, against 3,844 in the clock tree's own build, and 10,482 of the 24,817 hold cells
in its final netlist stood in front of the ingress entries' scan inputs. Setup at the route
stage then missed by 87.6 ps at SS. The cause was not the scan chains' order but the
estimate that the repair worked on.

Cause
-----

The route stage repaired on the global routes in one incremental session: design repair,
then setup, then hold. The design repair adds some 12,000 buffers, and the incremental router
routes each new net among the old ones. Around them it ripped up and detoured the clock
trunks. On merged-1's clock tree database, in one session with the SS and FF corners as the
flow loads them, at FF:

.. list-table::
   :header-rows: 1

   * - estimate
     - worst hold (ps)
     - ``clknet_3_1_0`` (fF, guides)
     - ``clknet_1_1_0`` below the entry's gate (fF, guides)
     - hold, ``g_ingress[1]...g_entry[3].value[130]`` to ``g_ingress[0]...g_entry[0].value[261]/SI`` (ps)
   * - placement
     - (not read)
     - (not read)
     - (not read)
     - +21.0
   * - fresh global routes
     - -21.1
     - 31.4, 42
     - 19.4, 44
     - +4.8
   * - after design repair, incremental routes
     - -211.3
     - 61.7, 241
     - 42.7, 282
     - -211.3
   * - a fresh global route after the repairs
     - -23.0
     - 35.9, 114
     - 17.9, 46
     - (not read)

The doubled trunk capacitance slowed the slews down the gated branches, so that one entry's
flip-flops were clocked 200 ps late against its neighbour's. Hold repair then padded every
scan hop and data input into the late entries, and the extracted wires of the final database
did not have that skew: the same scan hop met hold at SS by 506.2 ps behind its 23 buffers.
Setup repair on the same estimate started at -509 ps on the clock gates' enables.

A second fault showed in the first trial of the fix: with the cell padding set before the
design repair, it put in 19,808 buffers where it put in 12,047 with the padding set after it,
and the fresh global route then stopped on congestion over ``u_port2``.

Fix
---

``flow/lle_top/route.tcl`` ends the incremental session after the design repair, routes every
net again from scratch, and only then repairs setup and hold in a second incremental session,
after which it routes globally once more for the detailed router. The cell padding is set
after the design repair. The clock trees at the start of timing repair are written to
``reports/route_repaired.clocks``.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - merged-1 (commit 7812813)
     - grfix (commit c52784e)
   * - buffers of the design repair at global route
     - 11,585
     - 12,047
   * - hold buffers, clock tree stage
     - 5,146
     - 4,404
   * - hold buffers, global route
     - 21,389
     - 2,744
   * - setup at SS after the global route repairs (ps, ``routed_global.SS.setup``)
     - -273.3 (1,901 ends)
     - -6.0 (1 end)
   * - hold at FF after the global route repairs (ps, ``routed_global.FF.hold``)
     - -18.2 (150 ends)
     - -24.3 (95 ends, left to the ECO)

The grfix build carries the queue credit RTL and the scan enable split as well, so its cell
counts differ from merged-1's by those too.
