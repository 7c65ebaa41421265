Flat timing in shift: scan_en into the partitions
=================================================

Flat timing (``scripts/flat_timing.tcl`` with ``scripts/flat_timing.sdc``, ``make flat-timing
TARGET_STAGE=final``) links the top's and the partition's routed netlists and wires and reads
the top's mode files. On a copy of a clean build of the flow of commit 2e60627 (unchanged up to
9f743b6) it failed in ``shift`` on both corners::

   FAIL flat setup, slow corner, propagated clocks: worst slack -320.8 ps (shift scan_clk)
   FAIL flat hold, fast corner, propagated clocks: worst slack -0.0 ps (shift scan_clk)

Paths before
------------

All 825 failing setup ends at SS are scan enables inside the partitions, reached from the
``scan_en`` pin. The worst, into ``u_port3/u_rsp_cdc.mem[11][39]$_DFFE_PP_/SE``:

.. list-table::
   :header-rows: 1

   * - segment
     - arrival at its end (ps)
     - delay (ps)
   * - tester, 2000 ps after the reference register's clock (609.1 ps)
     - 2620.4
     - 2011.3
   * - top: ``scan_en_tree_l1_9``, 10 hold buffers, 20 tree and rebuffer stages
     - 4067.9 at ``u_port3/scan_en``
     - 1447.5
   * - partition: 17 hold buffers at the pin, 16 chained buffers of the stitch's tree
     - 5574.4
     - 1506.5
   * - required (5000 ps, 150 ps uncertainty, 71.8 ps setup, clock at 475.4 ps)
     - 5253.6
     -

The four partitions' pins were reached 940 to 1,447 ps after the port at SS (``u_port1``
940.1, ``u_port2`` 1,012.0, ``u_port0`` 1,111.2, ``u_port3`` 1,447.2 ps).

The hold miss at FF is a scan hop between two of the top's own registers,
``g_ingress[0].u_ingress.g_entry[0].value[269]`` to
``g_ingress[2].u_ingress.g_entry[2].value[185]/SI``, at 0.0 ps rounded down. The same end
reads -0.0 ps in ``half`` on ``core_clk``. The scan enables themselves kept 104.8 ps (top)
and 496.2 ps (partitions) of hold at FF.

Cause
-----

The budgets of the levels agree. The tester has 40% of the scan period at the top's pins
(``constraints/lle_top.shift.sdc``, ``[[timing.port]]`` of ``signoff/lle_top.toml``: 2.0 ns),
and the partition assumes 50% at its own pins (``constraints/lle_port.shift.sdc``,
``signoff/lle_port.toml``: 2.5 ns for ``scan_en``), which leaves the top's route 500 ps. The
partition kept its share: 1,506.5 ps from its pin against the about 2,280 ps that its budget
leaves it. The top took 940 to 1,447 ps of its 500.

Nothing at the top times that share. The partition's views are written with ``scan_en``
held at 0 (``constraints/lle_port.view.sdc``), so the ``scan_en`` pin of a view has no check,
in the flow's repair as in the top's sign-off. The stitch left the partitions' pins on the
port's net beside its tree for the top's 12,958 scan flops, and repair then treated them as
loads of that tree: hold repair for the top's flops put its buffers on the shared trunk, and
design and setup repair chained the tree's buffers. The flat script constrains ``shift`` as
the sign-off does (the top's mode file; the partition's exceptions are not needed in shift,
where every clock is the scan clock), so it is not at fault.

The hold repair of the top's ECO mends to 0 ps on the routed stage's parasitics, and the
extraction after the edits reads some mended paths a fraction of a picosecond short.

Fix
---

- The top splits ``scan_en`` after the timing-driven placement
  (``flow/lle_top/global_place.tcl``): a root buffer at the pin drives ``scan_en_core``, which
  carries the top's tree and the clock gates' test enables, and ``scan_en_partitions``, whose
  net reaches only the four partitions' pins and is buffered by design repair alone. The
  nets from the pin to the split are held, so that no hold buffer lands ahead of it. No
  timing exception was added.
- From the clock tree stage on, ``check_scan_enable`` (``flow/lle_top/clock.tcl``) fails the
  stage unless every partition's pin reaches the port through buffers alone, on nets without
  a scan flop of the top, and through the held nets.
- The ECO mends hold misses to 2 ps (``flow/lle_top/eco.tcl``).

Three placements of the partitions' net by hand were tried first, with 13 to 16
``BUFx4f`` repeaters at most 80 um apart, and none routed clean:

- added before the timing-driven placement, which pulled the repeaters straight across the
  channel between ``u_queue2`` and ``u_replay2``/``u_rob2``: 14 violations and 13 opens at
  (375 to 415, 126 to 150) um after detailed routing;
- added after placement, along a row 2 um above the partitions' edge (repair sized most of
  them up to ``BUFx16f``): one open at (394.2, 85.5) um;
- 20 um above the edge, repeaters held at their size: 4 opens at (329 to 373, 93 to 103) um,
  one beside two repeaters.

The second build's global route, timed flat with placement parasitics and the partition's
final netlist, already gave +670.9 ps of setup at SS on ``scan_en`` into ``u_port3``.

Results
-------

The fourth build (the flow of commit 729e41b, 2 threads, run ``shift-4``) routed clean in
its route stage, but the ECO's route left one open at a register file's pin edge
(``_013286_`` on M1 at (208.6, 101.4) um, beside ``u_replay1``), so the ECO stage failed and
no final database or GDS was written. Flat timing was run on the route stage's database
(exported by ``scripts/targets_export.tcl``, extracted) with the partition's final netlist and
wires, which this work left unchanged. Its hold figures come before the ECO's repair, which
mends the top's misses (the flow read -6.3 ps at FF before it)::

   shift  setup  scan_clk        428.4        0  u_port3/u_rsp_cdc.mem[11][39]$_DFFE_PP_/SE
   shift  hold   scan_clk         -6.3       17  g_ingress[0].u_ingress.g_entry[0].value[227]$_DFF_P_/SI

The partitions' net now runs from ``scan_en_root`` through ``scan_en_partitions`` and the
repeaters that design repair put on it (``load_slew*``, 12 to ``u_port3``). Into ``u_port3`` the
top's share is 681.7 ps, of which 612.8 ps are the 12 repeaters and their wires.

.. list-table::
   :header-rows: 1

   * - figure
     - before (copied build)
     - after (``shift-4``, route stage)
   * - flat setup in shift at SS
     - -320.8 ps, 825 ends
     - +428.4 ps, 0 ends
   * - ``scan_en`` pin to partition pin at SS (``u_port0`` to ``u_port3``)
     - 1,111.2, 940.1, 1,012.0, 1,447.2 ps
     - 497.5, 210.9, 440.7, 681.7 ps
   * - flat hold at FF, worst of all modes
     - -0.0 ps, 1 end (ingress scan hop)
     - -6.3 ps, 17 ends (ingress scan hops), before the ECO
   * - flat hold at SS, worst of all modes
     - +24.3 ps
     - -4.9 ps (``eng0_req_data[299]`` in shift), before the ECO
   * - worst boundary hold path at FF in shift
     - +9.6 ps (``scan_in[4]``)
     - +10.4 ps (``scan_in[4]``)
   * - buffers from the pin to each partition (``u_port0`` to ``u_port3``)
     - 32 into ``u_port3``, on the top's own tree
     - 11, 5, 9, 14 (the route stage's check)

The end-to-end setup is met with 428 ps to spare, but the split between the levels is not:
``u_port3``'s pin is reached 181.7 ps after the 500 ps that the partition's budget leaves the
top, and ``u_port0``'s 2.5 ps inside it. Design repair buffered the partitions' net with small
``BUFx2`` and ``BUFx3`` cells about 45 ps apart. Hand-placed ``BUFx4f`` lines would meet the
share, but did not route clean in this floorplan (above).

Not run
-------

- The partition was not rebuilt. Its own ``scan_en`` tree is a chain of 16 buffers behind 17
  hold buffers at its pin (1,506.5 ps at SS), inside its budget but long.
- The views still hold ``scan_en`` at 0, so the top's repair and sign-off do not time the
  top's share. A view with the scan enable's arcs would let them; only flat timing checks it
  now.
- No final database exists for the new flow, so the sign-off's slack check was not run, nor
  the GDS, the whole sign-off or the scan shift simulation. The 2 ps ECO hold margin is
  untested, and whether the hold at FF and SS ends positive after the ECO is not known.
- The top's own scan enable tree is 41 buffers deep after routing (the stage's count), a
  chain that repair made of the stitch's tree. It meets setup in shift by a wide margin, but
  it is no tree.
- The ECO's open beside ``u_replay1`` and the three detailed routes that failed lie at the
  register files' pin edges and in the band above the partitions, where earlier builds of
  this floorplan also left walled-in pins. Whether the split raised that risk is not known
  from four builds.

Fifth pass: the partition's scan enable padding and the engine outputs (branch shift5)
-----------------------------------------------------------------------------------

The commits of this pass are on branch ``shift5`` and are not in the flow.

On a copy of the build of the flow of commit 8bd3fca (build shift5-0), ``make targets
TARGET_STAGE=final`` failed only in ``shift``, and each level's own timing passed::

   FAIL flat setup, slow corner, propagated clocks: worst slack -9.8 ps (shift scan_clk)
   FAIL flat hold, fast corner, propagated clocks: worst slack -10.2 ps (shift scan_clk)

The 18 setup ends are scan enables of ``u_port3``. The worst path at SS, timed flat with the
clock paths expanded (ps)::

   2000.0 2600.4 ^ input external delay            (reference u_port2/u_tx_pack.stage0_q[10]/CLK)
     25.8 2629.7 ^ scan_en_root_buf/Y
     42.5 3284.9 ^ load_slew34110/Y                 (13 repeaters of scan_en_partitions)
     50.7 3341.2 ^ u_port3/hold4560/Y               (8 hold buffers, hold4560 to hold4567)
     48.1 3720.7 ^ u_port3/hold4490/Y               (8 more, hold4490 to hold4497)
     99.8 5243.7 ^ u_port3/scan_en_tree_l0_86/Y     (12 chained leaf drivers, 14 to 46 loads each)
          5247.9   data arrival time
          5238.0   data required time (capture clock 451.0, uncertainty 150, setup 63.0)
            -9.8   slack (VIOLATED)

The top took 690 ps from its pin to ``u_port3``'s, against the 500 ps that the partition's
2500 ps leave it, and the partition took 1,957 ps from its pin, 586 ps of them in the 16 hold
buffers. The 210 hold ends at FF are engine outputs::

   278.2  ^ u_queue0.req_data[223]$_DFFE_PP_/CLK
   350.1  v eng0_req_data[223] (out)
   357.8  ^ u_port2/u_credit_cdc.u_released_sync.stage1_q[15]$_SDFF_PP0_/CLK   (reference)
   360.3    data required time (uncertainty 8.0, reconvergence -5.5)
   -10.2    slack (VIOLATED)

Causes
^^^^^^

The partition's hold buffers on ``scan_en`` come from its tree stage. That stage reads the
flow's constraints before the tree and again after it. The flow's file adds the shift budgets
beside the functional ones (``-add_delay``), and ``scan_en`` has no functional budget, so the
second read kept the first one's delays, which count from the ideal clock edge, beside the new
ones from the mean arrival. The earlier of the two set hold. In the tree stage's own session,
after setup repair and before hold repair, the worst scan enable read -144.3 ps at FF with
its input delay at 0 ps. The stage's result, read once in a fresh session, gave +178.6 ps
with the delay counted from the reference register's 150.0 ps; read twice it gave +27.1 ps
from 0 ps, and read twice with every port delay removed in between +177.0 ps. Hold repair
therefore padded the whole tree by about the mean scan clock latency, 84 hold buffers on the
tree and 16 of them in series to ``u_port3``'s flops. The later stages time from a fresh
session, so the final partition showed 168.7 ps of hold on ``scan_en`` at FF, which no check
questioned. No other port is hit: each of them has a functional delay
set without ``-add_delay``, which replaces the stale ones.

The engine outputs count from the mean scan clock arrival at the registers. The top and its
sign-off take the mean over the top's registers, flat timing over both levels', which at FF is
32.6 ps later (333.1 against 300.5 ps), since the partitions' receive and transmit registers
hang behind their scan clock pins and their own trees. The router's timer also takes the
requirement from the reference register's late arrival, 357.8 ps against 311.9 ps early. The
route stage pads these outputs only to the top's reading, where the sign-off found +5.8 ps.

Fixes
^^^^^

- The partition's tree stage (``flow/lle_port/cts.tcl``) removes every input and output delay
  before it reads the constraints again (commit f0d6aaa).
- ``flow/lle_top/shift_hold.tcl`` pads the engine outputs too, to a margin of 75 ps on its own
  reading (``SHIFT_HOLD_ENGINE_MARGIN`` in ``flow/lle_top/top.mk``), and
  ``check-top-shift-hold`` bounds them by the full mode's engine budget at SS (commit d34b2f7).
  On build shift5-1's routed top the script read each of the 1,300 engine outputs 69.1 to
  70.5 ps above flat timing at FF,, which sets the margin.
- A budget of 3000 ps for ``scan_en`` at the partition (20% of the scan period for the top's
  route) was tried and taken back (commits 370ae9e, df0d33a). The tree stage's setup repair
  then put an inverter pair into the scan enable tree (``rebuffer4345``, ``INVx1``), so that
  ``scan_en`` reached only 7,662 of 9,474 scan flops through buffers and the stage failed its
  check.

Results
^^^^^^^

Build shift5-1 is the partition rebuilt with the first fix and the top rebuilt from synthesis
on its views (commit f0d6aaa). Build shift5-1x times shift5-0's top, netlist and SPEF as
exported by ``make targets``, with shift5-1's partition, by ``scripts/flat_timing.tcl``
unchanged; it was run by hand and is no build of the flow.

.. list-table::
   :header-rows: 1

   * - figure
     - shift5-0
     - shift5-1x
     - shift5-1
   * - flat setup at SS, full and half
     - +33.6 ps
     - +33.6 ps
     - -115.4 ps, 334 ends
   * - flat setup at SS, shift
     - -9.8 ps, 18 ends
     - +151.4 ps
     - -127.5 ps, 51 ends
   * - flat hold at FF, full and half
     - +4.6 ps
     - +4.9 ps
     - +0.9 ps
   * - flat hold at FF, shift
     - -10.2 ps, 210 ends (``eng0_req_data[223]``)
     - -11.0 ps, 226 ends (``eng0_req_data[223]``); ``scan_in[23]`` into ``u_port0`` -3.1 ps
     - -19.3 ps, 309 ends (``scan_out[109]``)
   * - flat hold at SS, shift
     - +3.3 ps
     - +1.4 ps
     - -17.2 ps, 72 ends (``eng1_rst_n``)
   * - ``scan_en`` tree in the partition: hold buffers, deepest level
     - 84, 31
     - 3, 20
     - 3, 20
   * - hold buffers in the partition, in the top
     - 4,623, 6,420
     - 4,682, 6,420
     - 4,682, 19,242
   * - top's route to ``u_port3``'s ``scan_en``, partition's path from it (SS)
     - 690, 1,957 ps
     - 690 ps, not reported
     - 941, 1,909 ps

The partition's own sign-off on shift5-1 (``signoff run signoff/lle_port.toml --only
slack,electrical``) passed both checks: setup +47.9 ps, hold +12.0 ps, shift setup at SS
+361.3 ps on ``scan_en``. The fix alone clears the flat setup miss against the old top, by
161 ps. The partition's path did not shorten as much as its 16 hold buffers cost, because
repair chained the leaf drivers of the tree deeper instead (20 buffers in series on the
worst path of shift5-1, of 57 to 121 ps each): the tree keeps whatever slack the 2500 ps
budget leaves.

The top rebuilt on shift5-1's views came out worse. At its route stage, setup repair reached
-24.7 ps and was then taken back whole, since the repair cost hold slack,, which left
-406.5 ps, and hold repair put in 14,894 buffers. Its ECO started at -464.8 ps and the flow's
final report read -110.9 ps (core clock, SS), and the route to ``u_port3``'s ``scan_en`` grew to 941 ps. The
partition's views changed in every arc, since the partition was routed again, and that alone
sent the top through another synthesis and placement. The top's miss is this run's, not a
figure of the fix.

Build shift5-2 is shift5-1's routed top with the engine output pads (commit d34b2f7). The
script padded 552 engine outputs with 666 cells (1 or 2 each) and 45 scan outputs, and read
every engine output at 75.0 ps or more at FF on the routed database. The ECO then failed: its
own repair changed 11,732 cells on a top that started at -464.8 ps, and its detailed route
left 172 violations, all within (352 to 367, 85 to 97) um in the band above the partitions, none
on a pad's net. No final database was written, so the pads were not timed flat, and the 5 ps
that the margin should leave there is a reading of the script, not a measurement.

Not run or unchecked
^^^^^^^^^^^^^^^^^^^^

- No build of this pass has both levels passing. The flat hold fix is untested on a routed
  top, and the top's reading of 69.1 to 70.5 ps above flat timing comes from one build.
- The top's own sign-off slack check was run on shift5-1 only, and failed 3 of 63 items::

     fail setup/full/SS: -0.091897 ns (at least 0), u_port0/req_data[115] to g_ingress[0].u_ingress.g_entry[0].value[115]$_DFF_P_/D; 248 of 29662 endpoints miss, by 5.77 ns in all
     fail setup/half/SS: -0.091897 ns (at least 0), u_port0/req_data[115] to g_ingress[0].u_ingress.g_entry[0].value[115]$_DFF_P_/D; 248 of 29662 endpoints miss, by 5.77 ns in all
     fail hold/shift/FF: -0.001213 ns (at least 0), eng3_req_ready to u_queue3.req_valid$_SDFFE_PP0P_/D; 1 of 42619 endpoints miss, by 0.001213 ns in all

  Its setup in shift at SS was +797.9 ps. The whole sign-off, the scan shift simulation and
  equivalence of the new partition netlist were not run.
- shift5-1x times the partition against a top that was not built on its views.
- The new hold miss of ``scan_in[23]`` into ``u_port0`` at FF (-3.1 ps in shift5-1x) was not
  traced.
- The top's route to ``u_port3``'s ``scan_en`` still overruns the 500 ps that the partition's
  budget leaves it (690 and 941 ps). A larger budget at the partition needs its tree stage to
  keep inverters out of the scan enable tree, which was not tried.
- The comments of ``flow/lle_top/shift_hold.tcl`` and ``flow/lle_top/top.mk`` were changed
  after the builds (commit 7af7614), so their stamps no longer match the build folder.

Sixth pass: the scan enable route bounded and the outputs padded to the flat reading
-------------------------------------------------------------------------------------

This pass leaves the partition alone and mends both misses at the top. Build shift6-0 is the
release run of commit 8338c07 on the current machine (``runs/release.rst``), whose
``make flat-timing TARGET_STAGE=final`` read the same two misses as the run of 2594a43,
-9.8 ps of setup at SS and -10.2 ps of hold at FF, to the tenth of a picosecond. Builds
shift6-1 and shift6-2 are copies of it with only the top rebuilt by ``make final-top``, so
the partition, its views and its sign-off are those of shift6-0.

Setup: the top's route to ``scan_en``
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

On shift6-0's routed top, with a bound of 500 ps set in a session outside the flow from the
root buffer's input to the partitions' ``scan_en`` pins, the timer read 684.6 ps to ``u_port3`` and 485.7 ps to
``u_port0`` at SS: 15 repeaters, all of them design repair's slew and load buffers of one to
three times the smallest drive. The partition's budget leaves this route 500 ps
(``doc/plan.rst``, Top-level flow). Nothing at the top timed it, since the views hold
``scan_en`` at 0.

Fix (commit be3cbf8): the flow's constraints carry that bound, once placement has put the
root buffer in, so that the repair of every later stage sees it. It does not reach the
sign-off's mode files, which set no bound on this net.

Hold: the outputs against the whole block's reference
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Each output's hold at FF in shift was read two ways on shift6-0's final database: by
``flow/lle_top/shift_hold.tcl``, the top with the partitions' views, and flat, with the
partitions' netlists and parasitics (an unsaved script with the links of
``scripts/flat_timing.tcl``). On the 1,300 engine outputs the top's reading was 65.7 to
68.4 ps above the flat one, and on the 32 scan outputs of the top's own chains the same;
on the partitions' chains the flat reading was the higher. Flat timing takes the tester's
reference from the mean over both levels' registers, later than the top's mean, and from the
reference register's late arrival; the top's script derates its late clock paths by 0.95.

A first rebuild (shift6-1) padded the outputs launched by the top's registers to 75 ps on the
top's own reading: 577 outputs padded, and flat hold at FF in shift still missed by 5.0 ps on
148 ends (``eng0_req_data[112]``). On that build the gap was 76.6 to 80.9 ps, so a fixed
margin does not hold from one top to the next.

Fix (commit 1f827a5): the stage that pads the outputs reads each of them flat first, on the
routed top with the partition's final netlist and wires (``flow/lle_top/shift_flat.tcl``),
and pads an output whose flat reading is under 10 ps by the difference, besides the top's
own 10 ps margin. A line of the flat reading that cannot be parsed fails the step, which was
seen on a file with a non-numeric slack (``scan_out[0] abc``).

The scan inputs into the partitions
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

On shift6-0, 3 of the 211 failing hold ends at FF were scan inputs into ``u_port0``
(``scan_in[10]`` at -9.2 ps, ``scan_in[23]`` at -3.0 ps); on shift6-2 ``scan_in[10]`` read
+0.4 ps, the worst flat hold of that build. The views hold ``scan_en`` at 0, so the top does
not time these paths in shift, and no stage padded them: their margin was whatever the
top's route gave.

Fix (commit d90cf28): the flat reading also takes each scan input whose worst hold path ends
in a partition, and the stage pads one under 10 ps ahead of the partition pin that the port
reaches through buffers, until the pin's earliest arrival has moved by the difference. On
shift6-3 (shift6-2 with this stage and the ECO run again) 8 of the 96 such inputs took one
``BUFx2`` each (13.3 to 14.9 ps) and all read 10.0 ps or more flat. A flat reading's row
without a slack (``in scan_in[0]``) fails the step, as seen.

Results
^^^^^^^

``make flat-timing TARGET_STAGE=final`` on each build; sign-off ``--only slack,electrical``
on shift6-2.

.. list-table::
   :header-rows: 1

   * - figure
     - shift6-0
     - shift6-1
     - shift6-2
     - shift6-3
   * - flat setup at SS (worst of all modes)
     - -9.8 ps, 18 ends (shift)
     - +23.2 ps (full, ``core_clk``)
     - +23.2 ps (full, ``core_clk``)
     - +23.2 ps (full, ``core_clk``)
   * - flat setup at SS, shift
     - -9.8 ps
     - +271.3 ps
     - +271.3 ps
     - not read
   * - flat hold at FF (worst of all modes)
     - -10.2 ps, 211 ends (shift)
     - -5.0 ps, 148 ends (shift)
     - +0.4 ps (shift, ``scan_in[10]`` into ``u_port0``)
     - +1.6 ps (shift, inside ``u_port0``)
   * - flat hold at SS
     - +3.3 ps
     - +17.0 ps
     - +20.8 ps
     - +25.8 ps
   * - top's route to ``u_port3``'s ``scan_en`` at SS
     - 684.6 ps
     - 402.0 ps
     - 402.0 ps
     - 402.0 ps
   * - pads in shift (cells at the route stage)
     - 52 scan outputs
     - 577 outputs
     - 996 outputs (960 under the flat margin)
     - 996 outputs, 8 scan inputs
   * - hold buffers of the top's repair: tree stage, route stage, ECO
     - 3,940, 937, 1,546
     - not counted
     - 4,267, 3,867, 0
     - 4,267, 3,867, 0
   * - top sign-off ``--only slack,electrical``
     - (whole run: setup +37.3 ps, hold +6.9 ps)
     - not run
     - PASS, setup +27.6 ps at SS, hold +1.2 ps at FF (full, a scan hop between two
       ingress entries), electrical 19 of 19
     - not run

Not run or unchecked
^^^^^^^^^^^^^^^^^^^^

- The top's own hold slack went from +6.9 to +1.2 ps at FF, on a path between two of its own
  registers that the tree and route stages repair; the cause of the change was not traced.
- The partition fix of the fifth pass (commit f0d6aaa, branch ``shift5``) was not taken.
