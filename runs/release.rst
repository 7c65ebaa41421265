Release runs
============

A release run is ``make signoff THREADS=8`` in a fresh clone of one commit with an empty
build folder: both levels from their RTL to GDS and hand-off, the sign-off command on each
(the partition's run at 6 jobs beside the top's build, the top's at 4 jobs), then the scan
shift simulation and the own target checks on the routed netlists.

Build relF: the deskew's stale marks
-------------------------------------

The RTL of e056962 (``runs/deskew_stale.rst``) in a fresh clone with an
empty build folder, the steps of ``make signoff`` run by hand: ``make handoff-port THREADS=8``
at 78db3b0 (9 minutes), the partition's sign-off with ``--record -j 6`` beside the top's
first layout, then the top's layout again from its tree's database after the route stage's
change (``make final-top handoff-top PORT_VIEW_STAGE=final THREADS=7`` at c15845b), the
top's sign-off with ``--record -j 8``, and the scan shift simulation and target checks on
the routed netlists. ``signoff run --release`` followed at each level once its record was
committed.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - partition sign-off, ``--record``
     - SIGNOFF PASS, 27 passed; 2,909 s
   * - partition sign-off, ``--release`` (configuration and record of a0dca30)
     - SIGNOFF PASS, 28 passed (not applicable: frozen, macros, antenna, rebuilt, levels,
       faults); setup +22.2 ps at SS, hold +11.6 ps at FF, static drop 0.44% (worst rail),
       28.44 mW, die 11,595 um2; mutants 93.3% and 95.0% (control), coverage 100% and 100%;
       4,033 s beside the top's sign-off
   * - top sign-off, ``--record``
     - SIGNOFF PASS, 30 passed (not applicable: frozen, antenna, faults, record); setup
       +21.2 ps at SS in full and half, +1,483.6 ps in shift; hold +7.0 ps at FF; static
       drop 1.58% (VDD) and 1.43% (VSS); DRC and router violations 0; 84,898 placed cells,
       396.1 mW, die 111,967 um2; mutants 100% and 90% (control), coverage 100% and 100%;
       11,367 s, its first hour beside the partition's release run
   * - top sign-off, ``--release``
     - ``-j 12``, configuration and record of 61fca29: SIGNOFF PASS lle_top: 31 passed; not applicable: frozen, antenna, faults; 9,578 s
   * - scan shift simulation
     - PASS at both levels (24 chains, 9,514 scan flops; 128 chains, 51,022; 908 shifts each)
   * - clock tree (``scripts/clock_tree.tcl``)
     - core insertion 391.9 ps at the top (full), skew 68.3 ps (shift); flat 391.9 ps and
       68.3 ps; port skew 63.9 ps at the top pins, 40.0 ps flat, 30.7 ps in the partition;
       port insertion FAILS at the top, 362.6 ps (receive, every port), 333.5 ps flat, 316.0
       ps in the partition
   * - flat timing
     - PASS in every mode: setup +14.4 ps at SS (full), hold +3.7 ps at FF (shift)
   * - SLVT, utilization and channel checks
     - SLVT 0.00% and channels 11.880 um pass; partition utilization at the floorplan FAILS,
       54.57% (target 54% +- 0.5)

Run of 3d23741: release 1.1
---------------------------

The link fault mends (``runs/link_faults.rst``) with their tests. On the current machine, in
a fresh clone with an empty build folder. Wall time 6,461 s (107.7 minutes), exit status
0; a CI run shared its last 15 minutes. Excerpts of both sign-off reports are in
``runs/signoff_lle_port.txt`` and ``runs/signoff_lle_top.txt``, its figures in
``runs/signoff.csv`` (written by the sign-off's ``--record``), and the pictures in
``doc/images`` are drawn from its DEF files.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - partition sign-off
     - SIGNOFF PASS, 27 passed; setup +59.4 ps at SS, hold +11.2 ps at FF, static drop
       0.44%, 28.33 mW, die 11,595 um2, 39,006 placed cells; mutants 96.7% and 95.0%
       (control), coverage 100% and 100%
   * - top sign-off
     - SIGNOFF PASS, 30 passed (not applicable: frozen, antenna, faults, record); setup
       +28.5 ps at SS in full and half, +1,501.2 ps in shift; hold +4.0 ps at FF; static
       drop 1.58% (worst rail); DRC and router violations 0; 93,348 placed cells, 397.3 mW,
       die 111,967 um2; mutants 100% and 90% (control), coverage 100% and 100%
   * - scan shift simulation
     - PASS at both levels (24 chains, 9,476 scan flops; 128 chains, 50,870; 904 shifts each)
   * - clock tree (``scripts/clock_tree.tcl``)
     - PASS: core insertion 389.9 ps at the top (full), skew 86.9 ps (shift); flat 369.9 ps
       and 63.9 ps; port insertion 328.7 ps and skew 63.3 ps at the top pins, 299.0 ps and
       36.2 ps flat; partition 281.1 ps and 29.0 ps
   * - flat timing
     - PASS in every mode: setup +27.1 ps at SS (full), hold +2.9 ps at FF (shift)
   * - SLVT, utilization and channel checks
     - PASS: SLVT 0.00%, partition utilization 54.40% at the floorplan, channels 11.880 um

The hand-off read-back of this build reports 707 unannotated drivers in the partition's SPEF
and 19 in the top's; they were not listed one by one on this build.

After 3d23741 only the bench changed (ac742bc, f497eb7: host model and replay run fixes) and
the records. On 5ecead0, ``signoff run signoff/lle_port.toml --only bench,coverage,mutants``
on this build gave SIGNOFF PARTIAL with the 3 checks passed (356 s), and CI (``.ci/run``,
fresh clone, empty home folder), which runs the top's bench, coverage and mutants, passed:
18 passed, 0 failed, 881 s. ``signoff run --release`` on this build with the configuration of
b4f180d: ``signoff/lle_port.toml`` SIGNOFF PASS, 28 passed (3,257 s, beside the top's);
``signoff/lle_top.toml`` had passed 20 checks, none failed, when the machine was stopped,
and has no verdict.

Run of d90cf28: release 1.0
---------------------------

On the current machine, in a fresh clone with an empty build folder. Wall time 7,283 s
(121.4 minutes), exit status 0. For its first half hour it shared the machine with the
stopped run of a58ffec below, and for its last hour with the release-bar runs on its own
build; alone it would have been shorter. Excerpts of both sign-off reports are in
``runs/signoff_lle_port.txt`` and ``runs/signoff_lle_top.txt``, its figures in
``runs/signoff.csv``, and the pictures in ``doc/images`` are drawn from its DEF files.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - partition sign-off
     - SIGNOFF PASS, 27 passed; setup +43.4 ps at SS, hold +10.1 ps at FF, static drop
       0.42%, 28.07 mW, die 11,595 um2, 38,664 placed cells
   * - top sign-off
     - SIGNOFF PASS, 30 passed (not applicable: frozen, antenna, faults, record); setup
       +27.6 ps at SS in full and half, +1,475.7 ps in shift; hold +1.2 ps at FF; static drop
       1.593% (VDD) and 1.434% (VSS); DRC and router violations 0; 91,065 placed cells,
       395.6 mW, die 111,967 um2; bench 32 of 32
   * - scan shift simulation
     - PASS at both levels (24 chains, 9,474 scan flops; 128 chains, 50,862; 904 shifts each)
   * - clock tree (``scripts/clock_tree.tcl``)
     - PASS: core insertion 412.1 ps and skew 80.6 ps at the top in full, 84.4 ps in shift;
       flat 403.2 ps, 68.8 ps and 72.6 ps; port insertion 324.2 ps and skew 61.4 ps at the
       top pins, 293.7 ps and 36.5 ps flat; partition 275.7 ps and 28.1 ps
   * - flat timing
     - PASS in every mode: setup +23.2 ps at SS (full and half), +271.3 ps (shift); hold
       +1.6 ps at FF (shift, inside ``u_port0``), +2.1 ps (full and half)
   * - SLVT, utilization and channel checks
     - PASS: SLVT 0.00%, partition utilization 54.31% at the floorplan, channels 11.880 um
   * - ``signoff run --release`` on the same build, ``signoff/lle_port.toml``
     - SIGNOFF PASS, 28 passed (1,834 s)
   * - ``signoff run --release`` on the same build, ``signoff/lle_top.toml``
     - SIGNOFF PASS, 31 passed (not applicable: frozen, antenna, faults; 5,543 s)

The pads of the sixth flat shift pass (``runs/flat_shift.rst``) are in: 996 outputs and 8
scan inputs padded at the route stage, as on build shift6-3, whose figures this run repeats.

Run of a58ffec
--------------

Stopped after 5,099 s, to leave the machine to the run of d90cf28, which adds the scan input
pads of the sixth flat shift pass. By then the partition had SIGNOFF PASS (27 passed) and
the top's sign-off had passed 17 checks, among them slack (63 of 63 items); the top's
mutants, ir, drc, routing, clocks, sdc, exceptions and constrained checks, the scan shift
simulation and the own target checks did not run.

Run of 8338c07
--------------

On the current machine, in a fresh clone with an empty build folder. Wall time 7,457 s
(124.3 minutes), while the machine also ran the trial builds of the sixth flat shift pass,
a CI run and, for its last hour, the next release run; exit status 2 (flat timing).

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - partition sign-off
     - SIGNOFF PASS, 27 passed
   * - top sign-off
     - SIGNOFF PASS, 30 passed (not applicable: frozen, antenna, faults, record)
   * - scan shift simulation
     - PASS at both levels (24 chains, 9,474 scan flops in the partition; 128 chains, 50,862
       at the top; 904 shifts each)
   * - clock tree (``scripts/clock_tree.tcl``)
     - PASS: core insertion 413.9 ps and skew 91.0 ps at the top, 85.6 ps flat (shift); port
       insertion 324.2 ps and skew 61.4 ps at the top pins, 293.7 ps and 36.6 ps flat;
       partition 275.7 ps and 28.1 ps
   * - flat timing
     - FAIL in shift: setup -9.8 ps at SS, hold -10.2 ps at FF on 211 ends; full and half
       pass
   * - SLVT, utilization and channel checks
     - PASS: SLVT 0.00%, partition utilization 54.31% at the floorplan, channels 11.880 um

Every figure above equals the run of 2594a43 on the previous machine.

Run of 2594a43
--------------

On the previous machine, in a fresh clone with an empty build folder. Wall time 4,408 s
(73.5 minutes), exit status 2 (flat timing). Its build folder and logs went with that
machine before their excerpts and pictures were committed; the figures below are those
that its log printed, and the run of 8338c07 repeated them.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - partition sign-off
     - SIGNOFF PASS, 27 passed; setup +43.4 ps at SS, hold +10.1 ps at FF, static drop 0.42%,
       28.067 mW, die 11,595 um2, coverage 100% and 100%, mutants 93.3% and 95.0%
   * - top sign-off
     - SIGNOFF PASS, 30 passed; setup +37.3 ps at SS, hold +6.9 ps at FF, shift setup
       +534.8 ps, static drop 1.565% (VDD) and 1.43% (VSS), DRC and router violations 0,
       87,972 placed cells, 395.0 mW, die 111,967 um2, bench 32 of 32
   * - scan shift simulation
     - PASS at both levels
   * - clock tree
     - PASS, the figures of the run of 8338c07 above
   * - flat timing
     - FAIL in shift: setup -9.8 ps at SS on 18 ends (``scan_en`` into ``u_port3``), hold
       -10.2 ps at FF (engine outputs); full and half setup +33.6 ps at SS, hold +7.6 ps at FF
   * - SLVT, utilization and channel checks
     - not run by the run, whose ``make targets`` stopped at the flat timing's failure;
       ``make targets-layout TARGET_STAGE=final`` on its build afterwards: SLVT 0.00%,
       utilization 54.31%, channels 11.880 um

Run of 8bd3fca
--------------

Wall time 4,960 s (82.7 minutes): the partition to its hand-off and the top to GDS beside the
partition's sign-off (18 minutes), the top's sign-off (63 minutes), then the scan and target
checks.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - partition sign-off
     - SIGNOFF PASS, 27 passed; setup +43.4 ps at SS, hold +10.1 ps at FF, static drop 0.42%,
       28.07 mW, die 11,595 um2
   * - top sign-off
     - SIGNOFF FAIL, 29 passed, failed: slack (62 of 63 items); setup +36.6 ps at SS, hold
       -2.9 ps at FF in shift on one end (``eng2_req_ready`` into ``u_queue2.req_valid``), in
       full and half +5.3 ps; static drop 1.565% (VDD) and 1.43% (VSS); DRC, routing, LVS,
       exceptions, clocks and levels passed; 87,966 placed cells
   * - scan shift simulation
     - PASS at both levels (24 chains of at most 420 flops in the partition, 128 at the top)
   * - clock tree (``scripts/clock_tree.tcl``)
     - PASS: core insertion 413.9 ps and skew 91.0 ps at the top, 85.6 ps flat (shift); port
       insertion 324.2 ps and skew 61.4 ps at the top pins, 293.7 ps and 36.6 ps flat
   * - flat timing
     - full and half pass (setup +33.6 ps at SS, hold +4.6 ps at FF); shift fails, setup
       -9.8 ps at SS on 18 ends (``scan_en`` into ``u_port3``), hold -10.2 ps at FF on 210 ends
       (engine outputs such as ``eng0_req_data[223]``)
   * - SLVT, utilization and channel checks
     - not run by the release run, since ``make targets`` stopped at the flat timing's failure
       (``make -k`` since); ``make targets-layout TARGET_STAGE=final`` on the same build
       afterwards: SLVT 0.00%, partition utilization 54.31% at the floorplan, channels
       11.880 um, all met

The one slack miss is the tester input's shift hold traced and fixed in
``runs/top_shift_hold.rst`` (Tester inputs in shift). An earlier release run of a40727e, with
the old grid, was stopped after its partition sign-off (SIGNOFF PASS, 27 passed) to take the
grid of the fourth IR pass.
