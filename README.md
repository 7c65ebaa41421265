# Tulcana-LLE

Tulcana-LLE is the four-port lookup-link endpoint of a network search processor, built in
ASAP7 at 1.125 GHz. Each port partition (`lle_port`, placed four times) deskews 8 PHY lanes,
checks the burst CRC-24 and unpacks requests of 2 to 9 key segments, which cross to the core
clock. The top (`lle_top`) queues them for four search engines in 20 two-port macros, puts
the results back in request order in per-port reorder buffers, keeps the last 128 results of
each port for replay, and returns them through each partition's 4 transmit lanes. The block
has three timing modes: full rate, half rate and scan shift.

![Top floorplan](doc/images/lle_top_floorplan.png)

The picture is the top's floorplan (647 x 173 um), drawn by `flow/lib/picture.tcl` from the
floorplan DEF of build final (commit abe26a4) at 0.5 um a pixel: the four
partitions `u_port0` to `u_port3` (blue) along the PHY edge at the bottom, with their lane
pins below them, the 28 register files (green) in the band above, and the engine, scan and
control pins on the top edge. `doc/images/lle_top_routed.png` and
`doc/images/lle_port_routed.png` show the routed top (build final) and partition.

## Status

The design is not signed off. Both levels were built from one commit (build final, flow of
commit abe26a4, `runs/closure_second_pass.rst`), each from synthesis, and judged by the
sign-off command:

- Partition: whole run SIGNOFF PASS, 27 checks passed (`runs/signoff_lle_port.txt`).
- Partition again, on a new machine: the flow of commit 26cfa2b from an empty build folder
  (`make handoff-port PORT_VIEW_STAGE=final THREADS=8`) and `signoff run --record -j 6`
  (22 minutes 39 seconds) gave SIGNOFF PASS, 27 checks passed, with the same figures (setup
  +43.4 ps, hold +10.1 ps, die 11,595 um2, 28.067 mW).
- The third IR pass (`runs/top_ir.rst`, "Third pass") rebuilt the dense grid on this flow;
  its top route left 93 violations in port 2's channel, so the flow keeps its grid and the
  drop stays open.
- Top: whole run SIGNOFF FAIL, 26 checks passed (`runs/signoff_lle_top.txt`). Its slack
  check passed every timing item at every corner in full, half and shift (setup +27.2 ps at
  SS, hold +5.8 ps at FF), and failed only on the pending setup row, under which nothing
  fails any more (the row is removed). Levels failed: the partition's run of the same GDS
  was still going when the top's run started, and the check did not find it; `--only
  levels` afterwards passed. The DRC check found one marker of a rule that stock blocks do
  not break (V0.M1.AUX.3, an M1 patch over a V0 cut), which the partition had met and cured
  by routing from M2 up. The top now routes from M2 up as well: on build m2 (commit
  e90c18f, build final rerouted) the sign-off's DRC and slack checks passed (`--only
  drc,slack`), and the whole run has not been repeated on it. Every other check passed,
  routing, clocks, exceptions and LVS among them.
- Open at the top: static IR drop, 4.505% (VDD) and 4.12% (VSS) against the top's 2% in the
  run on build final, worst at the engine queue register files, as on the flow's earlier
  builds (4.51% and 4.10% on commit 2e60627's flow). A new
  grid (branch `ir2`, commit 3b95839, `runs/top_ir.rst`) reads 1.80% and 1.69% on its routed
  layout by the sign-off's method, but its detailed route left one M4 short between port 2's
  reorder and replay buffers, so it is not in the flow.
- Open in the project's own flat timing: shift setup -469.7 ps at SS (`scan_en` into the
  partitions' scan enables) and shift hold -10.4 ps at FF (engine outputs). Full and half
  pass flat, as do the clock tree, SLVT, utilization and channel scripts.

This pass found why the top's setup had missed: the global route's incremental repair
detoured the clock trunks and read up to 200 ps of false skew into the gated ingress
branches, and hold repair then put in 21,389 buffers (`runs/top_global_route.rst`). With
repair from fresh routes the top takes 2,744. The partition's core-side ports now count
from its core registers in shift, its port buffers are held, and it keeps its outline of
RTL freeze (`runs/port_shift_reference.rst`). The scan outputs are padded for shift hold
(`runs/top_shift_hold.rst`). The RTL is unchanged in this pass.

`make ci` passed on commit 988e03b in a fresh clone with an empty home folder (17 passed,
0 failed, 19 min), as it had on 5af902d. The commits after it change only the README. Every open
sign-off item, with its figure and cause, is in `signoff/pending`.

| target (specification) | measured | run, commit |
|---|---|---|
| Workload request and result rate at least 99% | 99.97% and 100.00% (partition); top bench passed (32 of 32 items) | whole partition run and top run, build final |
| Coverage 90% of lines and branches | passed at both levels | whole partition run and top run, build final |
| Mutants: 85% of 30, 70% of 20 in control logic | passed at both levels | whole partition run and top run, build final |
| Partition setup and hold, every mode | passed (54 of 54 items), setup +43.4 ps at SS, hold +10.1 ps at FF | whole partition run, build final |
| Top setup and hold, every mode | passed (63 of 63 timing items), setup +27.2 ps at SS, hold +5.8 ps at FF, shift output hold included | top run's slack check, build final |
| Flat timing (SS setup, FF hold) | full and half: setup +12.5 ps, hold +5.0 ps; shift: setup -469.7 ps, hold -10.4 ps | `make targets TARGET_STAGE=final`, build final |
| core_clk skew 100 ps, insertion 600 ps across the hierarchy (SS) | 82.0 ps top, 80.1 ps flat (shift); 398.7 ps | `scripts/clock_tree.tcl`, build final |
| Port clock skew 80 ps, insertion 350 ps (SS) | 61.4 ps and 324.2 ps at the top pins, 28.7 ps and 293.7 ps flat, 28.1 ps and 275.7 ps in the partition | `scripts/clock_tree.tcl`, build final |
| Static IR drop 3% per rail (2% top, 1% partition) | partition passed; top 4.505% (VDD), 4.12% (VSS), missed | whole partition run and top run, build final |
| Routing and DRC, no class beyond a stock block's | partition passed; top: routes clean, DRC one V0.M1.AUX.3 marker on build final, DRC passed on build m2 | whole partition run, build final; top run, build final; `--only drc,slack`, build m2 |
| SLVT at most 32% of cells | 0% (RVT and LVT only) | `scripts/targets.py`, build final |
| Die outline at RTL freeze | partition 11,595 um2 (goal 11,600); top 111,967 um2 (goal 112,000) | whole partition run, build final; top floorplan, build final |
| Channels between partitions at most 12 um | 11.880 um | `scripts/targets.py`, build final |
| Partition utilization at the floorplan 54% | 54.31% | `scripts/targets.py`, build final |
| Scan shift through every chain | PASS at both levels (24 chains in the partition, 128 at the top) | `scripts/scan_shift.py`, build final |
| Mux simulation: no pulse under 444.444 ps over 1,000 selects | shortest 444.446 ps | `tests/clkmux/run.sh --seed 1`, f7d917d |

Both levels are larger than planned. `doc/plan.rst` (Levels and units) gives cells by unit
and why they differ from the first estimate. The register-file macros have typical-only,
abstract views, so figures that depend on them are estimates.

## Tools

The project needs the installed sign-off command `signoff`, which is the project's sign-off
(only SIGNOFF PASS counts), and the synthesis, place-and-route, simulation and equivalence
tools that `tools/README.rst` names with their versions and the steps they run. OpenROAD
draws the layout pictures, Verilator runs the bench where the sign-off does, and the
protocol models need the Debian package `rumur`.

## Use

| command | what it does |
|---|---|
| `make ci` | every check of a landing (`scripts/ci.sh`): sign-off lock, design, bench, coverage and mutants (bench and coverage at both levels), the unit tests, the cell-model, random-start and crossing reset checks, the mux simulation, the four-state reset check, the partition's flow through global placement with its floorplan and scan check, equivalence of that netlist, and the early sign-off of both levels |
| `make place-port`, `make report-port` | partition synthesis, floorplan, placement and per-mode timing |
| `make place-top`, `make report-top` | the top, on the placed partition's views |
| `make bench` | the testbench runs |
| `make model` | the Murphi protocol models (outside CI) |
| `make handoff-port`, `make final-top` | each level from its RTL to GDS, views and hand-off |
| `make units`, `make layout-cells` | cells, flip-flops and area of every unit synthesized alone against each level's flat synthesis, and the cells that layout added by step (`doc/plan.rst`, Levels and units) |
| `make signoff` | both levels to GDS, the sign-off command on each, then the scan shift simulation and the own target checks on the routed netlists |

The test command is `make ci`. `build/` is where everything is built; it is not committed.

## Hand-off

`make handoff` writes the views that chip integration takes from each level into
`build/lle_port/handoff` and `build/lle_top/handoff`, and `make signoff` writes them too.
Every view comes from the level's final database, the one whose DEF and GDS the sign-off
judges, and a view that fails to build or to read back fails the target.

| file | content |
|---|---|
| `LEVEL.gds` | layout (the top's with the partition's GDS merged in, the register files empty) |
| `LEVEL.lef` | abstract |
| `LEVEL.v` | final netlist, without fillers |
| `LEVEL.slow.lib`, `LEVEL.typical.lib`, `LEVEL.fast.lib` | timing views at SS, TT and FF |
| `LEVEL.slow.spef`, `LEVEL.typical.spef`, `LEVEL.fast.spef` | extracted parasitics of each corner |
| `LEVEL.full.sdc`, `LEVEL.half.sdc`, `LEVEL.shift.sdc` | each mode's constraints as the timer resolves them on the final layout |
| `MANIFEST` | the commit, the database, the stage and script of each view, and the SHA-256 of every file |

Each timing view is written in a session of its own with only its corner loaded, from
constraints without drivers, derates or uncertainty (`constraints/lle_port.view.sdc`,
`constraints/lle_top.view.sdc`). With several corners loaded every view would get the slow
corner's clock-to-output, and a driving cell would be counted into every arc. ASAP7 has one
set of extraction rules, so a level's three SPEF files differ only in rounding.

The partition's abstract, timing views and parasitics are copies of `build/lle_port/views`,
the files that the top was built on and that the top's sign-off reads. The top's hand-off
fails unless the stamp of every top stage holds their hashes. Before a manifest is written,
`flow/read_handoff.tcl` reads the level back: the netlist on the kit's and the macros' views,
the abstract's and each timing view's pins against the netlist's ports, each SPEF onto the
netlist and each mode's constraints, in which every name must be found.
`sha256sum -c MANIFEST` in a hand-off folder checks its files. The rules are in
`flow/handoff.mk`.

## Documents

- `doc/plan.rst`: the plan, which is the specification with its floorplan, clocking, budgets
  and derivations.
- `doc/modes.rst`: skew, insertion and crossings in each mode, as measured so far.
- `doc/interface.rst`: ports, registers, link formats and the outcome of every conflict.
- `doc/design_review.rst`: the review of the plan and the faults the models found.
- `runs/`: the table of runs and a record of each run that decided something.
- `signoff/pending`: every open sign-off item with its figure.
