Partition: request outputs in shift, port buffers and the outline
=================================================================

The whole partition sign-off on the queue credit RTL (commit ef4f13d, ``make signoff``
from an empty build folder, 6 jobs, 52 minutes) failed two checks and passed the rest::

    FAIL  electrical   18 of 19 items passed
          fail port_buffers: 1 ports meet logic with no buffer or pad between: tx_rst_n
    FAIL  goals        0 of 1 items passed
          fail die_area_um2: 11677 (at most 11600)
    PASS  slack        54 of 54 items passed
    PASS  mutants      2 of 2 items passed

The same build also showed why the top's request paths were short: every request output
carried three or four hold buffers (``runs/top_setup.rst``).

Request outputs in shift
------------------------

In shift the tester's clock reaches the partition at its scan clock input, which clocks the
PHY domains through their scan multiplexers, and at its core clock input from the top's scan
multiplexer. The constraints named both one clock, so every port counted from the mean
arrival over all registers. The 7,000 receive flip-flops outweigh the core's, and the mean
(about 212 ps at SS) stood 80 to 100 ps behind the request registers. Hold repair padded each
request output to reach it.

At the top the request outputs are captured by the ingress registers, which sit on the core
tree at the partition's core insertion. The constraints now give the core clock input a clock
of its own in shift (``scan_core_clk``, in the flow's file and the shift mode's), and the
core-side ports count from its mean. The scan ports and the PHY-side inputs keep the scan
clock's. The sign-off's configuration lists the two clocks as related, since one tester clock
drives both.

Port buffers
------------

Repair at the clock tree stage took out the two buffers behind ``tx_rst_n`` and put its
four clock multiplexer flip-flops on the port. The top already held the nets between its ports
and their buffers (dont_touch) and checked them at every stage. The partition does the same
now, from ``flow/lib/port_buffers.tcl``, from placement on. The check fails on the failing
build's final database (``1 ports without a buffer of their own, such as tx_rst_n``) and passes
on the present builds of both levels.

Outline
-------

The floorplan sized the core from the synthesized cell area at 54% utilization. The queue
credit logic added enough area for one more row, 275 rows and 11,677 um2. The core now keeps
the outline of RTL freeze, 274 rows of 2,740 sites (11,595 um2 of die), at 54.3% utilization.

Results
-------

Flow reports of the final databases (SS with derates, FF hold):

.. list-table::
   :header-rows: 1

   * - figure
     - before (commit ef4f13d)
     - after (build of commit 659efaa)
   * - die area (um2)
     - 11,677
     - 11,595
   * - design area (um2)
     - 6,960
     - 6,795
   * - hold cells in the final netlist
     - 6,526
     - 4,623
   * - ``req_data[28]`` clock to output in the slow view, least load (ps)
     - 361.5
     - 238.6
   * - core_clk setup at SS (ps)
     - +31.9
     - +69.2
   * - core_clk hold at FF (ps)
     - +13.9
     - +14.2
   * - scan clock hold at FF (ps)
     - (one clock)
     - +9.8 (scan_clk), +14.2 (scan_core_clk)
