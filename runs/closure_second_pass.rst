Closure pass: global route repair, partition boundary and the combined build
============================================================================

This pass started from commit ef4f13d, whose flow is that of build merged-1
(``runs/closure_integration.rst``) with the queue credit RTL, and ended with one build of
both levels carrying every change below. Each build ran from synthesis unless named
otherwise.

Builds
------

.. list-table::
   :header-rows: 1

   * - build
     - commit
     - changes
     - result
   * - rel
     - ef4f13d
     - none (``make signoff`` from an empty build folder, 6 jobs)
     - partition run SIGNOFF FAIL in 52 minutes: ``electrical`` (``tx_rst_n`` on logic) and
       ``goals`` (die 11,677 um2 against 11,600); every other check passed, mutants
       included. Stopped at the top's clock tree, since grfix replaced its flow.
   * - grfix
     - c52784e
     - global route repair from fresh routes, cell padding after the design repair, scan
       enable split and the ECO's 2 ps hold margin back in (``runs/top_global_route.rst``)
     - top routes clean; flow's final setup +5.7 ps at SS, hold +8.6 ps at FF; 7,486 hold
       cells against 24,817
   * - grfixir
     - f71eb46
     - grfix and the denser grid over the register files
     - stopped at global route: 19,935 buffers of the design repair, overflow 5,505 tracks
       (tightest 132% at (386.5, 145.9) um over the queues), then some 24,000 hold buffers
   * - portref
     - 659efaa
     - partition only: its own shift clock for the core-side ports, held port buffers,
       outline of RTL freeze (``runs/port_shift_reference.rst``)
     - flow's final setup +69.2 ps at SS, hold +14.2 ps at FF, die 11,595 um2
   * - combo
     - 11023bb
     - grfix with portref's partition
     - top routes clean; flow's final setup +15.9 ps at SS, hold +5.0 ps at FF; die
       111,967 um2. The whole top run was stopped after its IR check failed to read the
       netlist (below).
   * - combo3
     - c904925
     - combo and a bound on the top's route from ``scan_en`` to the partitions' pins in
       ``constraints/lle_top.flow.sdc`` (taken back in 990169b)
     - the bound missed by 340.6 ps (the route fell from 1,137 to about 840 ps to
       ``u_port3``), and setup at SS fell to -114.4 ps on the engine ready inputs
   * - final
     - abe26a4
     - combo, the scan output pads (``runs/top_shift_hold.rst``) and the scan enable split's
       buffers renamed
     - see below

The netlist's names
-------------------

The whole top run on combo stopped its IR check with::

   error run: yosys exited with 1: .../layout/final.v:356814: ERROR: Cannot add cell
   `\scan_en_core' because a signal with the same name was already created

The scan enable split named each of its three buffers as its output net
(``scan_en_root``, ``scan_en_core``, ``scan_en_partitions``), which Verilog does not allow
in one module. The buffers are now ``scan_en_root_buf``, ``scan_en_core_buf`` and
``scan_en_partitions_buf``. A scan of combo's final netlists found no other name shared by
a cell and a net, at either level.

Own scripts on combo
--------------------

``make targets TARGET_STAGE=final`` on combo's routed databases:

.. list-table::
   :header-rows: 1

   * - figure
     - merged-1 (7812813)
     - grfix (c52784e)
     - combo (11023bb)
   * - core_clk skew across the hierarchy, SS, top and flat
     - 88.9 and 85.5 ps
     - 90.2 and 86.5 ps
     - 82.0 and 80.1 ps
   * - core_clk insertion, SS
     - 428.9 ps
     - 405.1 ps
     - 398.7 ps
   * - flat setup at SS, full and half
     - -87.6 ps
     - +10.1 ps
     - +6.9 ps (``eng3_req_valid``)
   * - flat setup at SS, shift
     - -1,100.5 ps
     - passes (+1,561.8 ps at the scan enables)
     - -469.7 ps (871 ends, ``scan_en`` into ``u_port3``)
   * - flat hold at SS and FF, shift
     - -9.6 and -26.5 ps
     - -19.9 and -20.1 ps (502 ends, ``eng1_rst_n``)
     - +3.6 and -10.4 ps (112 ends, ``eng2_req_data[172]``)
   * - flat hold at FF, full and half
     - (not recorded)
     - +8.6 ps
     - +5.0 ps

Two faults remain in flat shift timing, and neither shows at either level alone.

- Output hold. Flat timing reads the top's shift constraints with the partitions' netlists
  linked in, so ``at_mean_arrival`` takes the mean over the partitions' registers too, and
  its reference register is a partition's transmit flip-flop (``u_port2/u_tx_pack
  .burst_room_q[1]``, 365.3 ps at FF on grfix) where the top's own sign-off takes one of the
  top's registers (about 300 ps). The engine outputs and the engine resets, timed from the
  top's registers, then miss by 10 to 20 ps at FF.
- ``scan_en`` setup on combo. The tester's 2,000 ps count from that later reference (609.7 ps
  at SS), the top's route to ``u_port3/scan_en`` took 1,137 ps against the 500 ps that the
  partitions' budget leaves it (17 repair buffers on an untimed net), and the partition took
  1,943 ps from its pin, 16 hold buffers at the pin among them. On grfix, with the
  partition of commit ef4f13d, the worst shift setup end had 1,561.8 ps to spare; the
  difference between the two builds was not traced in full (the partition's own path from
  ``scan_en`` grew from 1,620 to 1,943 ps at SS). The bound in combo3 did not get the top's
  route under 840 ps. The partition's hold delay on ``scan_en`` at its pin, rather than on
  the branches that need it, is the next cause to take up.

Build final
-----------

Build final carries the flow of commit abe26a4 at both levels, each level from synthesis in
its own steps (the partition with ``make handoff-port`` in build portref's flow, unchanged
since, the top with ``make final-top`` from combo's synthesis, whose inputs are unchanged).

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - source
   * - top detailed route and ECO
     - 0 violations, 0 antenna violations
     - flow logs
   * - top setup at SS, hold at FF (flow's final report)
     - +15.9 ps, +5.0 ps
     - ``reports/final.SS.setup``, ``final.FF.hold``
   * - hold cells in the top's final netlist
     - 6,379 (merged-1: 24,817)
     - final netlist
   * - scan outputs in shift (flow's check), SS, TT, FF
     - +117.9, +50.5, +10.3 ps; +96.9 ps against the full mode's bound at SS
     - ``make check-top-shift-hold``
   * - partition whole sign-off
     - SIGNOFF PASS, 27 checks passed
     - ``runs/signoff_lle_port.txt``
   * - top sign-off, slack check
     - every timing item passes: setup +27.2 ps at SS (full, half), hold +5.8 ps at FF, shift
       setup +275.2 ps at SS; it failed only on the pending setup row, under which nothing
       fails
     - whole top run on build final, ``timing/MODE/CORNER`` reports
   * - flat timing, full and half
     - setup +12.5 ps at SS, hold +5.0 ps at FF
     - ``make targets``
   * - flat timing, shift
     - setup -469.7 ps at SS, hold -10.4 ps at FF (as on combo)
     - ``make targets``
   * - clock trees
     - every tree within its targets (``doc/modes.rst``)
     - ``make targets``
   * - SLVT share, partition utilization, channels
     - 0%, 54.31% at the floorplan, 11.880 um
     - ``make targets-layout``
   * - scan shift simulation
     - PASS at both levels: 24 chains and 9,474 flops in the partition, 128 chains and 50,862
       flops flat at the top
     - ``make scan-port scan-top SCAN_STAGE=final``

The picture of the routed top (``doc/images/lle_top_routed.png``) shows a dense band of
vertical wires over ``u_port2`` down to the strip of rows along the PHY edge, where the
global router also reported its tightest place in every build of this pass (x 355 to 380 um).
In build final's database 2,052 cells stand in that strip below the partitions: the lanes'
1,552 port buffers and 16 PHY clock buffers it was made for, and 484 of the top's own logic
and repair cells (281 rebuffers, 114 logic gates, 72 slew buffers, 11 hold buffers, 3 ingress
flip-flops, 3 others). Their nets reach the logic band above the partitions across the
partitions, 460 of them over ``u_port2`` alone. Keeping that strip for the lane buffers, by a
placement blockage once they are placed, is the next step for the route's tightest place;
it was not built in this pass.

Top sign-off on build final
---------------------------

``signoff run --record -j 8 signoff/lle_top.toml`` on build final started at 02:06 with
the configuration of commit abe26a4 and the pending rows of the pass's start, and ended at
05:10 with SIGNOFF FAIL, 26 checks passed (whole excerpt in ``runs/signoff_lle_top.txt``;
failed: slack on the stale setup row, DRC, levels; open: IR). Check lines up to the DRC::

   PASS  equiv        6 of 6 items passed, 334 s
   PASS  bench        32 of 32 items passed, 394 s
   PASS  coverage     4 of 4 items passed, 412 s
   PASS  rtl          6 of 6 items passed, 421 s
   PASS  crossings    12 of 12 items passed, 1348 s
   PASS  gatesim      24 of 24 items passed, 1433 s
   PASS  mutants      2 of 2 items passed, 2925 s
   PASS  power        19 of 19 items passed, 3356 s
   PASS  grid         7 of 7 items passed, 3548 s
   PASS  electrical   19 of 19 items passed, 3767 s
   FAIL  slack        63 of 64 items passed, 3775 s
         fail pending/setup/*: nothing fails under the pending row lle_top:slack:setup/*: remove the row
   PASS  corners      14 of 14 items passed, 3775 s
   PASS  placement    4 of 4 items passed, 3780 s
   PASS  lvs          7 of 7 items passed, 3813 s
   FAIL  drc          3 of 4 items passed, 4519 s
         fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1 along the direction
         perpendicular to the M1 length' at (202.74, 135.94) in lle_top; stock blocks have none
         note: the deck ran on 234 of the die's 1170 windows; --seed draws others

Later in the same run::

   PASS  macros       15 of 15 items passed, 7036 s
   OPEN  ir           0 of 2 items passed, 7558 s
         fail drop/VDD: 4.505 % (at most 2), 31.5 mV at u_queue1.u_ram3.u_macro (268.552, 157.344)
         fail drop/VSS: 4.1199 % (at most 2), 28.8 mV at u_queue1.u_ram1.u_macro (233.416, 157.344)

The pending setup row was removed after this run started. The DRC marker is the one that the
partition met in its first routed pass (``runs/port_routed.rst``): the router's M1 patch
beside a pin widens the metal over the cell's V0 cut. The partition routes from M2 up and
uses M1 only to reach pins. The top still routed from M1.

Trials after it
---------------

.. list-table::
   :header-rows: 1

   * - build
     - commit
     - change on build final
     - result
   * - m2
     - e90c18f
     - the top's detailed route and ECO from M2 up, M1 only to reach pins (from build
       final's global route)
     - detailed route 0 violations after its second call, ECO 0; flow's final setup +14.4 ps
       at SS, hold +7.8 ps at FF; scan outputs in shift +10.1 ps at FF. ``signoff run --only
       drc,slack -j 8`` on it (49 minutes): DRC 3 of 3 items passed on the same 234 windows,
       slack 63 of 63 items passed. The change is in the flow from here on.
   * - strip
     - 5ec549c (branch strip)
     - a soft placement blockage over the strip under the partitions (from global placement)
     - stopped at detailed route: the global route's hold repair put in 12,454 and 17,321
       buffers in its last two passes (2,744 in all on build final), with hold at FF at
       -41.5 ps on 1,482 ends before it; tightest place (352.3, 85.5) um at 111%. The cause
       was not traced.
