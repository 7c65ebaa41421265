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
floorplan DEF of a clean build of commit 2e60627's flow at 0.5 um a pixel: the four
partitions `u_port0` to `u_port3` (blue) along the PHY edge at the bottom, with their lane
pins below them, the 28 register files (green) in the band above, and the engine, scan and
control pins on the top edge. `doc/images/lle_top_routed.png` and
`doc/images/lle_port_routed.png` show the routed top and partition.

## Status

The design is not signed off. This pass ran the whole top sign-off on the clean-route flow
and built the closure changes together; no build of one commit has yet passed at both
levels.

- Whole top sign-off on a clean build of commit 2e60627's flow (configuration of 9f743b6,
  `runs/signoff_lle_top.txt`): SIGNOFF FAIL, 25 checks passed. Routing and DRC pass; they
  failed only on their pending rows, which nothing failed under and which are removed.
  Levels failed because no partition run had judged that build's partition GDS. Open:
  setup -43.7 ps at SS on 16 ends, shift output hold -93.2 ps at SS on 512 transmit lane
  outputs, IR drop 4.51% (VDD) and 4.10% (VSS).
- The partition's last whole run is SIGNOFF PASS on commit 76694e0
  (`runs/signoff_lle_port.txt`). Its constraints and RTL have changed since (lane reference,
  protocol fixes, queue credits), and it has not had a whole run on them.
- Built together (`runs/closure_integration.rst`, build merged-1 of commit 7812813, lane
  reference and clock tree): the top routes clean. The core clock skew across the
  hierarchy passes (88.9 ps at the top, 85.5 ps flat, against 100 ps), the transmit lanes'
  shift output hold passes and flat receive lanes pass. Setup misses by 84.3 ps at SS on
  1,112 ends (sign-off slack check), behind 21,389 hold buffers at global route in front of
  the gated ingress entries, and flat shift setup misses by 1,100.5 ps (`scan_en`).
- The scan enable split, the denser grid over the register files and a clock-gate scan
  stitch each fixed their own figure alone but did not route or close with the others, and
  were taken back (records in `runs/flat_shift.rst`, `runs/top_ir.rst`,
  `runs/closure_integration.rst`).
- RTL after the freeze, each change with a failing test as its reason
  (`runs/protocol_fixes.rst`, `runs/queue_credits.rst`, `doc/design_review.rst` rows P1 to
  P4, Q1 to Q5): replay requests merge into a waiting error entry, the first credit word
  follows a core reset at once, the deskew flush clears on the reset, and queue credits
  (the partition input `req_taken`, credit word bits 7:0) keep a good burst from being
  dropped when engines stall. An independent review of the credit rule found five faults,
  all fixed. The queue-credit RTL (from commit f4970e2) has had no layout build: merged-1
  predates it.
- Mutants (`runs/mutants.rst`): partition 28 of 30 and 19 of 20, top 30 of 30 and 19 of 20
  on b3740a7; the queue-credit RTL drew 27 of 30 and 18 of 20 at the partition, 28 of 30
  and 18 of 20 at the top (`runs/queue_credits.rst`), every mutant in the new logic caught.
  Survivors with their tests or proofs are listed in `runs/mutants.rst`. The bench's full
  FIFO stalls, which kill one of them, were changed to a host that ignores the queue window
  after both were merged, and the mutant check has not been run again since.

`make ci` passed on commit 8431c1e in a fresh clone with an empty home folder (17 passed,
0 failed, 22 min). The commits after it change only the README, a model comment and
`doc/integration.rst`, which CI does not run. Every open sign-off item, with its figure and
cause, is in `signoff/pending`.

| target (specification) | measured | run, commit |
|---|---|---|
| Workload request and result rate at least 99% | 99.97% and 100.00% | sign-off bench, `+test=workload`, 2e60627 build, configuration 9f743b6 |
| Coverage 90% of lines and branches | partition 99.66% and 99.50%, top 99.56% and 99.72% (queue-credit RTL) | `signoff run --only coverage`, runs/queue_credits.rst |
| Mutants: 85% of 30, 70% of 20 in control logic | partition 28 of 30, 19 of 20; top 30 of 30, 19 of 20 | `signoff run --only mutants`, b3740a7 |
| Partition setup and hold, every mode | +40.1 ps at SS, +12.7 ps at FF (full, half); +627.7 ps shift | `signoff run --only slack,electrical,sdc`, e571302 (runs/lanes.rst) |
| Top setup (SS, routed) | -43.7 ps (16 ends) on 2e60627; -84.3 ps (1,112 ends) on 7812813 | whole top run; `--only slack` on merged-1 |
| Top output hold in shift | -93.2 ps at SS (512 lanes) on 2e60627; -35.3 ps at FF (43 ends, `scan_out[95]`) on 7812813; +17.3 ps at FF, +55.6 ps at TT, +114.0 ps at SS with the scan output pads | as above; `--only slack` on merged-1's route with the ECO of dcf30f5 (runs/top_shift_hold.rst) |
| Flat timing (SS setup, FF hold) | core -87.6 ps, receive lanes +89.0 ps, shift -1,100.5 ps; hold receive lanes +11.5 ps, shift -26.5 ps | `make targets TARGET_STAGE=final`, 7812813 |
| core_clk skew 100 ps, insertion 600 ps across the hierarchy (SS) | 88.9 ps top, 85.5 ps flat; 428.9 ps | `scripts/clock_tree.tcl`, 7812813 |
| Port clock skew 80 ps, insertion 350 ps (SS) | 65.3 ps and 336.1 ps at the top pins, 38.8 ps and 306.6 ps flat, 28.9 ps and 288.9 ps in the partition | `scripts/clock_tree.tcl`, 7812813 |
| Static IR drop 3% per rail (2% top, 1% partition) | top 4.51% (VDD), 4.10% (VSS), missed; partition 0.40% | whole top run, 2e60627 build; partition run, 76694e0 |
| Routing and DRC, no class beyond a stock block's | pass (DRC on 234 of 1,170 windows, as the sign-off draws them) | whole top run, 2e60627 build |
| SLVT at most 32% of cells | 0% (RVT and LVT only) | `scripts/targets.py`, 76694e0 |
| Die outline at RTL freeze | partition 11,595 um2 (goal 11,600); top 111,967 um2 (goal 112,000) | partition run 76694e0; whole top run, 2e60627 build |
| Channels between partitions at most 12 um | 11.880 um | `scripts/targets.py`, 76694e0 |
| Scan shift through every chain | PASS at both levels | `scripts/scan_shift.py`, 76694e0 |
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
