Top: core clock skew across the hierarchy
=========================================

The core clock reaches three kinds of sinks at the top: the top's own flip-flops (12,960,
of which 5,120 sit behind the 16 ingress clock gates), the 28 register files with two
clock pins each, and the four partitions' ``core_clk`` pins, behind which each partition
adds its own tree (111 to 131 ps at SS, 66 to 80 ps at FF, by the partition's own run of
``scripts/clock_tree.tcl``). The specification allows 100 ps of skew over all of them and
600 ps of insertion, in full, half and shift. Figures below are from
``scripts/clock_tree.tcl`` (``make clock-tree TARGET_STAGE=final``), rising edges without
derates, unless a flow report is named.

Before
------

On the final database of the flow at commit 9f743b6 (a copy of the clean build of
2e60627's flow)::

   full   core  core_clk  13020  289.9  445.8  145.1  155.9  100  600  miss
   shift  core  scan_clk  13020  424.1  585.1  145.1  161.1  100    -  miss
   full   core  289.9 u_rob2.u_ram.u_macro/rclk
                445.8 u_rob2.released_seq[5]$_DFF_P_/CLK

The register files came anywhere from 268 to 425 ps after the tree was built (placement
wires, SS) against 351 to 407 ps for the flip-flops. The flow takes their clock pins off
the net while the tree is built, so that the tree builder does not put them on a macro
tree of their own, and then gives each a buffer fed from the net ahead of the nearest leaf
buffer. The nearest leaf was often one of the partitions' branches, which the builder
clocks some 110 ps early to make room for the partitions' own trees, or one that drives a
clock gate, 130 to 150 ps ahead of its registers. ``u_rob2`` hung on the net that feeds
the leaves of ``u_port2``'s and ``u_port3``'s pins and came at 268 ps.

Routing then moved whole branches: between the tree's stage and the final database the
flip-flops under one branch came 40 ps earlier (``u_replay0``, at the die's west end) and
those under another up to 57 ps later (``u_rob2``, whose branch runs some 220 um to reach
leaves 55 um from where it starts), and the flip-flops alone spread from 56 ps after the
tree to 120 ps.

Changes
-------

- Each register file's buffer is fed ahead of the nearest leaf that clocks flip-flops,
  never one of a partition's or a clock gate's branch (``attach_register_files`` in
  ``flow/lle_top/clock.tcl``). Hanging the register files on the leaf nets themselves was
  tried first and failed: their clock pins take 25 fF each, and a leaf with three register
  files put its flip-flops 100 ps late (skew 244 ps after the tree).
- Each clock gate is moved to the centre of its registers before the tree is built, so
  that its branch starts among them (``place_clock_gates``).
- The partitions' pins keep the builder's own balancing, which counts each partition's
  insertion from its timing view (113.3 ps at SS, 72.4 ps at FF); after the tree the
  partitions' registers stood at 357 to 385 ps and the flip-flops at 355 to 412 ps.

The router's own repair of a routed tree, run on the routed database in a session of its
own, evened the flow's 103.6 ps only to 102.0 ps (and 156.5 to 151.0 ps on the database
before), and is not used.

Results
-------

Build ``clock-3`` (commit 498387d, ``make final-top PORT_VIEW_STAGE=final THREADS=3``
from the placed database of the same flow), clock trees at SS without derates, all sinks:

.. list-table::
   :header-rows: 1

   * - stage
     - before (ps)
     - after (ps)
   * - after the tree, placement wires
     - 156.6
     - 73.0
   * - detailed route, the flow's extraction
     - not measured
     - 102.3
   * - final, the flow's own report (``final.clock_tree``, derates included)
     - 152.4
     - 90.4

``scripts/clock_tree.tcl`` on the final databases, core tree (``build/targets-clock``):

.. list-table::
   :header-rows: 1

   * - level, corner
     - mode
     - skew before (ps)
     - skew after (ps)
     - insertion after (ps)
   * - lle_top, slow
     - full, half
     - 155.9
     - 106.6
     - 420.9
   * - lle_top, slow
     - shift
     - 161.1
     - 111.4
     - 559.7 (not judged)
   * - lle_top, fast
     - full, half
     - 106.3
     - 70.2
     - 265.5
   * - lle_top, fast
     - shift
     - 108.7
     - 72.4
     - 348.7
   * - flat, slow
     - full, half
     - 155.9
     - 102.7
     - 420.9
   * - flat, slow
     - shift
     - 161.1
     - 107.5
     - 559.7
   * - flat, fast
     - full, half
     - 106.3
     - 68.3
     - 265.5
   * - flat, fast
     - shift
     - 108.7
     - 70.5
     - 348.7

The earliest sink is now a partition's register (``u_port1/u_req_out.data_q[275]``, 318.2
ps at SS, flat) and the latest the gated head entry of port 1's ingress queue
(``g_ingress[1].u_ingress.g_entry[0].value[275]``, 420.9 ps). The hold buffers fell from
7,445 to 3,844 at global route and from 1,218 to 613 in the ECO; the tree's stage inserted
12,652 against 12,297, most of them on the receive lanes.

A trial (build ``clock-4``, not committed) had the tree's stage and the global route
estimate wires from the kit's extraction rules, by a router command in a hook. After the tree the skew over all sinks was 77.7
ps at SS with derates (69.8 ps by the platform's values, which the estimates differ from),
setup +4.9 ps and hold +6.5 ps. The global route then put in 6,498 hold buffers against
3,844 and ended its repair at -79.7 ps (80 ends) against -73.7 ps (68 ends), and the
detailed route did not close: 86 violations after the router's own passes, 527 to 556 in
the passes that reroute around them.
The build was stopped there, so whether the rules bring the routed tree closer to its
estimate is not known.

The sign-off run on this build (``--only slack,clocks,electrical``) passed electrical and gave the slack of
``runs/top_setup.rst``; its clocks check was stopped unfinished after 50 minutes in its
first mode and corner, so the sign-off's port skew is not known for this build.

Reading the partition's view at its pin's transition
-----------------------------------------------------

Release 1.1 read 86.9 ps at the top; the builds after it (relC, relE) read 102.7 ps (full,
half) and 106.8 ps (shift) at SS, while flat timing on the same netlists and parasitics read
80.4 and 84.5 ps. The gap came from the check, not from the tree. At a partition's pin the
check added the view's clock tree delay, and took it as the smallest early value and the
largest late value anywhere in the view's tables, which run over input transitions from 0
to 314.8 ps (the pin's ``max_transition``). On relE's slow view that is 99.6 ps early (at 0
ps) and 152.8 ps late (at 314.8 ps); at the transitions that the built tree gives the pins,
12.8 to 14.8 ps, the same tables give 103.3 to 103.8 ps early and 119.7 to 120.2 ps late.

``scripts/clock_tree.tcl`` now reads each clock tree table at the pin's own transition
(linear between the table's points, held at its ends; commit 78db3b0). On relE's final
netlists and parasitics (SS, rising, without derates):

.. list-table::
   :header-rows: 1

   * - reading
     - core skew full, half (ps)
     - core skew shift (ps)
     - latest sink (full)
   * - view at its tables' ends
     - 102.7
     - 106.8
     - ``u_port3/core_clk``, 428.3 ps
   * - view at the pin's transition
     - 80.3
     - 84.3
     - ``u_queue3.u_ram4.u_macro/rclk``, 408.9 ps
   * - flat (both netlists with their parasitics)
     - 80.4
     - 84.5
     - 408.9 ps

The partitions' pins were reached at 234.9 ps (``u_port1``) to 275.5 ps (``u_port3``), late
arrival at SS; the earliest sink at the top is ``u_rob0.released_seq[6]`` at 328.7 ps.
``tests/targets/run.sh`` has two cases for the reading: a view whose delay grows with the
transition to 400 ps at its last point passes (the former reading failed it at 376.2 ps of
skew), and a view deep at every transition fails.
