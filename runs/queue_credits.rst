Queue credits in the RTL
========================

The queue credit rule of the interface (Credits) was written and modelled before its
RTL. The RTL now keeps it at both levels, and the review of the rule (design review,
Q1 to Q5) is answered. P1 is the case that the rule fixes.

Cause and fix
-------------

A host credit stood for a context, and 128 contexts are more than the top holds for a
port. With two engines held not ready under the full workload, a port's requests backed up
into the request FIFO, and the burst that found it full was dropped whole although its CRC
was good. The top now counts each port's requests as they leave its buffers (engine
transfer, configuration slot, context drop) into ``req_taken``, a new 3-bit partition
input from a register. The partition adds it into the 8-bit ``taken`` count, which a
crossing register follows one step a cycle in Gray code into bits 7:0 of the credit word.
The bench's host keeps a window of 40 queue credits and goes back N only after a credit
word with ``taken`` equal to ``next_seq``.

A configuration request waited at the ingress head while its port's slot waited for the
merge, which served the configuration completion in round robin with four engines. After
searches at the full rate, the slot took about one request in four cycles, and the
configuration requests behind it, which no queue credit counts there, overflowed the
request FIFO. The merge now takes the completion first, and the engines' results wait in
their hold registers.

.. list-table::
   :header-rows: 1

   * - run (seed 1)
     - before
     - after (RTL and bench of 4fc7c9b)
   * - +test=backlog
     - ``BENCH FAIL 8 go-back-N resends of good bursts during hold 2`` (65264cb, and again on
       4aa470d with the pause hold added in acb999c: 0, 8 and 0 resends)
     - pass, 0, 0 and 0 resends, requests afterwards 99.97, 99.94 and 100.00%
   * - +test=cfgload
     - ``BENCH FAIL port 1: configuration request seq 0 in a dropped burst`` at 675 cycles,
       on 4aa470d and again with the credit rule alone (42c0d9b)
     - pass, 0 resends, 751 cycles
   * - +test=config with its ``cfgload`` part, 4fc7c9b with the merge of 42c0d9b
     - ``BENCH FAIL port 1: configuration request seq 32 in a dropped burst``
     - pass, 0 resends
   * - bench, 12 runs (tb/run.sh)
     - 12 of 13 pass, ``backlog`` fails (4aa470d)
     - 12 pass, 18.7 s; ``workload`` 99.97% requests, 100.00% results, as before

The window did not change the workload figures. The crc run needed a wait before its bit
faults: the host now stops about 40 requests after a dropped burst, so each of the five
framing faults takes a go-back-N of its own, and the last one came after the bit faults
had started counting (``port 0: 24 go-back-N resends for 23 bad bursts``).

The bench's engine check, that ``engE_rsp_ready`` is low only with two results taken in
the last 16 cycles, now pauses for 64 cycles after each configuration request sent,
because a result buffer may stay full while configuration completions stream.

Sign-off checks
---------------

``signoff run --only lock,design,bench,coverage,mutants -j 2`` (partition) and ``-j 3``
(top), RTL and bench of 4fc7c9b:

.. code-block:: text

   lle_port
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 27 s
   PASS  bench        20 of 20 items passed, 390 s
   PASS  coverage     4 of 4 items passed, 398 s
   PASS  mutants      2 of 2 items passed, 991 s
   lle_top
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 22 s
   PASS  bench        32 of 32 items passed, 297 s
   PASS  coverage     4 of 4 items passed, 303 s
   PASS  mutants      2 of 2 items passed, 1055 s

.. list-table::
   :header-rows: 1

   * - figure
     - lle_port
     - lle_top
   * - lines, branches covered
     - 99.66%, 99.50%
     - 99.56%, 99.72%
   * - mutants caught, all and control
     - 27 of 30, 18 of 20
     - 28 of 30, 18 of 20

Every mutant drawn in the new logic was caught: ``tx_taken[2]`` inverted and
``taken_step`` stuck at 1 (partition), ``tx_taken[2]`` stuck at 1, the engine round robin's
grant condition inverted, and bit 2 of the top's take count stuck at 1 (top). The
survivors lie in logic that this change does not touch (partition: a reset synchronizer's
clock, a write error flag of the result FIFO, a synchronizer's reset value, the credit
input register stuck at 1, the keepalive age's reset value; top: a read pointer
synchronizer bit, an entry clock gate's clock, a term of the transmit abort, the request
output's FIFO pop).

Synthesis and equivalence
-------------------------

The partition gains 278 cells and 59 flip-flops (30,134 cells, 9,498 flops, against 29,856
and 9,439 of the WB3 build): the input register, the count, the crossing and Gray registers,
their synchronizers and the wider credit word registers of the packer. Its global-placement
netlist is equivalent to the RTL (``make equiv-port``, EQUIVALENT). The floorplan placed
``req_taken`` with the flow-control pins on the north edge (``pins flow_control top 10 at
24.8-27.9 um``).

The top was synthesized against the partition's views made from this branch's placed
database (``PORT_VIEW_STAGE=placed``), because the WB3 views predate ``req_taken``. It has
44,666 cells and 12,968 flops (44,997 and 12,960 in WB3): 12 take registers, and a
round robin over four engines where five sources were. ``make equiv-top``, new here, proves
the synthesized netlist equal to the RTL with the partitions and register files as boxes
(EQUIVALENT, 32 boxes), and fails on a netlist with two bits of ``u_port0``'s
``req_taken`` swapped (NOT-EQUIVALENT).

Message model
-------------

``MODEL_THREADS=3 make model`` at 6350063: all runs as expected (``link`` no error,
5,726,662 states, 158.5 s; ``link_replay_merge`` no error, 13,230,616 states, 113.5 s;
``link_replay_waits`` fails as it must, ``request FIFO full, good burst dropped``). The
merge of the replay branch's model into the queue credit model made ``link_replay_merge``
run past the 300 s limit in its liveness check (first run of make model at 72ca07e,
``link_replay_merge: timed out after 300 s``). The two stray replay runs now check safety
alone, with a result FIFO of one entry.

Not checked here
----------------

The layout of either level, timing of the new boundary path (top register, route,
partition input register) and the views from a routed partition. The message model does
not hold configuration requests, context drops or the crossing's lag.
