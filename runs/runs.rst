Runs
====

One row for each run of a flow stage that decided something. Slack is the worst setup
slack at the slow corner over the clocks of the mode, TNS its total, both in ps. Area is
the placer's design area, which at the top includes the macros and partitions. Placed
timing uses placement parasitics and ideal clocks. Hold, overflow and DRC are not measured
before clock tree and routing, and stand as a dash. Routed rows give the sign-off's slack
with extracted parasitics, hold at FF, and the area of the placed cells.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - mode
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area (um2)
     - record
   * - port-1
     - 2834b0b
     - lle_port
     - detailed placement
     - full
     - +14.9
     - 0
     - -
     - -
     - -
     - 6,184
     - port_first_placement.rst
   * - port-1
     - 2834b0b
     - lle_port
     - detailed placement
     - half
     - +105.4
     - 0
     - -
     - -
     - -
     - 6,184
     - port_first_placement.rst
   * - port-1
     - 2834b0b
     - lle_port
     - detailed placement
     - shift
     - +919.0
     - 0
     - -
     - -
     - -
     - 6,184
     - port_first_placement.rst
   * - top-1
     - 156be0e
     - lle_top
     - detailed placement
     - full
     - -62.1
     - -16,915.1
     - -
     - -
     - -
     - 63,379
     - top_first_placement.rst
   * - top-2
     - e7489e5
     - lle_top
     - detailed placement
     - full
     - +62.1
     - 0
     - -
     - -
     - -
     - 63,594
     - top_first_placement.rst
   * - top-2
     - e7489e5
     - lle_top
     - detailed placement
     - half
     - +62.1
     - 0
     - -
     - -
     - -
     - 63,594
     - top_first_placement.rst
   * - top-2
     - e7489e5
     - lle_top
     - detailed placement
     - shift
     - +270.7
     - 0
     - -
     - -
     - -
     - 63,594
     - top_first_placement.rst
   * - port-2
     - 1cb32e4
     - lle_port
     - signed off (routed, GDS)
     - full
     - +27.9
     - 0
     - +13.5
     - 0
     - 0
     - 6,605
     - port_routed.rst
   * - port-2
     - 1cb32e4
     - lle_port
     - signed off (routed, GDS)
     - half
     - +27.9
     - 0
     - +13.5
     - 0
     - 0
     - 6,605
     - port_routed.rst
   * - port-2
     - 1cb32e4
     - lle_port
     - signed off (routed, GDS)
     - shift
     - +235.8
     - 0
     - +9.8
     - 0
     - 0
     - 6,605
     - port_routed.rst
   * - top-3
     - 73108c2
     - lle_top
     - detailed route (2 violations, 2 opens)
     - full
     - -
     - -
     - -
     - 0
     - 2
     - -
     - top_routing.rst
   * - port-3
     - aba5c14
     - lle_port
     - signed off (routed, GDS)
     - full
     - +41.4
     - 0
     - +11.5
     - 0
     - 0
     - 6,608
     - port_routed.rst
   * - port-3
     - aba5c14
     - lle_port
     - signed off (routed, GDS)
     - half
     - +41.4
     - 0
     - +11.0
     - 0
     - 0
     - 6,608
     - port_routed.rst
   * - port-3
     - aba5c14
     - lle_port
     - signed off (routed, GDS)
     - shift
     - +651.1
     - 0
     - +10.0
     - 0
     - 0
     - 6,608
     - port_routed.rst
   * - top-4
     - 76694e0
     - lle_top
     - detailed route (9 violations), GDS, sign-off FAIL
     - full
     - -122.3
     - -5,423
     - +0.35
     - 0
     - 9
     - 13,302
     - top_routing.rst
   * - top-4
     - 76694e0
     - lle_top
     - detailed route (9 violations), GDS, sign-off FAIL
     - half
     - -122.3
     - -5,423
     - +0.35
     - 0
     - 9
     - 13,302
     - top_routing.rst
   * - top-4
     - 76694e0
     - lle_top
     - detailed route (9 violations), GDS, sign-off FAIL
     - shift
     - +951.8
     - 0
     - -101.4 (output hold)
     - 0
     - 9
     - 13,302
     - top_routing.rst
   * - top-5
     - 168f61e
     - lle_top
     - ECO, GDS; timing by the flow's own extraction and constraints, not the sign-off's
     - full (flow constraints)
     - -48.1
     - -600
     - -0.0
     - 0
     - 0
     - -
     - top_routing.rst
   * - ir-1
     - uncommitted variant of f2e205d
     - lle_top
     - global route; stopped in detailed route
     - full
     - -
     - -
     - -
     - 2,624 (free tracks left)
     - -
     - -
     - top_ir.rst
