Mutant survivors
================

The sign-off's mutant check passed at both levels on commit 9f743b6, but left survivors:
four of 30 at the partition and one of 20 in its control logic, two of 30 and two of 20 at
the top. Each was answered with a test, written from the change that the check reports,
seen to fail on a copy of the RTL with that change made by hand and to pass on the RTL. The
RTL is unchanged. The implementation plan (Mutants) gives the tests and the proof for the one
equivalent survivor.

Survivors before
----------------

Partial runs ``signoff run --only mutants -j 2`` on commit 9f743b6, run folders
``so-port`` and ``so-top``:

.. code-block:: text

   survivor 9 (all): rtl/lle_rst_sync.sv:17: u_credit_cdc.u_released_sync.clk inverted at pin CLK of u_tx_rst_sync.stage1_q
   survivor 12 (all): rtl/lle_rsp_cdc.sv:74: u_rsp_cdc.wr_error_q stuck at 0 in '!wr_started_q || wr_error_q', in the logic of u_rsp_cdc.wr_entry
   survivor 27 (all): rtl/lle_sync.sv:15: bit 2 of a constant inverted in 'if (rst) begin', in the logic of u_rsp_cdc.u_wr_sync.stage2_q (Yosys's $mux, pin A, bit 2 of 8)
   survivor 31 (all): rtl/lle_clkmux.sv:72: u_tx_clkmux.clk_half inverted at pin A of u_tx_clkmux.u_half_clk_inv
   survivor 107 (control): rtl/lle_tx_pack.sv:233: bit 0 of a constant inverted in 'if (tx_rst) begin', in the logic of u_tx_pack.credit_age_q (Yosys's $mux, pin B, bit 0 of 8)

   survivor 14 (all): rtl/lle_sync.sv:14: u_port1.u_req_cdc.u_read_sync.stage2_q[0] stuck at 0 (Yosys's $dff, pin Q, bit 0 of 5)
   survivor 25 (all): rtl/lle_rx_unpack.sv:115: u_port3.u_rx_unpack.header_cross stuck at 0
   survivor 99 (control): rtl/lle_tx_pack.sv:208: 'phase_q == PHASE_DATA' stuck at 0 in 'phase_q == PHASE_DATA && rest_q[0]', in the logic of u_port2.u_tx_pack.abort
   survivor 111 (control): rtl/lle_req_out.sv:44: '!pass' stuck at 0, in the logic of u_port1.u_req_out.fifo_pop

Survivor 107 was not among the partition's survivors listed before this pass; the draw is
the same, and it survived the earlier runs as well (19 of 20 in control logic).

Cause and tests
---------------

No run restarted a transmit domain in a way that shows the edge of its first register, no
run cut a result burst at a core reset in a way the host checks, no run gave a port three
overruns from the last data beat, and the stalls filled the request FIFOs only a few times.
The bench now does each of these, in functions of its own called at the end of existing
runs, since the sign-off takes at most twelve runs and the bench has twelve.

.. list-table::
   :header-rows: 1

   * - survivor
     - test (commit)
     - on the mutant
   * - 9, 31
     - ``+test=halfrate``, transmit restarts of port 0 (a64913a)
     - first alignment beat on PHY edge 6 (9) and 8 (31), 7 expected
   * - 31
     - ``tests/clkmux/run.sh --rtl`` on the module (0bc9d1f)
     - 131 errors, ``clk_half`` on ``clk_out`` after up to 6588 ps, bound 6302 ps
   * - 27
     - ``tests/unit/cdc_reset/run.sh --test pulse`` (6feb7cd)
     - free result entries counted up to 17 (also with ``--no-assertions``); ``--test fifo`` passes
   * - 107
     - ``tests/unit/tx_pack/run.sh``, credit age check (3e57d83)
     - credit burst 238 beats after the last one while a result waited (half, half_short)
   * - 25
     - ``+test=crc``, overruns from the last data beat (4c8f0ae)
     - an engine gets a request that was never accepted
   * - 99
     - ``+test=resets``, bursts cut by core resets (4c8f0ae)
     - a data beat on the first transmit edge after the core reset began, two to come
   * - 14
     - ``+test=stalls``, twelve full FIFO stalls (b3740a7)
     - the host's go-back-N starts inside a burst whose first requests were taken
   * - 12
     - none: equivalent at the ports (implementation plan, Mutants)
     -
   * - 111
     - none
     - the bench passes on it

The bench's twelve runs take 35.9 s together at commit b3740a7 (26.6 s before the stall
test), against 40 s.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - level
     - commit, run folder
     - all modules
     - control logic
     - survivors
   * - ``lle_port``
     - 9f743b6, ``so-port``
     - 26 of 30 (86.7%)
     - 19 of 20 (95%)
     - 9, 12, 27, 31, 107
   * - ``lle_port``
     - b3740a7, ``so-port-after``
     - 28 of 30 (93.3%)
     - 19 of 20 (95%)
     - 12, 27, 107
   * - ``lle_top``
     - 9f743b6, ``so-top``
     - 28 of 30 (93.3%)
     - 18 of 20 (90%)
     - 14, 25, 99, 111
   * - ``lle_top``
     - b3740a7, ``so-top-after``
     - 30 of 30 (100%)
     - 19 of 20 (95%)
     - 111

Still open
----------

Three of the partition's survivors stay in the sign-off's count because only the bench
counts there. Survivor 12 changes no output. Survivor 27 needs a core reset at the
partition's pin that ends before the next core edge, which the top's synchronizer never
passes, and survivor 107 needs the packer's state to tell a keepalive from a credit burst
chosen for want of a result; the unit tests above kill both. Survivor 111 at the top has no
test: a request that fails the sequence check waits for a credit before it leaves the FIFO,
which only a model of the FIFO's room would notice.

The ``pulse`` test fails in the four-state simulator on three assertions of
``lle_credit_cdc`` at the second core edge of every pulse (implementation plan, Mutants), so it is
not in ``run.sh``'s default list or CI.

The bench's jitter build (``tests/unit/cdc_reset/bench_jitter.sh --seeds 1 2``) passes
``+test=resets``, ``+test=crc`` and ``+test=stalls`` and fails ``+test=halfrate``, with and
without ``+sync_jitter``: the first alignment beat after a release in a low phase comes on
PHY edge 6, where the bench and the sign-off see 8. That build takes the kit's own cell
models in place of the project's (``tests/models``), and the difference was not traced.

The transmit restarts run on port 0 only, at half rate. The monitor of cut bursts saw no
cut on port 3 in ``+test=resets`` (4, 3, 3 and 0 on ports 0 to 3).
