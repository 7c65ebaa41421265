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
