Top: static IR drop
===================

The sign-off's drop check on the clean build of 76694e0 (runs/signoff_lle_top.txt) failed
on both rails, and a partial run on a copy of that build repeated it
(``signoff run --only ir``, /var/cache/lle/h-ir/so-0, partitions drawing nothing since no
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
