Top: static IR drop
===================

The grid in the flow is the fourth pass's (last section). The first pass, below, straps the
register files of f2e205d and was never built.

The sign-off's drop check on the clean build of 76694e0 (whose excerpt was later replaced by
build final's in ``runs/signoff_lle_top.txt``) failed
on both rails, and a partial run on a copy of that build repeated it
(``signoff run --only ir``, partitions drawing nothing since no
partition report lay beside it)::

    fail drop/VDD: 4.5129 % (at most 2), 31.6 mV at u_queue1.u_ram3.u_macro (268.552, 157.344)
    fail drop/VSS: 4.0994 % (at most 2), 28.7 mV at u_queue1.u_ram1.u_macro (233.416, 157.344)

Cause
-----

In the sign-off's power each register file draws its Liberty power at the workload's
activity (6.2 mW, almost all the clock pin's internal power) plus the limits' 2 mW, so
8.2 mW or 11.7 mA. An engine queue group draws 58.6 mA and a reorder and replay pair
23.5 mA. The 337.7 mW quoted for the register files is the macro group, which includes the
four partitions (4 x 27.0 mW). The queue macros' M4 pins met the mesh through M5 straps at
2.7 um, two-cut vias onto the core's M6 straps at 5.4 um and M7 at 10.8 um. Halving each
layer's resistance in turn showed the mesh (M8, M9) carrying over half of the drop, then M4
and M7. The 1 um halos of abutting macros also left 4 um of pins at each joint without a
strap.

Fix
---

- Register files (flow/lle_top/pdn.tcl): M5 straps across every pin at 0.9 um (queues) or
  2.7 um (buffers), M6 straps over the pins at 1.536 um (queues) or 3.072 um (buffers),
  M7 at 5.4 um, all joined to M8. No halo where two queue macros abut, nor above the queues.
- Partitions: M7 straps at 5.4 um over their M6 pins.
- Mesh: M8 and M9 at the deck's widest (2 um) and spacing for wide metal (1 um), 6 um pitch.
- Bumps: the 40 um array stands 14 um above the die's centre, its top row over the queues.
- flow/lle_top/ir.tcl gives every instance the power of the sign-off's own table
  (power/instances.tsv) plus macro_mw, runs on any stage (``make ir-top IR_STAGE=floorplan``)
  and lists group currents and the worst instances.

Results
-------

Floorplan figures have the register files and partitions only (std cells add about
2.5 mV, seen on the old grid). "OpenROAD" is the sign-off's solver and method, which gave
31.6 mV on the old final database, equal to the sign-off.

.. list-table::
   :header-rows: 1

   * - grid
     - database
     - solver
     - VDD worst (mV)
     - VSS worst (mV)
     - worst place
   * - before (9f743b6)
     - final
     - sign-off, so-0
     - 31.6 (queue1.ram3)
     - 28.7 (queue1.ram1)
     - queues; buffers 15.1, cells 20.0
   * - before (9f743b6)
     - floorplan
     - OpenROAD
     - 29.4
     - 27.1
     - queues; partitions 18.1 / 16.9
   * - after (f2e205d)
     - floorplan
     - OpenROAD
     - 10.9 (queues)
     - 9.3 (queues)
     - partitions 10.4 / 7.8, buffers 6.4 / 6.1

Not run, and open
-----------------

- No routed build of f2e205d and no sign-off ``--only ir`` on it: the one build of an
  earlier variant (M5 at 1.35 um, M6 at 1.536 um over the buffers, top halo) was stopped in
  detailed route. Its global route was worse than the baseline's: 2,624 tracks over
  2,206 gcell edges (all with free tracks), tightest 143% over u_replay2 and at the queues'
  north pin edge, wire length 1.47 mm against 1.31 mm. The buffers' M6 pitch was doubled and
  the queues' top halo removed after it, unchecked.
- The estimate for the routed top is about 13.4 mV (1.9%) on VDD, close to the 14 mV share.
- ir.tcl runs in the router's solver, which read 40.2 mV on the old final database where
  the sign-off read 31.6, and 11.1 against 13.6 mV at the floorplan: it shows where, not
  how much.
- In a sign-off run without a partition report beside it the partitions draw nothing,
  although with their power they are the second-worst place.
- DRC of the wide M8/M9 straps and the new via arrays, and routing, are unchecked.

Second pass: a grid that leaves the signal layers alone
=======================================================

The grid of f2e205d reached its drop with M5 at 0.9 um, M6 at 1.536 um and M7 at 5.4 um over
the register files. At global route the top's busiest layers are M6 (40.9% of its tracks) and
M4 (36.3%), while M7 carries 6.9% and M8 and M9 carry no signal (baseline build of the global
route fix). So this pass spends metal on M8, M9 and M7 only, adds no M6, and keeps every new
strap clear of the register files' pin edges.

Method
------

Each candidate was built to the floorplan in a scratch copy of the flow and solved with
OpenROAD's analyze_power_grid the way the sign-off solves it: the sign-off's sheet and cut
resistances, one source box a feed point as wide as the M9 strap under it, each register file
at its Liberty power from the earlier top run plus 2 mW, and each partition at its own run's
28.45 mW. At the floorplan only macros draw current. This reproduces the first table's
29.4 / 27.1 mV for the old grid.

Halving one layer's sheet resistance at a time on the old grid showed where the drop arises
(VDD, u_queue1.u_ram3):

.. list-table::
   :header-rows: 1

   * - halved
     - worst VDD (mV)
     - share of 29.4 mV
   * - none
     - 29.4
     -
   * - M8 and M9
     - 23.5
     - about 12 mV
   * - M6
     - 24.9
     - about 9 mV
   * - M5 and V4
     - 27.2
     - about 4 mV
   * - M7 and V7
     - 27.8
     - about 3 mV
   * - M4
     - 28.3
     - about 2 mV

The M6 term is current that runs sideways along the core's 0.288 um M6 straps to M7 straps
10.8 um apart, which often miss an 8.36 um queue macro altogether. The M4 term is the macro's
own pin bars beyond the last M5 strap.

Candidates
----------

Figures are the worst instance at the floorplan, by the method above. Each row adds to the one
before unless it says otherwise.

.. list-table::
   :header-rows: 1

   * - grid
     - VDD (mV)
     - VSS (mV)
     - note
   * - old grid (9f743b6)
     - 29.4
     - 27.1
     - queues
   * - mesh 2 um at 6 um
     - 24.5
     - 22.4
     -
   * - bump array 14 um higher
     - 23.0
     - 20.5
     - top row over the queues
   * - M7 at 5.4 um over every register file
     - 18.6
     - 16.3
     - twice the M7 of the next row
   * - instead, one M7 pair centred on each register file
     - 19.1
     - 16.9
     -
   * - mesh of 0.48 um straps at 0.04 um spacing
     - 16.5
     - 16.1
     - 46% of each layer a net
   * - no halo at queue joints, M7 at 5.4 um over the partitions
     - 16.3
     - 15.0
     - the partitions left the worst list
   * - M6 of 0.544 um over the register files
     - 16.3
     - 14.5
     - not kept: costs M6
   * - staggered bumps (75 at 40 um)
     - 15.9
     - 17.2
     - not kept
   * - bumps at 41.04 um, a quarter of the partition step
     - 16.6
     - 15.6
     - not kept: 60 bumps, the east queue far from one
   * - queues: an M7 strap on every M5 strap, 2.55 um
     - 13.1
     - 11.9
     - current climbs M5, M6, M7 in one stack
   * - the same at 2.04 um
     - 11.9
     - 10.9
     - not kept: a strap on the pin edge of R0 macros
   * - the same at 2.35 um, 0.2 um off both edges (3b95839)
     - 12.3
     - 11.7
     - built

On the built grid, halving M8 and M9 takes the floorplan's VDD figure from 12.3 to 9.2 mV and
halving M5 and V4 takes it to 11.1 mV, so the mesh's spread from the bumps is now half of the
drop. A queue cluster lies up to 40 um from the nearest bump of one net, since the two nets
alternate along the top row. A trial with the queues' M5 straps at 0.216 um (spacing 0.4 um,
same centres) read 10.6 mV on VDD at the floorplan. It was not built.

The router's own solver (``make ir-top IR_STAGE=floorplan``, same power) read 13.7 mV on VDD
and 12.9 mV on VSS for the built grid, against 37.6 and 33.8 mV for the old one. On the placed
database of the build, with every placed cell drawing its power from the earlier top run, the
OpenROAD solve read 12.6 mV on VDD, so the cells add about 0.3 mV.

Routing of the built grid
-------------------------

The build of 3b95839 (3 threads) against the grfix build, which
is this branch's flow without the grid changes:

.. list-table::
   :header-rows: 1

   * - global route
     - without grid changes
     - 3b95839
   * - design repair buffers
     - 12,047
     - 10,711
   * - overflow before repair (all with free tracks)
     - 2,047 tracks on 1,969 edges
     - 2,150 tracks on 2,057 edges
   * - tightest place
     - (377.3, 87.8) um, 110%
     - (351.1, 92.3) um, 111%
   * - hold buffers
     - 2,744
     - 10,925 (2,188 of them taken back)
   * - overflow after the hold repair
     - 3,897 tracks on 3,574 edges
     - 2,618 tracks on 1,851 edges, one edge without a free track
   * - congestion items after the hold repair, all and over the queues (y above 140 um)
     - 2,912 and 513
     - 1,851 and 251

The tightest places lie at the lower edge of the reorder and replay buffers of port 2, as
before, where the grid did not change. The queue band, which broke f2e205d, is less crowded
than in the baseline. The hold repair did worse: after setup repair was taken back for its
hold cost, the last hold pass found 74 failing ends at -11.1 ps and put in 8,737 buffers,
ending at -43.1 ps, since the rows where its fixes belong were full. The baseline's last pass
put in 2,429. Whether the grid causes this is not known: the grid changes no row, halo of the
rows or blockage, and the design repair differed by 1,300 buffers before it.

Detailed routing left one short
-------------------------------

Detailed routing of the build ended with one violation, a short between two signal nets on
M4 at (362.39, 92.21) um, in the channel between the reorder and replay buffers of port 2 at
their lower edge (``_028680_`` and ``net17855``). The flow's later passes (a second call, the
reported nets and then every net within 3 um of the marker routed again) did not clear it, and
a second run of the stage with ``ROUTE_DRC_ALLOWED=1`` (4 threads) ended with the same short,
after which extraction refused the layout, so no route database and no final database exist.
The grid near the marker is the same as before this pass (core M5 at 5.4 um, buffers' M5 at
2.7 um, core M6 and M7). The place is the baseline's tightest, now also packed with the last
hold pass's buffers.

Drop on the routed layout
-------------------------

With no final database the sign-off's ``--only ir`` could not run. The OpenROAD solve of the
method above was first checked against the sign-off on the old final database (the layout
that the whole sign-off exported, its own sources and instance power, partitions at 0). It
read 31.6 mV on VDD, equal to the sign-off. On the routed DEF of this build (fillers left out,
partitions at their run's 28.07 mW, cells at their power from the earlier top run where the
names match, 39.0 of its 58.4 mW) it read:

.. list-table::
   :header-rows: 1

   * - net
     - worst (mV)
     - share of 0.7 V
     - worst place
   * - VDD
     - 12.6
     - 1.80%
     - u_queue2.u_ram2 (424.4, 157.3)
   * - VSS
     - 11.8
     - 1.69%
     - u_queue1.u_ram0 (225.1, 157.3)

The cells without a matching name (repair buffers) draw the other 19 mW. On the placed
database 39 mW of cells added 0.3 mV, so the full figure should lie near 12.8 mV on VDD,
within the 14 mV share.

Not run, and open
-----------------

- The one M4 short at (362.39, 92.21) um keeps the top from a route database, and so from
  extraction, the ECO, GDS and every sign-off check of this grid, the drop included. The
  short lies where the grid did not change, but whether it came from this grid's influence on
  placement and repair, or would meet any build, is not known.
- The last hold pass put in 8,737 buffers against the baseline's 2,429, cause unknown.
- DRC of the whole grid is unchecked. The kit's KLayout deck was run on the grid of the
  floorplan (M6 to M9 and their cuts) in a window of 50 by 53 um over the queues of engine 1
  (x 250 to 300 um, y 120 to 173 um). Away from the window's edges it reported only
  V7.M8.AUX.2 (28,436) and V6.M7.AUX.2 (1,836), and along the straps M8.S.6, M8.S.8, M9.S.6
  and M9.S.8 (about 100 each): the technology LEF allows 0.04 um between M8 or M9 straps under
  0.5 um wide, while the deck asks up to 1 um beside any edge of 1 um or more. The sign-off
  counts all of these among the classes that stock blocks break. V8.W.1 showed only where the
  window cut the cuts.
- A scratch session that routed again every signal net within 6 um of the short (1,434 nets,
  without the flow's own route options) ended with 426 violations, so that is no cure.
- The queues' M5 at 0.216 um (10.6 mV at the floorplan on VDD) is not built.

Third pass: the dense grid rebuilt on the present flow
======================================================

The second pass's grid (3b95839) did not survive into this repository, so it was written again
from the description above as a trial script beside the flow (removed with the fourth pass): the
M8 and M9 mesh of 0.48 um straps at 1.04 um with 0.04 um between the nets, M7 at 5.4 um over
the partitions and over the reorder and replay buffers, each queue's M5 at 2.35 um with an M7
strap of 0.16 um on every M5 pair (M5 to M7 stacks), no halo at queue joints or above the
queues, and the bump array 14 um higher (64 bumps, 4,428 VDD and 4,446 VSS feed points).
M7 takes only the widths 0.032, 0.16, 0.288, 0.416 and 0.544 um and at least 0.072 um of
spacing at 0.16 um (PDN-0114, PDN-0108), so the queue M7 straps are 0.16 um wide, 0.16 um
inside the macro edge, covering both M5 straps of a pair.

Build: the flow of 26cfa2b with this grid in place of ``flow/lle_top/pdn.tcl``, partition
views from the same day's clean partition build, ``make final-top PORT_VIEW_STAGE=final
THREADS=8``). Result: the route stage failed its check with 93
routing violations (53 shorts, 25 end-of-line keep-out, 7 end-of-line spacing, the rest
corner, cut and metal spacing); 90 of them lie in x 360 to 400 um, y 120 to 160 um, the
channel between port 2's reorder and replay buffers and engine queue 2, the place where the
second pass left its short and the baseline's tightest. Global route after the hold repair
reported an overflow of 12,540; the hold repairs at global route put in 3,015, 1,002, 1,692,
16, 145 and 4,404 buffers. No route database, extraction or drop figure exists for this
build; the drop of this grid stays the second pass's 12.6 mV (VDD) and 11.8 mV (VSS) estimate.

Open: the channel at port 2 (x 360 to 400 um) must be relieved before this grid can be taken
(the top cells in the PHY strip under the partitions, whose nets cross port 2, are the leading
suspect); the cause of the larger hold repair is not traced. The fourth pass traced the
channel's congestion to the queues' M5 to M7 join instead.

Fourth pass: the channel at port 2 traced to the queues' M5 to M7 join
=====================================================================

Cause of the third pass's congestion
------------------------------------

The third pass's queue grids joined each M5 strap straight to the M7 strap above it
(``add_pdn_connect -layers {M5 M7}``). M5 and M7 both run vertically, so the two overlap along
the whole macro, and the joint is a via stack as long as the overlap: the floorplan DEF of the
trial holds M6 pads of 0.12 by 28 um (``via6_7_120_28000_...``) under every queue strap, one
every 2.35 um. M6 is the top's horizontal layer above the register files' M4 pins, so these
pads closed M6 over all 20 queues, and the horizontal wires that crossed the queues went round
them through the band below, the channel between queue 2 and port 2's reorder and replay
buffers. A build of the third pass's mesh, bumps and queue grids alone, without its M7 straps
over the partitions and buffers (branch ``ir4``, 4 threads), had the same channel as its
tightest place at global route, (383.0, 139.1) um at 126%, with 6,538 tracks of overflow
against 1,805 on the flow's old grid (the first release run's build of a40727e), and its
detailed route stayed between 70 and 230 violations; it was stopped.

Method
------

Each candidate grid was built to the floorplan (``make floorplan-top``) and solved in a scratch
OpenROAD session the way the sign-off's drop check solves it: the sign-off's sheet and via
resistances and per-instance power from the ``--only ir`` run below (partitions at 28.07 mW
each), the floorplan's bump feed points as sources, macros and partitions only. On the routed
layout of the same grid this session reads 14.82 mV on VSS at ``u_port3``, against the
sign-off's 14.7 mV (2.0953%); at the floorplan it read 14.80 mV. Standard cells add about
0.7 mV at the queues on the routed layout.

Results
-------

.. list-table:: Worst drop at the floorplan (mV, 14 mV is the top's 2%)
   :header-rows: 1

   * - grid
     - VDD
     - VSS
     - worst place
   * - mesh, bumps and queue grids of the third pass without the M5 to M7 join (``ir4b``)
     - 13.66
     - 14.80
     - ``u_port3``, then the queues (13.0 / 12.2)
   * - and M7 over the partitions at 5.4 um, 0.544 um wide
     - 12.98
     - 12.16
     - queues; partitions 9.6
   * - instead, one M7 strap of 0.288 um at 10.8 um over the partitions
     - 14.86
     - 15.04
     - partitions: a partition grid replaces the core's M7 over the macro
   * - instead, the core's M7 and a 0.288 um pair between (6% of M7 over the partitions)
     - 12.98
     - 12.16
     - queues; partitions 10.0
   * - and the queues' M7 at 0.288 um
     - 12.32
     - 11.67
     - queues
   * - instead, the queues' M5 at 0.216 um
     - 11.25
     - 10.45
     - queues
   * - both (8bd3fca)
     - 10.55
     - 9.86
     - queues; partitions 10.0

On the 0.288 um pair grid, halving one layer's resistance at a time moved the worst VDD figure
(12.98 mV) by 3.2 mV for M8 and M9, 1.3 mV for M4, 1.2 mV for M5 and V4, 0.7 mV for M6 and for
M7: the mesh's spread from the bumps is still the largest share.

.. list-table:: Builds of this pass (``make final-top PORT_VIEW_STAGE=final THREADS=8``, partition of a40727e)
   :header-rows: 1

   * - figure
     - old grid (first release run, a40727e)
     - ``ir4b``
     - 8bd3fca
   * - global-route overflow, before and after hold repair (tracks)
     - 1,805 and 2,364
     - 1,978 and 2,815
     - 2,006 and 882
   * - detailed route and ECO
     - clean
     - clean
     - clean
   * - flow's timing at final, core_clk setup SS and hold FF
     - +14.4 ps, +7.8 ps
     - +6.1 ps, +0.9 ps
     - +12.5 ps, +7.7 ps
   * - static drop on the routed layout
     - (4.505% / 4.12% on build final)
     - sign-off ``--only ir``: VDD passed, VSS 2.0953% (14.7 mV at ``u_port3``), 29 min
     - scratch solve as above: VDD 10.92 mV (1.56%) at ``u_queue2.u_ram2``, VSS 10.13 mV
       (1.45%) at ``u_queue1.u_ram0``; partitions about 10 mV

The grid of 8bd3fca is the flow's. The sign-off's own drop check on it is the release run's.

Not run, and open
-----------------

- Until the release run, the sign-off's drop and DRC checks had not run on this grid. The
  second pass's KLayout window on a mesh of the same straps found M8.S.6, M8.S.8, M9.S.6 and
  M9.S.8 along them and V7.M8.AUX.2 at their cuts, classes that the sign-off counts among
  those that stock blocks break.
- The partitions' extra M7 pair (6% of M7 over them) was routed in this pass's two builds
  only.
