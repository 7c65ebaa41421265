Top: hold of the scan outputs in shift
======================================

The top's slack check in shift missed output hold on the scan outputs whose chains end in a
partition's PHY clock domain. The flow now pads them on the routed database, and the ECO
puts the pads in. Every build below starts from the same routed database, ``route.odb`` and
``route.spef`` of build merged-1 (commit 7812813, ``runs/closure_integration.rst``), and
only the ECO was run again.

Failing paths
-------------

The sign-off's slack check on merged-1's final database (``--only slack``, run so-main2, items of
``report.json``)::

   output_hold/shift/SS pass -> 0.021595 ns (at least 0), u_port3/scan_out[23] to scan_out[95]
   output_hold/shift/TT fail -> -0.013766 ns (at least 0), u_port3/scan_out[23] to scan_out[95]; 4 of 1940 endpoints miss, by 0.02619 ns in all
   output_hold/shift/FF fail -> -0.035333 ns (at least 0), u_port3/scan_out[23] to scan_out[95]; 43 of 1940 endpoints miss, by 0.5508 ns in all

The worst path at FF, lines from ``timing/shift/FF/hold.rpt`` (ns)::

                       0.0059    0.0003    0.0112 ^ u_port3/rx_clk_full (lle_port)
        1    2.7825    0.0119    0.2112    0.2224 ^ u_port3/scan_out[23] (lle_port)
                       0.0193    0.0006    0.2769 ^ scan_out[95] (out)
                       0.0186    0.0014    0.3042 ^ u_result_route.g_engine[1].entry[0][58]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
                                 0.0080    0.3122   clock uncertainty
                                          -0.0353   slack (VIOLATED)

Every failing end is a partition's scan output (``scan_out[0]`` to ``scan_out[95]``). The
top's own chains (``scan_out[96]`` to ``scan_out[127]``) had 48.4 ps or more even by the
router's stricter reading below.

Cause
-----

In shift the tester drives the scan clock on the PHY clock pins too, so a chain that ends
in a partition's receive or transmit domain is launched, through the partition's view, from
its PHY clock pin. At FF that output leaves ``u_port3`` 211 ps after the pin. The scan
outputs count from the mean scan clock arrival at the top's registers (``at_mean_arrival``),
behind the core tree, 304 ps at FF. The flow's own constraints
(``constraints/lle_top.flow.sdc``) take the PHY clocks as functional clocks, physically
exclusive with the scan clock, so no stage timed these paths and no repair padded them.

Fix
---

``flow/lle_top/shift_hold.tcl`` reads the routed database and its parasitics with
``constraints/lle_top.shift.sdc`` at FF, where this hold is tightest. For each scan output
whose hold slack is under 10 ps it puts a ``BUFx2_ASAP7_75t_R`` just ahead of the output's
port buffer, times the output again, and repeats, up to 12 cells an output. The cells are
placed on the port buffer and held with ``set_dont_touch``. It writes one line an output
(``pad_output {scan_out[95]} BUFx2_ASAP7_75t_R 5``) into ``build/lle_top/shift_hold.tcl``,
which the ECO sources before its own repair (``pad_output`` in ``flow/lle_top/pads.tcl``).
The file is made again whenever the content of the routed database, the constraints or the
script changes, every ECO applies it, and a clean ``make final-top`` makes it.
``make check-top-shift-hold``, which ``final-top`` runs, times the final database with the
same script in shift at SS, TT and FF against no margin, and in full mode at SS against the
bound that ``constraints/lle_top.full.sdc`` sets on the scan outputs (one core period).

The router's timer and the sign-off do not agree on this check. The router takes the hold
requirement from the reference register's late clock arrival, the sign-off from its early
one. At the sign-off's reference register (``u_result_route.g_engine[1].entry[0][58]``) the
router reads 299.5 ps early and 343.2 ps late at FF on merged-1, and the sign-off took
304.2 ps. The router's own reference register arrived late at 345.1 ps, and it read the worst
output at -75.1 ps against the sign-off's -35.3 ps. Padded to the router's reading (build
scanhold-1), the worst outputs took 9 cells, and the sign-off then failed the full mode's
bound at SS::

   fail output_setup/full/SS: -0.005316 ns (at least 0), u_port3/scan_out[23] to scan_out[95]; 2 of 1940 endpoints miss, by 0.00607 ns in all
   fail output_setup/half/SS: -0.005316 ns (at least 0), u_port3/scan_out[23] to scan_out[95]; 2 of 1940 endpoints miss, by 0.00607 ns in all

Each cell adds about 11 ps at FF and 28 ps at SS, so a 40 ps surplus at FF costs some 100 ps
of that bound at SS. The script now derates the clock's late paths as its early ones
(``set_timing_derate -late -clock 0.95``) for the hold check. On merged-1's unpadded
database it then reads -42.2 ps at FF on ``scan_out[95]``, about 7 ps below the sign-off,
and the pads fell from 419 to 186.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - merged-1 (7812813)
     - scanhold-1 (router's reading)
     - scanhold-2 (dcf30f5)
   * - pads, outputs padded, most on one output
     - none
     - 419, 76, 9
     - 186, 69, 5
   * - cells new, resized or moved by the ECO
     - 1,361
     - 1,782
     - 1,547
   * - ECO route, violations left
     - 0
     - 0
     - 0
   * - sign-off output hold, shift, SS / TT / FF (ps)
     - +21.6 / -13.8 / -35.3
     - +129.6 / +83.9 / +51.3
     - +114.0 / +55.6 / +17.3
   * - worst scan output hold in shift, flow check, SS / TT / FF (ps)
     - -50.0 / -66.4 / -75.1 (router's reading)
     - +103.4 / +47.0 / +10.7 (router's reading)
     - +93.1 / +41.7 / +10.2
   * - sign-off output setup, full and half, SS (ps)
     - +8.8
     - -5.3 (``scan_out[95]``)
     - +9.7 (``eng3_rsp_ready``); scan outputs +88.0
   * - worst scan output in full mode at SS, flow check (ps)
     - -
     - -9.5
     - +87.7
   * - sign-off hold, full and half, SS / TT / FF (ps)
     - +34.0 / +20.3 / +9.1
     - +34.0 / +20.3 / +9.1
     - +34.0 / +20.3 / +9.1
   * - sign-off hold, shift, FF (ps)
     - +9.0
     - +8.6
     - +8.6
   * - sign-off setup, full and half, SS (ps)
     - -84.3 (1,112 ends)
     - -84.3 (1,111 ends)
     - -85.2 (1,118 ends)

The sign-off figures come from ``signoff run --only slack`` on each final database (runs
so-main2, so-1 and so-2). scanhold-1 was built with the script of dcf30f5 before the derate
was added. On scanhold-1 the worst output hold in shift at SS and TT is the engine
interface's (``eng0_req_data[315]``), which the pads do not touch, so the scan outputs
there had more. On scanhold-2 the worst ends are scan outputs at every corner
(``scan_out[78]``, ``scan_out[57]``, ``scan_out[40]``), and the flow's check read each
7 to 21 ps below the sign-off.

Shift output hold passes at every corner, with 17.3 ps at FF. Hold in full and half mode is
unchanged. Setup at SS in full and half moved from -84.3 ps on 1,112 ends to -85.2 ps on
1,118 ends on the same ingress paths, which the pads do not reach. The ECO's setup repair
and its route took a slightly different course around the 186 new cells, and that miss stays
open as before. Hold in shift at FF fell from 9.0 to 8.6 ps on ``eng1_rsp_valid``, an input
path that the pads do not touch either.

Not checked
-----------

Only the slack check was run. The GDS was not made again, and DRC, LVS, antennas, the
electrical checks and the scan shift simulation were not run on the padded layout. The ECO's
own checks passed (no routing violation, no wiring fault, no antenna violation, placement
legal). merged-1 predates the partition input ``req_taken``, so these databases carry the
RTL of 7812813. The pads' delay at FF rests on the partition's fast view.

Tester inputs in shift
======================

The release run's build (commit 8bd3fca) failed one item of the sign-off's slack check,
on an engine input in shift at FF::

    fail hold/shift/FF: -0.0029 ns (at least 0), eng2_req_ready to u_queue2.req_valid$_SDFFE_PP0P_/D;
    1 of 42619 endpoints miss, by 0.0029 ns in all

Cause
-----

In shift the tester's inputs count from the reference register's clock arrival, as the scan
outputs do. The flow's own mode times the engine inputs from ``core_clk`` only, so its repair
never saw this end in shift, and ``flow/lle_top/shift_hold.tcl`` looked at the scan outputs
alone. Its derate of the late clock paths, which brings the outputs' reference to the
sign-off's early arrival, also shortens the capture clock of an input path, so inputs cannot
be timed under it: the final database read +28.6 ps at FF on the inputs with the derate and
-2.2 ps without it, against the sign-off's -2.9 ps.

Fix
---

``flow/lle_top/shift_hold.tcl`` times every tester input's ends with the mode's own derates,
before the outputs' derate. At the route stage each end under 10 ps gets ``BUFx2`` pads at its
data pin (``pad_input_end`` in ``flow/lle_top/pads.tcl``), written to the ECO's edits like the
output pads, and on the final database every end must meet 0 ps at SS, TT and FF. On the
final database of 8bd3fca (built without the pads) the new check failed as it should:
``shift hold: input end u_queue2.req_valid$_SDFFE_PP0P_/D at -2.2 ps``.

.. list-table:: Top built with the flow of 8bd3fca and with this fix (36f74c2), partition of the same flow
   :header-rows: 1

   * - figure
     - 8bd3fca (release run)
     - 36f74c2
   * - input ends padded at the route stage
     - none
     - 5 (``u_queue2.req_valid``, three ``u_queue2.req_data`` scan inputs, ``u_queue3.front_port[0]``)
   * - flow check, worst input end in shift at FF on the final database
     - -2.2 ps
     - +10.6 ps
   * - sign-off slack check
     - 62 of 63 items, hold/shift/FF -2.9 ps
     - 63 of 63 items, setup +37.3 ps, hold +6.9 ps (``--only slack``)
   * - detailed route and ECO
     - clean
     - clean

Not checked: only the slack check ran on the padded top. Its whole sign-off, the scan shift
simulation and the flat timing of that build were not run.
