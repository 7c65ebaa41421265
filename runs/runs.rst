Runs
====

One row for each run of a flow stage that decided something. Slack is the worst setup
slack at the slow corner over the clocks of the mode, TNS its total, both in ps. Area is
the placer's design area, which at the top includes the macros and partitions. Placed
timing uses placement parasitics and ideal clocks. Hold, overflow and DRC are not measured
before clock tree and routing, and stand as a dash. Routed rows give the sign-off's slack
with extracted parasitics where the stage column says so and the flow's own final report
otherwise, hold at FF, and the area of the placed cells.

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
   * - port-lanes
     - e571302
     - lle_port
     - routed, GDS, hand-off; sign-off slack, electrical and sdc pass
     - full
     - +40.1
     - 0
     - +12.7
     - 0
     - 0
     - 6,830
     - lanes.rst
   * - port-lanes
     - e571302
     - lle_port
     - routed, GDS, hand-off; sign-off slack, electrical and sdc pass
     - half
     - +40.1
     - 0
     - +12.7
     - 0
     - 0
     - 6,830
     - lanes.rst
   * - port-lanes
     - e571302
     - lle_port
     - routed, GDS, hand-off; sign-off slack, electrical and sdc pass
     - shift
     - +627.7
     - 0
     - +12.7
     - 0
     - 0
     - 6,830
     - lanes.rst
   * - top-lanes
     - e571302
     - lle_top
     - global route; detailed route left 304 violations and 13 wiring faults; flow timing with placement parasitics
     - full
     - -269.6
     - -63,432
     - +2.3
     - 0
     - 304
     - 12,929
     - lanes.rst
   * - top-lanes
     - e571302
     - lle_top
     - global route; detailed route left 304 violations and 13 wiring faults; flow timing with placement parasitics
     - shift
     - +761.0
     - 0
     - -34.3 (scan outputs)
     - 0
     - 304
     - 12,929
     - lanes.rst
   * - clock-1
     - 9f743b6 with ingress regions (not committed)
     - lle_top
     - detailed placement
     - full (flow constraints)
     - -666.7
     - -18,797
     - -
     - -
     - -
     - -
     - top_setup.rst
   * - clock-2
     - 9f743b6 with register files on leaf nets (not committed)
     - lle_top
     - clock tree; skew 244 ps over all sinks at SS
     - full (flow constraints)
     - +3.9
     - 0
     - -
     - -
     - -
     - -
     - top_clock.rst
   * - clock-3
     - 498387d
     - lle_top
     - detailed route; timing by the flow's own extraction
     - full (flow constraints)
     - -22.8
     - -101
     - -1.4
     - 0
     - 0
     - -
     - top_clock.rst
   * - clock-3
     - 498387d
     - lle_top
     - ECO, GDS, sign-off slack, clocks and electrical (so-1)
     - full
     - -2.9
     - -2.9
     - +6.2
     - 0
     - 0
     - -
     - top_setup.rst
   * - clock-3
     - 498387d
     - lle_top
     - ECO, GDS, sign-off slack, clocks and electrical (so-1)
     - half
     - -2.9
     - -2.9
     - +6.2
     - 0
     - 0
     - -
     - top_setup.rst
   * - clock-3
     - 498387d
     - lle_top
     - ECO, GDS, sign-off slack, clocks and electrical (so-1)
     - shift
     - +1,189.8
     - 0
     - -97.3 (output hold)
     - 0
     - 0
     - -
     - top_setup.rst
   * - clock-4
     - 498387d with wire estimates from the extraction rules (not committed)
     - lle_top
     - global route; detailed route stopped at 86 violations
     - full (flow constraints)
     - -79.7
     - -2,598
     - +1.2
     - -
     - 86
     - -
     - top_clock.rst
   * - shift-1
     - draft of c71604e
     - lle_top
     - detailed route (14 violations, 13 opens), stopped
     - shift
     - -
     - -
     - -
     - -
     - 14
     - -
     - flat_shift.rst
   * - shift-2
     - draft of c71604e
     - lle_top
     - detailed route (1 open), stopped; flat timing at global route
     - shift (flat)
     - +626.9
     - 0
     - -9.5
     - -
     - 1
     - -
     - flat_shift.rst
   * - shift-3
     - draft of c71604e
     - lle_top
     - detailed route (4 opens), stopped
     - shift
     - -
     - -
     - -
     - -
     - 4
     - -
     - flat_shift.rst
   * - shift-4
     - 729e41b
     - lle_top
     - detailed route (0 violations); ECO route left 1 open, stopped; flat timing on the route stage
     - shift (flat)
     - +428.4
     - 0
     - -6.3
     - -
     - 0
     - -
     - flat_shift.rst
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
   * - top-base
     - 2e60627 (configuration of 9f743b6)
     - lle_top
     - ECO, GDS, whole sign-off (SIGNOFF FAIL: slack and IR open; routing and DRC fail only on pending rows that nothing fails under)
     - full
     - -43.7
     - -
     - -93.2 (shift output, SS); full passes at FF
     - 0
     - 0
     - 13,025
     - signoff_lle_top.txt
   * - merged-1
     - 7812813
     - lle_top
     - ECO, GDS; sign-off slack and electrical
     - full
     - -84.3
     - -
     - -35.3 (shift output, FF)
     - 0
     - 0
     - -
     - closure_integration.rst
   * - merged-2
     - 690f541
     - lle_top
     - detailed route left 37 violations; extraction refused the layout
     - full (flow constraints)
     - -
     - -
     - -
     - -
     - 37
     - -
     - closure_integration.rst
   * - merged-3
     - 80f6920
     - lle_top
     - detailed route left 60 violations; extraction refused the layout
     - full (flow constraints)
     - -
     - -
     - -
     - -
     - 60
     - -
     - closure_integration.rst
   * - stitch-1
     - dd207f9
     - lle_top
     - ECO left 3 violations and 3 wiring faults
     - full (flow constraints)
     - -211.7
     - -48,699
     - -9.2 (FF, before the ECO)
     - -
     - 3
     - -
     - closure_integration.rst
   * - scanhold-1
     - merged-1's route, ECO with the scan output pads at the router's reading (draft of dcf30f5)
     - lle_top
     - ECO, sign-off slack (so-1)
     - shift
     - +723.2
     - 0
     - +51.3 (output hold)
     - -
     - 0
     - -
     - top_shift_hold.rst
   * - scanhold-2
     - merged-1's route, ECO of dcf30f5
     - lle_top
     - ECO, sign-off slack (so-2)
     - full
     - -85.2
     - -39,780
     - +9.1
     - -
     - 0
     - -
     - top_shift_hold.rst
   * - scanhold-2
     - merged-1's route, ECO of dcf30f5
     - lle_top
     - ECO, sign-off slack (so-2)
     - shift
     - +722.3
     - 0
     - +8.6 (+17.3 output hold)
     - -
     - 0
     - -
     - top_shift_hold.rst
   * - rel
     - ef4f13d
     - lle_port
     - GDS, whole sign-off (failed electrical and goals)
     - all
     - +32.6
     - 0
     - +13.3
     - -
     - 0
     - 6,960
     - port_shift_reference.rst
   * - grfix
     - c52784e
     - lle_top
     - ECO, GDS (flow's final report)
     - full
     - +5.7
     - 0
     - +8.6
     - 0
     - 0
     - 65,736
     - top_global_route.rst
   * - grfixir
     - f71eb46
     - lle_top
     - global route, stopped
     - full
     - -
     - -
     - -
     - 5,505
     - -
     - -
     - closure_second_pass.rst
   * - portref
     - 659efaa
     - lle_port
     - ECO, GDS (flow's final report)
     - full
     - +69.2
     - 0
     - +14.2
     - 0
     - 0
     - 6,795
     - port_shift_reference.rst
   * - combo
     - 11023bb
     - lle_top
     - ECO, GDS (flow's final report)
     - full
     - +15.9
     - 0
     - +5.0
     - 0
     - 0
     - 65,626
     - closure_second_pass.rst
   * - combo3
     - c904925
     - lle_top
     - ECO, GDS (flow's final report)
     - full
     - -114.4
     - -12,543
     - +3.0
     - 0
     - 0
     - -
     - closure_second_pass.rst
   * - ir-2
     - 3b95839
     - lle_top
     - detailed route left 1 short (twice); extraction refused the layout
     - full (flow constraints)
     - -
     - -
     - -
     - 2,150 (free tracks left)
     - 1
     - -
     - top_ir.rst
   * - final
     - abe26a4
     - lle_top
     - ECO, GDS; whole sign-off (slack passing every timing item, one DRC marker)
     - all
     - +27.2
     - 0
     - +5.8
     - 0
     - 0
     - 65,629
     - closure_second_pass.rst
   * - final
     - abe26a4
     - lle_port
     - GDS, whole sign-off PASS
     - all
     - +43.4
     - 0
     - +10.1
     - 0
     - 0
     - 6,795
     - signoff_lle_port.txt
   * - m2
     - e90c18f
     - lle_top
     - ECO, GDS (flow's final report)
     - full
     - +14.4
     - 0
     - +7.8
     - 0
     - 0
     - -
     - closure_second_pass.rst
   * - strip
     - 5ec549c
     - lle_top
     - global route, stopped
     - full
     - -
     - -
     - -41.5 (before repair)
     - 0
     - -
     - -
     - closure_second_pass.rst
   * - ir3
     - 26cfa2b
     - lle_top
     - detailed route failed, 93 violations (trial grid)
     - full
     - -
     - -
     - -
     - 12,540 after hold repair
     - 93
     - -
     - top_ir.rst
   * - ir4
     - a40727e with a trial grid (no partition straps, M5 to M7 join)
     - lle_top
     - detailed route, stopped
     - full
     - -
     - -
     - -
     - 6,538
     - 70 to 230
     - -
     - top_ir.rst
   * - ir4b
     - a40727e with a trial grid (no partition straps)
     - lle_top
     - ECO, GDS; sign-off ``--only ir``: VSS 2.0953%
     - full
     - +6.1
     - 0
     - +0.9
     - 2,815 after hold repair
     - 0
     - -
     - top_ir.rst
   * - c3
     - 8bd3fca
     - lle_top
     - ECO, GDS (flow's final report)
     - full
     - +12.5
     - 0
     - +7.7
     - 882 after hold repair
     - 0
     - -
     - top_ir.rst
   * - hold
     - 36f74c2
     - lle_top
     - ECO, GDS; sign-off ``--only slack`` 63 of 63
     - all
     - +37.3
     - 0
     - +6.9
     - -
     - 0
     - -
     - top_shift_hold.rst
   * - shift6-1
     - 8338c07 with the scan enable bound of be3cbf8 and a fixed 75 ps pad margin on the top's outputs (not committed)
     - lle_top
     - ECO, GDS; flat timing
     - shift (flat)
     - +271.3
     - 0
     - -5.0
     - -
     - 0
     - -
     - flat_shift.rst
   * - shift6-2
     - 1f827a5
     - lle_top
     - ECO, GDS; flat timing; sign-off ``--only slack,electrical``
     - all
     - +27.6
     - 0
     - +1.2
     - -
     - 0
     - -
     - flat_shift.rst
   * - shift6-3
     - d90cf28
     - lle_top
     - shift hold pads, ECO, GDS; flat timing
     - all (flat)
     - +23.2
     - 0
     - +1.6
     - -
     - 0
     - -
     - flat_shift.rst
   * - release 1.0
     - d90cf28
     - both
     - ``make signoff``: sign-off of both levels, scan shift, target checks
     - all
     - +27.6
     - 0
     - +1.2
     - -
     - 0
     - -
     - release.rst
   * - relA
     - 5efd1c3
     - both
     - ``make signoff``: sign-off of both levels, scan shift, target checks (bench of before
       the link tests)
     - all
     - +28.5
     - 0
     - +4.0
     - -
     - 0
     - -
     - link_faults.rst
   * - release 1.1
     - 3d23741
     - both
     - ``make signoff``: sign-off of both levels, scan shift, target checks
     - all
     - +28.5
     - 0
     - +4.0
     - -
     - 0
     - -
     - release.rst
   * - relC
     - d14cd36
     - both
     - ``make signoff``: partition sign-off; top sign-off failed slack (min_period on the
       transmit PHY pins, hold -1.3 ps); stopped after it
     - all
     - -92.3
     - -
     - -1.3
     - -
     - 0
     - -
     - link_faults_second.rst
   * - relE
     - bf78f92
     - both
     - ``make signoff``'s steps by hand: partition SIGNOFF PASS, top slack passing (its run
       not ended when recorded), scan shift, target checks (clock tree failing)
     - all
     - +7.4
     - 0
     - +11.6
     - -
     - 0
     - -
     - link_faults_second.rst
   * - relF
     - 78db3b0
     - both
     - first top layout of the RTL of e056962: ended after its ECO with setup missed at SS
     - all
     - -109.6
     - -53,793.6
     - +3.4
     - -
     - 0
     - -
     - deskew_stale.rst
   * - relFa
     - c15845b (trial, uncommitted copy)
     - lle_top
     - route stage without design repair on the global routes, to the final database
     - all
     - +13.8
     - 0
     - +6.0
     - -
     - 0
     - -
     - deskew_stale.rst
   * - relF
     - c15845b
     - both
     - ``make signoff``'s steps by hand: partition SIGNOFF PASS (record and release), top
       sign-off, scan shift, target checks (port insertion at the top and partition
       utilization failing)
     - all
     - +13.8
     - 0
     - +6.0
     - -
     - 0
     - -
     - deskew_stale.rst, release.rst
