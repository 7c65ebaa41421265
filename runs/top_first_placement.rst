Top level, first placements
===========================

The top was synthesized with the four partitions as black boxes, timed by the placed
partition's slow view, and placed on its floorplan: the partitions in a row along the PHY
edge with 11.66 um channels, the 20 queue macros in groups of five along the north edge,
and each port's reorder and replay macros above its partition.

The first run stopped at global placement on the flow's check for unconstrained ends: the
partitions' views check ``rx_rst_n``, ``tx_rst_n``, ``rx_half_rate`` and ``tx_half_rate``
against their own clocks, and the top's ports feeding them carried a bound but no arrival.
They got an arrival at their port clock's edge under the same bound. In the next run,
repair spent its time on a path of -25,912 ps into ``u_queue0.u_ram0.u_macro/wclk``: the
flow SDC bounded ``scan_mode`` to every end, and through the core clock's scan multiplexer
that reached the macros' clock pins. The bound now ends at data pins.

The run that then reached detailed placement missed the core clock::

   core_clk  -62.1 ps  TNS -16915.1 ps  469 failing ends
   u_result_route.hold_data[461]/D  from eng3_rsp_port[0]
     input delay 400.0, logic 133.7, buffers 256.4, wire 83.6
     distance 359.4 um, 5 gates, 9 buffers

Engine results went from the engine pins straight into the per-port hold registers
(``lle_result_route``), which sit by the reorder buffers above the partitions, 359 um from
engine 3's pins. With 400 ps of the period taken outside, nine buffers did not fit. Every
result now lands in a capture register at the engine interface first, and the ready count
includes it (commit 147312a; the placed figures are from e7489e5, which adds the
ports' arrivals). A next-in-order result takes one more core cycle and stays
within the six that the specification allows; the nine bench runs pass.

.. list-table:: Placed top, slow corner, placement parasitics, core_clk
   :header-rows: 1

   * - run
     - commit
     - WNS (ps)
     - TNS (ps)
     - failing ends
   * - results straight into hold registers
     - 156be0e
     - -62.1
     - -16,915.1
     - 469
   * - capture register at the engine interface
     - e7489e5
     - +62.1
     - 0
     - 0

The port clocks have +493.0 ps (receive) and +200.4 ps (transmit) in full mode at the top,
whose only registers on them are inside the partitions' views. Shift mode has +270.7 ps.
The synthesized top holds 45,111 cells and 12,956 flip-flops against 17,000 cells planned:
the ingress FIFOs, engine output buffers, hold registers and the 512 valid and outstanding
flags per port are flip-flops, each with an inverter behind it for its RTL polarity. Not
checked in this run: clock tree, hold, routing, IR drop, and the fast corner.
