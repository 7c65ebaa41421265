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
(DRT-9911, at about (373, 103) and (384, 101) um). The route stage fails its own check, so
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

