Partition: first routed database and whole sign-off
===================================================

The partition was taken from placement through the clock trees, routing, the ECO stage
and GDS (``make handoff-port``), then signed off whole. Five builds were made on the way,
each from synthesis, at 8 threads; one took 3 to 5 minutes from RTL to GDS.

Flow SDC blind to the scan ports
--------------------------------

The first complete build reported 100 ps of setup and 12 ps of hold margin in its own final
timing. The sign-off's slack check on the same layout found 11.8 ps and 0.2 ps. The flow
SDC timed ``scan_in`` and ``scan_out`` only on the scan clock, while the sign-off times
every port in every mode:

- setup, full mode: ``scan_in`` to a receive-domain scan flip-flop's SI, the core-side port
  budget plus the crossing bound, made longer by the shift-mode hold buffers on that pin
- hold, shift mode: core-domain outputs (``rsp_freed``) against the shift output budget,
  whose reference register sits on the transmit tree

The flow SDC now also times the scan ports at the core clock and every port at the scan
clock (``-add_delay``). Hold repair then found 3,615 ends and the flow and the sign-off
agreed within 5 ps.

One DRC marker from M1 routing
------------------------------

With M1 open to the detailed router, 77 small M1 patches were left beside pins, and one
widened the M1 over the V0 cut of an OAI21x1 (V0.M1.AUX.3, one marker in the 36 windows
drawn). Routing starts on M2 since (M1 only to reach pins): 0 patches, 0 violations, and
the drc check passed.

Results
-------

Whole sign-off of the final layout at commit c031b03 (``signoff run --record -j 8``, 29
minutes): 24 checks passed and mutants failed (25 of 30, 83.3%, against 85%). Commit 1cb32e4
added request headers of length 10 to 15 to the crc run, and the whole sign-off on that
commit gave SIGNOFF PASS (25 checks passed, 40 minutes; excerpt in
``runs/signoff_lle_port.txt``). Both runs were made from a separate checkout of the commit
with a build folder of its own, built by ``make handoff-port``; there the lock comparison is
not applicable, and CI compares the lock on every landing.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells after synthesis
     - 29,856
   * - placed cells (sign-off count), utilization
     - 37,620, 60.7% (54.2% at the floorplan)
   * - hold buffers (clock tree, global route, ECO)
     - 3,456, 63, 226
   * - global route overflow
     - 1,002 tracks on the first pass, 0 after 3 extra rounds
   * - detailed route violations, wiring faults
     - 0, 0
   * - setup slack, full and half at SS
     - +27.9 ps
   * - hold slack at FF (full, half / shift)
     - +13.5 / +9.8 ps
   * - clock slew, worst
     - 28.4 ps
   * - power (workload, TT)
     - 26.92 mW
   * - die area
     - 11,595 um2 (152.28 x 76.14 um)
   * - static IR drop, worst rail
     - 0.39% (limit 1%)
   * - coverage, lines and branches
     - 100%, 100%
   * - mutants, all and control
     - 26 of 30 (86.7%), 19 of 20 (95%)

The closest path is the ``scan_in`` to receive-domain SI crossing in full mode. The
shift-mode hold buffers (about 3,700, 4% of the area) come from the core tree starting at
``core_clk`` while the port trees start at ``scan_clk`` through the multiplexers. DRC ran
on 36 of the 128 windows that the sign-off draws, and ASAP7 has no LVS deck beyond the
trace of metal to the cells' pins.

Transmit lanes from the clock pin (commit aba5c14)
--------------------------------------------------

The top times the partition by its view, whose clock-to-output arcs start at the clock pin,
so the first routed top missed its transmit lane budget by 91 ps at SS: the partition had
counted the lanes from its own registers' mean arrival and left its 274 ps of transmit
insertion out. The partition now times the transmit lanes from its clock pin with the top's
35% plus 71 ps for the top's buffers and wire. Repair took the lane paths from 303 ps
(flip-flop to pin, ideal clock) to fit, and the whole sign-off passed again.

.. list-table::
   :header-rows: 1

   * - figure (sign-off, whole run)
     - 1cb32e4
     - aba5c14
   * - setup, SS, full and half
     - +27.9 ps
     - +41.4 ps
   * - hold, FF, worst mode
     - +9.8 ps
     - +10.0 ps
   * - cell area
     - 6,605.1 um2
     - 6,608.0 um2
   * - power
     - 26.92 mW
     - 26.97 mW
   * - static IR drop
     - 0.39%
     - 0.40%
