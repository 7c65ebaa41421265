Partition, first synthesis and placement
========================================

The first synthesis of ``lle_port`` at full size gave 29,624 cells and 9,658 flip-flops
with ``DESKEW_DEPTH`` 4, against 26,000 cells planned. A sweep of the depth showed that it
moves the count little, because the request FIFO alone holds 5,120 flip-flops and the kit's
flip-flops have only an inverted output:

.. list-table::
   :header-rows: 1

   * - depth
     - cells
     - flip-flops
     - cell area (um2)
   * - 3
     - 29,532
     - 9,394
     - 5,172
   * - 4
     - 29,624
     - 9,658
     - 5,293
   * - 5
     - 30,390
     - 9,922
     - 5,385
   * - 6
     - 31,404
     - 10,186
     - 5,500

A depth of 3 comes nearest the plan and was made the RTL's default (commit 28d47f3).

The first placement stopped at global placement on the flow's own check for unconstrained
ends::

   Warning: There are 2 unconstrained endpoints.
     u_rx_clkmux.u_full_stage1/D
     u_tx_clkmux.u_full_stage1/D

Only the rate selects reach these synchronizer inputs, and they carried a ``set_max_delay``
bound but no arrival, which the timer counts as unconstrained. Each rate select now has an
arrival at its own direction's clock edge under the same bound, and in shift mode the
resets, which feed the ready synchronizers as data, got the same treatment. The run then
reached detailed placement with every end timed.

.. list-table:: Placed partition, slow corner, placement parasitics
   :header-rows: 1

   * - mode
     - core_clk
     - rx_clk
     - tx_clk
     - scan_clk
   * - full
     - +105.4
     - +107.3
     - +14.9
     -
   * - half
     - +105.4
     - +671.2
     - +678.3
     -
   * - shift
     -
     -
     -
     - +919.0

Utilization was 53.9% at the floorplan and 57% after repair and detailed placement, in a
149.58 x 74.79 um core. The 24 scan chains hold 9,396 flip-flops (4 on core_clk, 18 on
rx_clk, 2 on tx_clk, up to 434 long). The closest path, on tx_clk, runs from the result
FIFO's read index through the packer's beat choice into the lane registers (22 stages).
Not checked in this run: clock tree, hold, routing, IR drop.
