Protocol fixes of the first full pass
=====================================

Three weaknesses found in the first full sign-off pass were each given a testbench case
that failed on the RTL of 9f743b6, then fixed in the RTL. The design review lists
them as P2 to P4.

Cause and fix
-------------

Replay requests take no credit. While a port's transmit side is held in reset its error
slot cannot empty, and each further replay request outside the window waited at the
ingress head, so the ingress and the request FIFO filled and a burst of them was dropped.
The replay controller now takes every request at once and merges a rejected one into a
waiting error entry. The message model checks the merge (``link_replay_merge``) and finds
the overflow without it (``link_replay_waits``).

The packer sent a credit burst only when the credit word differed from the last one sent.
A core reset that left the word at zero therefore waited for the keepalive age before the
host saw the reset end. The packer now forgets the last word sent while ``core_ready`` is
low.

The receive clock stops in reset, so the alignment flags of the last words before it stayed
in the lane buffers and made run starts at the third and fourth edge after the release.
The reset synchronizer's two edges now clear every flag behind the first.

.. list-table::
   :header-rows: 1

   * - run
     - before (9f743b6 with the new tests)
     - after (7dfedac)
   * - +test=replay
     - ``BENCH FAIL after the blocked replays: ports 0001 not quiet after 4000 core cycles``
       (2 of 40 requests never answered)
     - pass, 40 requests answered by 1 error burst, no burst dropped
   * - +test=resets
     - ``BENCH FAIL port 0: no credit burst within 40 cycles of a core reset with the credit
       word zero before and after it``
     - pass, first credit bursts 10 cycles after the reset, first result 10.7 to 11.3
       cycles after its engine
   * - +test=deskew
     - ``BENCH FAIL port 0: go-back-N from next_seq 128, the model expects 140``
       (15 of 16 resets inside an alignment run lost the next burst)
     - pass, 16 of 16
   * - bench, 12 runs (tb/run.sh, seed 1)
     - 12 pass, 22.5 s (9f743b6, before the new cases)
     - 12 pass, 20.1 s; resets, replay and deskew also pass with seeds 2 and 3

Sign-off checks
---------------

``signoff run --only bench,coverage,mutants -j 1 signoff/lle_port.toml`` on 7dfedac:

.. code-block:: text

   PASS  bench        20 of 20 items passed, 588 s
   PASS  coverage     4 of 4 items passed, 593 s
   PASS  mutants      2 of 2 items passed, 1780 s
         note: survivor 107 (control): rtl/lle_tx_pack.sv:233: bit 0 of a constant inverted
         in 'if (tx_rst) begin', in the logic of u_tx_pack.credit_age_q

The partition's mutants are caught as before, 26 of 30 and 19 of 20 in control logic. The
four survivors of the whole draw are those already listed for class 7. The control
survivor makes the credit age start at 1 after a transmit reset. The age decides a beat
only when it reaches 239 before the first credit burst after the reset, which needs the
core side to be held in reset that long. The result FIFO is held empty by the same core
reset, so when ``core_ready`` rises both the keepalive and the unsent credit word choose
a credit burst, the burst clears the age, and the lanes carry the same beats. No test at
the ports can tell the mutant apart. Whether the same mutant survived the draw of 9f743b6
was not checked.

The same checks on ``signoff/lle_top.toml`` (``-j 2``):

.. code-block:: text

   PASS  bench        32 of 32 items passed, 349 s
   PASS  coverage     4 of 4 items passed, 358 s
   PASS  mutants      2 of 2 items passed, 1591 s

The top catches 28 of 30 and 18 of 20 in control logic, with the four survivors already
listed for class 7. No mutant of either draw lies on a line that these fixes changed.

The partition's equivalence flow (``make equiv-port``, synthesis to global placement, 29,971
cells) proved the netlist of global placement equal to the RTL of 7dfedac.
