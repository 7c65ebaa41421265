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
floorplan DEF of build relE (commit bf78f92) at 0.5 um a pixel: the four
partitions `u_port0` to `u_port3` (blue) along the PHY edge at the bottom, with their lane
pins below them, the 28 register files (green) in the band above, and the engine, scan and
control pins on the top edge. `doc/images/lle_top_routed.png` and
`doc/images/lle_port_routed.png` show the routed top and partition of the same build.

## Status

Release 1.1, the build of commit 3d23741 by its release run (`runs/release.rst`), is the last
release, and the table's rows marked "release 1.1" are its figures. After it the RTL changed
again, for two more link faults (`runs/link_faults_second.rst`): after a change of the
transmit rate select the first beats at the new rate are alignment beats, and the receive
deskew pairs alignment runs that start closer than the lane skew, and relocks on the next run
after a partial alignment beat. So a new layout was built and signed off, build relE of
commit bf78f92 (the steps of `make signoff` run by hand in a fresh clone with an empty build
folder, both sign-offs side by side with `--record`):

- Partition (`lle_port`): SIGNOFF PASS, 27 checks passed, all three modes (slack 54 of 54
  items); excerpt in `runs/signoff_lle_port.txt`, figures in `runs/signoff.csv`.
- Top (`lle_top`): the sign-off was still running when this was written, with every check
  so far passed (22, among them slack 63 of 63 items in all three modes, bench, coverage,
  mutants, DRC, LVS, equivalence and power) and no verdict yet; the top's rows of
  `runs/signoff.csv` are still release 1.1's.
- Scan shift simulation: PASS at both levels.
- Own target checks: flat timing in every mode, SLVT share, partition utilization and
  channels pass; the clock tree check fails (below).
- CI (`.ci/run`, fresh clone of bf78f92, empty home folder): 18 passed, 0 failed, 3,706 s
  beside the sign-offs.
- Nothing is listed in `signoff/pending`.

Open on this commit:

- The own clock tree check fails at the top: core clock skew across the hierarchy 106.8 ps
  at SS in shift and 102.7 ps in full and half, against 100 ps (`scripts/clock_tree.tcl`,
  build relE). The latest sink is `u_port3`'s `core_clk` pin with the partition's own tree
  (428.3 ps), the earliest a top flip-flop (325.6 ps). The flat measurement of the same
  tree, 84.5 ps, passes. Its cause is not yet found; release 1.1 had 86.9 ps.
- The top's mutant check left survivor 15: in `u_port1`'s deskew, one bit of the flag
  clear on a partial beat (`partial && k >= delay_q + 2`) inverted. No test kills it yet.
- `signoff run --release` has not been completed on build relE at either level. Its record check
  compares a release's figures with `runs/signoff.csv`, which must therefore come from this
  build's own `--record` runs first.

Known weaknesses, not failures:

- The register files have typical-only abstract views, so timing, power and drop figures that
  depend on them are estimates (the sign-off says so in its notes).
- The hand-off's read-back prints the parasitic annotation of each SPEF without checking it.
  On this build it reports 707 unannotated drivers in the partition's SPEF and 19 in the
  top's. On release 1.0 (745 and 20) every one was the carry output (`CON`) of a full adder
  cell whose net has no load; they were not listed again on this build, and no check holds
  the read-back to that.
- The top's own hold margin is thin: +4.0 ps at FF.
- The bench's build with the kit's own cell models (`tests/unit/cdc_reset/bench_jitter.sh`)
  fails `+test=resets` and `+test=halfrate`, a listed miss in the plan.
- CI builds the partition only to global placement; the top's flow runs only in `make
  signoff`.

| target (specification) | measured | run |
|---|---|---|
| Workload request and result rate at least 99% | 99.97% and 100.00% (partition); top bench 32 of 32 items | relE |
| Coverage 90% of lines and branches | passed at both levels (100% and 100% at both) | relE |
| Mutants: 85% of 30, 70% of 20 in control logic | passed at both levels (partition 96.7% and 100%, top 96.7% and 90%) | relE |
| Partition setup and hold, every mode | 54 of 54 items; setup +35.1 ps at SS, hold +14.9 ps at FF | relE |
| Top setup and hold, every mode | 63 of 63 items; setup +7.4 ps at SS (full and half), +1,296.0 ps (shift), hold +11.6 ps at FF, from the sign-off's own timing reports | relE |
| Flat timing (SS setup, FF hold), every mode | setup +3.7 ps at SS (full), hold +1.9 ps at FF (shift) | relE, `make targets` |
| core_clk skew 100 ps, insertion 600 ps across the hierarchy (SS) | **fails at the top**: skew 106.8 ps (shift) and 102.7 ps (full, half); 84.5 ps flat (shift); insertion 428.3 ps at the top, 408.9 ps flat (full) | relE, `scripts/clock_tree.tcl` |
| Port clock skew 80 ps, insertion 350 ps (SS) | 63.0 ps and 328.1 ps at the top pins, 35.5 ps and 298.1 ps flat, 27.5 ps and 280.0 ps in the partition | relE, `scripts/clock_tree.tcl` |
| Static IR drop 3% per rail (2% top, 1% partition) | partition 0.43% (relE); top 1.58%, worst rail (release 1.1) | relE, release 1.1 |
| Routing and DRC, no class beyond a stock block's | partition passed, 0 router violations; top DRC passed (3 of 3) | relE |
| SLVT at most 32% of cells | 0.00% (RVT and LVT only) | relE, `make targets` |
| Die outline at RTL freeze | partition 11,595 um2 (goal 11,600); top 111,967 um2 (goal 112,000) | release 1.1 |
| Channels between partitions at most 12 um | 11.880 um | relE, `make targets` |
| Partition utilization at the floorplan 54% | 54.31% | relE, `make targets` |
| Scan shift through every chain | PASS at both levels (24 chains and 9,474 scan flops in the partition, 128 and 50,862 at the top) | relE, `scripts/scan_shift.py` |
| Mux simulation: no pulse under 444.444 ps over 1,000 selects | shortest 444.446 ps; the first edge at least 1,344.0 ps after each of 500 falls of the half leg's enable (bound 1,333.3 ps) | `tests/clkmux/run.sh --seed 1`, 190794e |

Both levels are larger than planned. The implementation plan (`doc/plan.rst`, Levels and
units) gives cells by unit and why they differ from the first estimate. The register-file
macros have typical-only, abstract views, so figures that depend on them are estimates.

## Tools

The project needs the installed sign-off command `signoff`, which is the project's sign-off
(only SIGNOFF PASS counts), and the synthesis, place-and-route, simulation and equivalence
tools that `tools/README.rst` names with their versions and the steps they run. OpenROAD
draws the layout pictures, Verilator runs the bench where the sign-off does, and the
protocol models need the Debian package `rumur`.

## Use

| command | what it does |
|---|---|
| `make ci` | every check of a landing (`scripts/ci.sh`): sign-off lock, design, bench, coverage and mutants (bench and coverage at both levels), the unit tests (receive deskew, unpack and packer), the cell-model, random-start and crossing reset checks, the mux simulation, the four-state reset check, the partition's flow through global placement with its floorplan and scan check, equivalence of that netlist, and the early sign-off of both levels |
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
netlist (its annotation report is printed, not checked) and each mode's constraints, in
which every name must be found.
`sha256sum -c MANIFEST` in a hand-off folder checks its files. The rules are in
`flow/handoff.mk`.

## Documents

- `doc/plan.rst`: the plan, which is the specification with its floorplan, clocking, budgets
  and derivations.
- `doc/modes.rst`: skew, insertion and crossings in each mode, from the release run.
- `doc/integration.rst`: what the chip must provide and may expect.
- `doc/interface.rst`: ports, registers, link formats and the outcome of every conflict.
- `doc/design_review.rst`: the review of the plan and the faults the models found.
- `runs/`: the table of runs, the release runs (`runs/release.rst`) and a record of each run
  that decided something.
- `signoff/pending`: every open sign-off item with its figure.
