Closure pass: the changes built together
=========================================

The lane reference (``runs/lanes.rst``), the top's clock tree (``runs/top_clock.rst``), the
scan enable split (``runs/flat_shift.rst``) and the grid over the register files
(``runs/top_ir.rst``) were each built on their own from the flow of commit 2e60627. Here they
were built together, each level from an empty build folder, with the RTL of the replay,
reset-credit and deskew fixes (``runs/protocol_fixes.rst``) and before the queue credit rule
(``runs/queue_credits.rst``), whose new partition port has had no layout yet.

Builds
------

.. list-table::
   :header-rows: 1

   * - build
     - commit
     - changes in it
     - result
   * - merged-1
     - 7812813
     - lanes, clock tree
     - the route stage left 2 cut spacing violations on V4 at (372.7, 102.1) and (372.6,
       117.1) um, beside ``u_replay2``'s pins ("more nets than tracks"); with
       ``ROUTE_DRC_ALLOWED=2`` the ECO's reroute around the markers ended with 0 violations
       and no wiring fault
   * - merged-2
     - 690f541
     - lanes, clock tree, scan enable split
     - the route stage left 37 violations (shorts, end-of-line and cut spacing on M2 to M4,
       33 of them within x 360 to 380 um, y 80 to 100 um, over ``u_port2``'s north edge);
       extraction refused the layout (RCX-0577, 17 faults), so there is no routed database
   * - merged-3
     - 80f6920
     - lanes, clock tree, grid over the register files
     - the route stage left 60 violations (42 within x 380 to 400 um, y 140 to 160 um, over
       the queue and buffer macros); extraction refused it as above

Both failed builds were stopped at that point. The flow of main keeps merged-1's changes and
takes back the scan enable split and the denser grid (commits 3aa261d and 87c59ba), so that
it routes clean, until each is made to route with the others.

Results of merged-1
-------------------

The flow's own final report (SS with derates, the ECO's extraction)::

   final SS setup:  core_clk  -87.6  -48579.9  1271 of 29761 ends
   final SS hold:   core_clk  +36.0
   final FF hold:   core_clk   +9.7
   final FF setup:  core_clk +161.9

Own scripts on the routed databases (``make targets TARGET_STAGE=final``):

.. list-table::
   :header-rows: 1

   * - figure
     - 2e60627 (baseline)
     - merged-1
   * - core_clk skew across the hierarchy, SS, top and flat
     - 155.9 and 161.1 ps (full, shift)
     - 88.9 ps at the top, 85.5 ps flat (worst mode, shift)
   * - core_clk insertion, SS
     - 445.8 ps
     - 428.9 ps
   * - port clock skew and insertion, SS
     - within limits
     - 65.3 ps and 336.1 ps at the top pins, 38.8 ps and 306.6 ps flat
   * - flat setup, receive lanes, SS
     - -89.7 to -98.7 ps
     - +89.0 ps
   * - flat hold, receive lanes, FF
     - (not recorded)
     - +11.5 ps
   * - flat setup, core, SS
     - -47.9 ps
     - -87.6 ps (1,137 ends, partition request outputs into the ingress entries)
   * - flat setup, shift, SS
     - -320.8 ps
     - -1,100.5 ps (17,095 ends, ``scan_en`` into the partitions)
   * - flat hold, shift, SS and FF
     - +24.3 and -0.0 ps
     - -9.6 and -26.5 ps (``eng0_req_data[315]`` and others)

The core setup miss grew because the top's hold repair grew. At global route the flow put
in 21,389 hold buffers against 3,844 in the clock tree's own build, and the ECO 581. Of the
24,817 hold cells in the final netlist, 10,482 sit in front of the ingress entries' scan
inputs (SI) and 4,637 in front of their data inputs, as chains of up to 26 buffers. The
worst path, ``g_ingress[1].u_ingress.count[2]`` to ``g_entry[1].value[84]``, passes 7 hold
buffers on the count's output and 12 before the entry's data pin. The chains are stitched
by location, and 3,631 of the 5,120 entry flip-flops take their scan input from a flip-flop
of another entry (1,254 from their own entry, 235 from elsewhere), counted in the final
netlist. Each entry is clocked behind its own clock gate, so every hop between entries
carries the skew between two gated branches.
The lane build alone had the same growth (12,654 at global route), the clock build alone
did not, and the cause of the difference was not found in this pass. Stitching each chain
within one clock gate's registers would take the gated skew off the scan hops.

A trial stitched each clock gate's flip-flops together in a chain (build stitch-1, commit
dd207f9, merged-1 otherwise). Hold buffers at global route fell to 9,225, but setup at the
route stage fell to -211.7 ps on 1,002 ends, worst on the same kind of path
(``g_ingress[0].u_ingress.count[1]`` to ``g_entry[0].value[138]``), and the ECO ended with 3
violations and 3 wiring faults. The data paths into the gated entries thus keep their hold
padding without the scan hops, so the gated branches stand late against the queue's
ungated count and select registers, and that skew is the next cause to take up. The
grouping was taken back (commit e047960).

The shift setup miss is the one that ``runs/flat_shift.rst`` found (the partitions'
``scan_en`` pins on the top's own scan enable tree), grown with the longer tree of this
build, since the split was taken back.

Sign-off slack of merged-1
--------------------------

``signoff run --only slack,electrical -j 4`` on merged-1's final database (44 min), the
reasons quoted from ``signoff/pending`` cut::

   PASS  electrical   19 of 19 items passed
   OPEN  slack        59 of 63 items passed
         fail setup/full/SS: -0.084288 ns, eng3_rsp_valid to u_result_route.g_engine[3].cap_data[51]$_DFF_P_/D; 1112 of 29634 endpoints miss
         fail setup/half/SS: -0.084288 ns, the same
         fail output_hold/shift/TT: -0.013766 ns, u_port3/scan_out[23] to scan_out[95]; 4 of 1940 endpoints miss
         fail output_hold/shift/FF: -0.035333 ns, u_port3/scan_out[23] to scan_out[95]; 43 of 1940 endpoints miss

The transmit lanes' output hold in shift, -93.2 ps at SS on 512 outputs in the whole run on
2e60627's flow, passes at every corner. Hold in full and half passes at FF.

Not run
-------

The whole sign-off of merged-1 was not run: its clocks, IR, routing and DRC checks and the
rest were not run on it, and neither was the scan shift simulation.
