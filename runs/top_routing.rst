Top: clock tree and first routes
================================

The top was taken from placement through its clock tree and routing on placement-level
and then routed partition views. The decisive findings, in order:

Clock tree
----------

- Built only on the scan multiplexer's output net, the tree left the nets behind the
  ingress clock gates unbuilt (320 flip-flops on ICGx1), with 1.3 to 2.8 ns of latency and
  6.3 ns of slew. The tree is now built on every clock net of ``core_clk``.
- With RVT buffers the core tree reached 560 to 617 ps at SS in 14 levels; LVT clock
  buffers gave 490 to 526 ps (the tree builder's own figure).
- The PHY clock nets got one buffer each (104 ps, 152 um of wire), which broke receive lane
  hold at FF by 75 ps. They are left out of the tree and get a hand-placed LVT buffer.
- In shift, the partitions' ``scan_clk`` pins arrived at 200 to 280 ps against 560 to
  700 ps at their ``core_clk`` pins. A chain of about 22 LVT buffers for each partition
  balances them to within 25 to 50 ps.

Routing
-------

- The first detailed routes left 1,504 and 1,124 violations, all on M4 at the replay
  macros' pins. An M5 track crossed the 24 nm pins 8 nm off their centre, and the via that
  the router dropped on the pin brought its M4 patch to the macro's supply stripe 48 nm
  inside the edge. Each group of abutting register files is now shifted east by less than
  48 nm so that every pin is at least 8 nm clear of an M5 track (1,087 to 24 in a trial).
- Four rows under the partitions hold the PHY port buffers, which met receive lane hold
  (+10 ps at FF). A later route had 0 violations and 0 wiring faults.
- An ECO that extracted parasitics in its own session dropped the router's patches and
  ended with 5,147 violations. The route stage now writes its parasitics after saving, and
  the ECO reads them and never extracts before editing.

State at commit 73108c2
-----------------------

The committed flow, run from a clean checkout with the routed partition's views, ends its
detailed route with 2 violations and 2 open pins that the router reports as walled in
(at about (373, 103) and (384, 101) um). The route stage fails its own check, so
no routed top database, GDS or top-level sign-off run exists on a committed flow.

A sign-off run of slack and electrical on an earlier top (placement-level partition views,
not a committed state) failed: setup -19 ps into the ingress at SS, hold -46 ps at FF into
a partition's ``rsp_data`` (its ``core_clk`` pin carried 902 fF lumped in the placement
view), a -384 ps setup path from ``p3_tx_half_rate`` in shift, and 588 transmit lane
outputs missing output hold in shift against the tester's reference. Those views are now
written from the routed partition, one corner a session, which gives a ``core_clk`` pin of
4.5 fF and 112 to 167 ps of internal insertion at SS. Whether the other misses remain is
not known until the top routes clean.

Timing seen on routed tops
--------------------------

These figures come from builds of flow states between commit 73108c2 and the next, which
are not committed, so they are not reproducible from the repository and stand only as
direction for the next runs:

- With the partition's routed views, the transmit lanes missed setup by 85 to 105 ps at SS
  at every stage. The partition's transmit insertion (274 ps at SS, receive 302 ps) counts
  against the top's output budget, which is measured from the pin.
- One clean route (tree built with a 60 ps skew bound) ended at SS with core setup -32.5 ps
  (engine input into a queue register whose clock arrived 55 ps early) and transmit setup
  -85 ps, hold at FF +5.4 ps (scan) and +10.3 ps (core), and 122 ps of flip-flop skew at SS
  (a gated branch 80 ps late after routing).
- A 40 ps skew bound brought the flip-flop skew to 36 ps and core setup to +2.3 ps after the
  tree, but detailed routing then left 2 to 6 dead ends at the replay register files' west
  pins in every build. A fresh routing session routed the same global route clean once,
  and a 2 um placement blockage in front of each register file's pin edge was being tried
  when the work stopped.

Next: route the top clean (the pin edges of the register files), then meet the transmit
lane budget, which needs either a shorter partition transmit tree or a budget split
between the levels that the specification's 35% at the top pins allows.

Clean route (flow at commit cb222b8)
------------------------------------

Shifting the register files off the M5 tracks, a 2 um keep-out in front of each pin edge,
one free site beside every cell and detailed routing in a session of its own routed the
top with 0 violations and 0 wiring faults, and the GDS merge reported no fault. That build
read the partition's views written from its routed database into a scratch folder (the
views in the build folder were still the placement ones, 151.74 um wide against the routed
152.28 um), so it has not yet been repeated from a clean checkout. Stage times at 4
threads: clock tree 3 minutes, global route 3, detailed route 5, ECO 3, about 20 from the
floorplan.

The flow's own figures: core clock insertion 428 ps at SS at the latest register (partition
flip-flops at 266 ps at the pin plus 112 ps inside), skew 70 ps at SS over the top's
registers, register files and partition pins together, 51 ps at FF. Core setup -0.2 ps at
SS (one end), hold +1.2 ps at FF. Static drop from the bumps at TT without the partitions'
current: VDD 2.10%, VSS 1.84%, against a 2% share. The top holds 101,602 cells after
layout, of which 17,564 are hold buffers and 25,323 setup repair buffers.

The sign-off's slack and electrical checks on it (37 minutes at ``-j 4``): electrical passes
19 of 19 items, slack fails:

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS / TT / FF (ps)
     - hold SS / TT / FF (ps)
   * - full
     - -91 (149 transmit lane outputs), -2 (9 ends, ``eng3_req_ready`` into a queue) / +107 / +208
     - +30 / +12 / +1
   * - half
     - -2 / +138 / +208
     - +30 / +12 / +1
   * - shift
     - -258 / -92 / -2 (``pP_rx_half_rate``)
     - output hold -78 / -72 / -72 (473 to 514 transmit lane outputs)

Causes: the partition counts its lane budgets from its own registers' clock arrival while
the top counts them from the PHY pin, so the partition's transmit insertion (274 ps at SS)
falls on the top, and the receive lanes need about 6,000 hold buffers at the top. The
shift-mode misses come from the tester budgets of ``constraints/lle_top.shift.sdc``, which
are measured against the top's registers behind the whole core tree. The split of the lane
and tester budgets between the levels is the next constraint decision, ahead of the whole
top sign-off, flat timing and the IR drop with the partitions' current.


Rebuild on the routed partition (commits aba5c14 to 1661835)
------------------------------------------------------------

The partition was rebuilt with its transmit lanes timed from its clock pin (commit aba5c14)
and signed off again, and the top was rebuilt from its RTL on the partition's final views.
Its transmit lanes then met the top's pin budget at SS (+16.8 to +29.3 ps after routing,
against -91 ps before).

.. list-table::
   :header-rows: 1

   * - build
     - change
     - core setup SS at global route, after repair (ps)
     - detailed route
   * - 1
     - M5 straps at 2.7 um over the rows, for the rails' drop
     - -134
     - 2,374 violations, most on M1 at pins: the M2 to M5 via stacks at every strap took the
       pin access. Reverted.
   * - 3
     - clock buffers centred on their M5 strap pair instead
     - -167.6 (349 ends)
     - 18 opens on M1 between the replay and queue macros, pins walled in
   * - 4
     - a reroute of every net within 3 um of a remaining marker
     - -167.6
     - 9 violations (end-of-line spacing on M2 to M4 at one place, x 384.6 um, y 132.7 um)
   * - 5
     - that reroute up to three times
     - -167.6
     - the second pass left 3,359 violations on M1: the router stops after three rounds
       while pins are walled in. Cut back to one pass.

The repair on the global routes is where this top loses its timing. repair_design added
10,834 buffers for 8,912 nets over or into macros, after which setup stood at -434 ps over
2,410 ends; repair_timing ended at -110 ps on the ingress entries' clock gate enables, whose
gates are clocked about 165 ps ahead of their flops, and hold repair then added 9,514
buffers and moved setup to -167.6 ps. An earlier build of the same flow ended that step at
-19 ps with 5,606 hold buffers, so the step is sensitive to the placement it starts from.

The ECO stage then rerouted 407 nets after 206 cell changes and its first detailed route
stopped at 7,029 violations, since the same walled pins (AO32 gates beside the reorder
buffer of port 1) end every call after three rounds. The database that was signed off is
therefore the route stage's own: built from commit c620904 with ``ROUTE_DRC_ALLOWED=20`` and
``ECO_REPAIR=0``, 9 routing violations, no ECO repair. The flow itself does not read the
shift constraints that commit 1661835 changed, and a rebuild from it gave the same
databases, byte for byte at the route stage.

Whole sign-off of the top (commit 76694e0)
------------------------------------------

Both levels were built again from an empty build folder at commit 76694e0 on a new machine
(``make handoff-port``, then ``make final-top build/lle_top/final.png`` with
``PORT_VIEW_STAGE=final ROUTE_DRC_ALLOWED=20 ECO_REPAIR=0``), at 4 threads: the partition in
5 minutes, the top in 26. Every stage repeated the builds above: the same 10,834 repair and
9,514 hold buffers at global route, 9 routing violations left at one place (x 384.6 um,
y 131.5 um), and the partition's sign-off figures equal to those of aba5c14.

``signoff run --record -j 4 signoff/lle_top.toml`` then ran whole on that database
(its excerpt was later replaced by build final's), in 3 hours 38 minutes at 4 jobs beside other runs, most of it in the exception audits of
the three modes at SS (one and a half to two hours each, side by side), DRC (234 windows) and the router
rule check.

The verdict is SIGNOFF FAIL: 26 checks passed (among them lvs 7 of 7 and crossings 12 of 12,
which the fixes of commit c3a3ec3 had failed before, bench, gate-level simulation,
coverage, mutants, equivalence, electrical and clocks), routing failed, and slack, IR drop
and DRC stand open under their rows in ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - cause
   * - slack
     - 58 of 63: setup -122.3 ps at SS in ``full`` and ``half`` (161 ends,
       ``u_port1/req_data[198]`` into ``g_ingress[1]``'s entry 0); output hold in ``shift``
       -101.4 ps at SS, -96.5 ps at TT, -95.4 ps at FF (512 to 542 transmit lane outputs).
       Hold elsewhere +0.35 ps at FF, shift setup +951.8 ps
     - no ECO repair; lanes launched ahead of the mean scan clock arrival
   * - routing
     - 4 of 10: 12 end-of-line violations of the router's rules on M2 to M4 at
       (384.6 to 385.0, 131.6 to 132.7) um
     - the 9 violations that the detailed route left
   * - drc
     - 3 of 4: 2 markers of M4.S.2 at (385.05, 131.63) um
     - the same place
   * - ir
     - VDD 4.56% (31.9 mV at ``u_queue1.u_ram3``), VSS 4.12% (28.8 mV at
       ``u_queue1.u_ram1``), against the top's 2%
     - the register files draw 337.7 mW of the 396.4 mW that the sign-off's power gives the
       top; the own analysis gave them 2 mW each and read 1.63%
   * - mutants
     - passed: 28 of 30 (93.3%), 18 of 20 in control logic (90%)
     - survivors: a synchronizer's second stage bit, the unpacker's header crossing flag, a
       term of the transmit abort, the request output's FIFO pop

Where the route stops
---------------------

The router names the pins it cannot enter, and each call that meets them ends
after three or four rounds with violations left. On the build above they are the reorder
buffer of port 1's read data pins (``u_rob1.u_ram.u_macro/rdata_out[*]``, 53 pins at the
first call, before any signal wire exists) and the AO32 gates beside them, and after a
reroute the tie cells of the replay buffer of port 2. The supply wires at the pin edge of
the reorder buffer of port 1 match those of port 2's, and all four reorder buffers have the
same pin phase against the M4 and M5 tracks; what differs is the logic in front of them:
within 16 um of the pin edge 2,089 and 2,198 cells stand before ports 1 and 2, against 433
and 492 before ports 0 and 3. The 9 violations left are end-of-line and corner spacing in a
cluster of AO32, OA21 and OA211 gates at x 382 to 388 um, y 129 to 135 um.

Tried on copies of that routed database, none of them kept:

.. list-table::
   :header-rows: 1

   * - try
     - result
   * - the router's own mending of the last markers
     - 9 left; the exact solver found no answer in any window
   * - 116 cells within 2 um of the markers padded by two sites and legalized, 112 nets
       rerouted
     - 122 violations, then 2,710 in the last round; 1,401 after the router's mending
   * - every net within 3 um of the markers rerouted with wires off the tracks
       (the hook ``top_route``)
     - 3,336 in the last round
   * - a whole detailed route with wires off the tracks, from the same global route
     - 3 violations at the end of its first call (6 minutes), against 27 after the flow's
       first call; the replay buffer of port 2's tie cells were reported walled in; no further
       pass was run

Shared tie cells at the register files (commit a46fadb)
-------------------------------------------------------

The write masks of the register files are tied high in the RTL. Synthesis gives them one
tie cell, and the repair before the tree split it into 1,792, one for each pin,
which the placer set in a column at the end of each pin edge's free strip. Eight
neighbouring pins now share a tie cell on a held net: 224 tie cells. Built from a clean
checkout of a46fadb (``make final-top PORT_VIEW_STAGE=final ROUTE_DRC_ALLOWED=20``):

.. list-table::
   :header-rows: 1

   * - stage
     - commit 76694e0
     - commit a46fadb
   * - setup at SS after the repairs on the global routes
     - -110.4 ps
     - -54.5 ps (``u_port3/core_clk`` into ``g_ingress[3]``'s credit register)
   * - hold buffers at global route
     - 9,514
     - 7,357
   * - detailed route, violations left
     - 9
     - 1 (corner spacing on M4 before the replay buffer of port 2's write data pins)
   * - extracted, before the ECO (SS setup, FF hold)
     - -137.0 ps, +0.4 ps
     - -70.0 ps, -12.9 ps
   * - ECO: repair, then its route
     - not run (its route diverged to 7,029 violations in an earlier build)
     - setup -47.4 ps after repair (51 ends), 1,229 hold buffers; the route ends with one open
       at the replay buffer of port 2's ``wdata_in[21]``, behind a hold buffer

The ECO's reroute around the last marker left 1,272 violations in that build, where it had
started from 1. The passes after detailed routing are therefore guarded: a pass that ends
with more than twice its violations and 20 more is taken back with its wiring, through the
router's trials (hook ``trial``). A smaller rise stands, because the next pass can clear it
(8, then 10, then 1 in this build's route stage). With the one open the ECO stage fails its
wiring check, so this flow has no final database yet, and the whole sign-off above stands on
commit 76694e0's route-stage database.

Wires off the tracks (commits 3b875ff and 168f61e)
---------------------------------------------------

The router can slide wires off the tracks and move tracks to the pins
(the hook ``top_route``); on commit 76694e0's global route its first call left 3 violations
against the flow's 27 (table above). The hook ``top_route`` now gives that option to the
top's detailed routes, those of the route stage and of the ECO. Built from a clean checkout
of 168f61e with the Makefile's defaults (``make final-top build/lle_top/final.png
PORT_VIEW_STAGE=final``, 19 minutes from an empty build folder at 4 threads):

- detailed route: 1 violation after the reroute of the reported nets, 0 after the reroute
  around the last marker; the route stage's checks passed;
- ECO: setup -71.3 ps and hold -13.6 ps before; repair to -47.5 ps (49 ends) and 1,218
  hold buffers; its route ended with 0 violations and no wiring fault;
- the final database, timed by the flow on its own extraction: setup -48.1 ps at SS on 42
  core ends (TNS -600.3 ps), hold -0.0 ps at FF on one end; flip-flop skew at SS 110.4 ps,
  152.4 ps with the register files and partition pins.

The same build from a copy of the hooks gave the same figures before the commits. The
sign-off has judged this database only in part, from a work tree of 168f61e with output
folders of its own:

.. list-table::
   :header-rows: 1

   * - check
     - result on commit 168f61e's database
   * - lvs, electrical, corners
     - passed: 7 of 7, 19 of 19, 14 of 14
   * - slack
     - 58 of 63: setup -43.7 ps at SS in ``full`` and ``half`` on 16 ends
       (``u_port3/req_data[28]`` into ``g_ingress[3]``'s credit register), against -122.3 ps
       on 161 ends before; output hold in ``shift`` -93.2 ps at SS, -91.5 ps at TT, -92.2 ps
       at FF (512 to 534 transmit lane outputs)
   * - parasitics
     - failed: the 224 shared tie nets had no parasitics
   * - ir
     - error: the gate-level netlist reader stopped at the first shared tie net, which had the
       name of its tie cell
   * - drc
     - stopped after 30 of 234 windows, for time
   * - routing, clocks
     - not reached: the run was stopped during the exception audits, for time

Each shared tie cell and its net had the same name, which is no Verilog; commit 2e60627
names the nets ``*_tied_N``. A build of 2e60627 from a clean checkout, made as above, gave
the same route (0 violations), the same ECO figures and the same final timing by the flow.
The own scripts on that build (``make -k targets TARGET_STAGE=final``,
``scripts/scan_shift.py``):

- flat timing at SS: setup -47.9 ps on the core (33 ends), -89.7 to -98.7 ps on the receive
  lanes, -320.8 ps in ``shift`` (``scan_en`` into the partitions); hold at FF -0.0 ps in
  ``shift``, +24.3 ps or more at SS;
- core clock at SS: insertion 445.8 ps, skew 155.9 ps (``full``, ``half``) and 161.1 ps
  (``shift``) against 100 ps, the register files' clock pins earliest at 289.9 ps; port
  clocks within their limits (340.0 ps and 62.1 ps at the top's pins);
- SLVT 0%, partition utilization 53.99%, channels 11.880 um; scan shift PASS through the
  top's 128 chains (50,618 flops).

``signoff run -j 12 --only parasitics,ir,slack,routing`` on that build of 2e60627: parasitics
passed (3 of 3, so the renamed tie nets cured that check), slack gave the same figures as on
168f61e (setup -43.7 ps at SS on 16 ends, shift output hold -93.2 ps). Its ir and routing
checks had not finished when this was recorded, and the run was left out of the record.

Next: the whole sign-off of the top on the flow of commit 2e60627; then core setup (the partitions' request
and credit outputs into the ingress), the core clock skew (register files and gated
branches), the register files' supply for the IR drop, and the transmit lanes' output hold
in ``shift``.
