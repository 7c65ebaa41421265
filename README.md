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
floorplan DEF of build relF (layout of commit c15845b) at 0.5 um a pixel: the four
partitions `u_port0` to `u_port3` (blue) along the PHY edge at the bottom, with their lane
pins below them, the 28 register files (green) in the band above, and the engine, scan and
control pins on the top edge. `doc/images/lle_top_routed.png` and
`doc/images/lle_port_routed.png` show the routed top and partition of the same build.

## Status

Release 1.1 (commit 3d23741, `runs/release.rst`) is the last completed release. Since then
the RTL changed for three link faults: the transmit side's first beats after a rate change
and the deskew's pairing of close alignment runs (`runs/link_faults_second.rst`), and the
deskew's relock after a partial beat that caught a run (`runs/deskew_stale.rst`). The
current layout is build relF: a fresh clone with an empty build folder, the steps of `make
signoff` run by hand, the partition from commit 78db3b0 and the top's layout from c15845b
(the RTL of e056962 at both levels; only documents, tests and records changed after it).

- Partition (`lle_port`): `signoff run --release` (configuration and record of a0dca30)
  SIGNOFF PASS, 28 checks passed; the record run before it SIGNOFF PASS, 27. Excerpt in
  `runs/signoff_lle_port.txt`, figures in `runs/signoff.csv`.
- Top (`lle_top`): the record run (`signoff run --record -j 8`) SIGNOFF PASS, 30 checks
  passed (not applicable: frozen, antenna, faults, record), in 11,367 s; excerpt in
  `runs/signoff_lle_top.txt`. `signoff run --release -j 12` (configuration and record of 61fca29)
  on the same build: SIGNOFF PASS lle_top: 31 passed; not applicable: frozen, antenna, faults (9,578 s).
- Scan shift simulation: PASS at both levels.
- Own target checks (`make targets TARGET_STAGE=final`): flat timing in every mode, core
  clock skew and insertion, port clock skew, SLVT share and channels pass; two miss, both
  listed in `signoff/pending` with their figures (below).
- CI (`.ci/run`, fresh clone of 6f4393f, empty home folder): 18 passed, 0 failed, 2,031 s.
- Bench: every run passes on seeds 1 to 20 (Verilator) and 1 to 3 (four-state) at 5030438.

Open on this commit:

- Port clock insertion at the top misses: 362.6 ps at SS on every port's receive clock
  against 350 ps, read as the arrival at the partition's `rx_clk_full` pin (23.6 ps) plus
  the partition view's clock tree delay (339.0 ps). Flat, with the partition's own netlist
  and parasitics, the latest receive sink is at 333.5 ps, and the partition alone reads
  316.0 ps; both pass. The partition's receive tree on relF is 34 to 38 ps longer than on
  the build before it (relE: 277.5 to 280.0 ps alone, 328.1 ps at the top), with 7,171
  sinks against 7,131 and the same 4 levels; why it grew, and why the view gives 23 ps more
  than the latest sink, was not found.
- Partition utilization at the floorplan misses: 54.57% against 54% +- 0.5 (relE: 54.31%).
  The deskew's stale marks added 264 synthesized cells (30,264 against 30,000); the die is
  frozen.
- The top's mutant check left survivor 110 (`!pass` stuck at 0 in port 1's `fifo_pop` of
  `lle_req_out`), by reasoning (not proved) equivalent at the ports for a host within the
  queue and credit limits and exposed by one that breaks them (`doc/plan.rst`, Mutants), and survivor 99 (the
  transmit abort's FIFO term), equivalent at the partition's ports. The partition's check left survivor 19 (the deskew's
  start condition stuck at 1 in the logic of `seen`): the deskew unit bench kills it, the
  bench does not.

Known weaknesses, not failures:

- The register files have typical-only abstract views, so timing, power and drop figures that
  depend on them are estimates (the sign-off says so in its notes).
- The hand-off's read-back prints the parasitic annotation of each SPEF without checking it;
  no check holds the unannotated drivers to the carry outputs that release 1.0 found them
  to be.
- The bench's build with the kit's own cell models (`tests/unit/cdc_reset/bench_jitter.sh`)
  fails `+test=resets` and `+test=halfrate`, and seed 3 of `+test=deskew` in its older
  rounds of short alignment runs; a listed miss in the plan.
- The top's own hold margin is thin: +7.0 ps at FF by the sign-off, +3.7 ps flat.
- CI builds the partition only to global placement; the top's flow runs only in `make
  signoff`.

| target (specification) | measured | run |
|---|---|---|
| Workload request and result rate at least 99% | 99.97% and 100.00% (partition); top bench 32 of 32 items | relF |
| Coverage 90% of lines and branches | passed at both levels (100% and 100% at both) | relF |
| Mutants: 85% of 30, 70% of 20 in control logic | passed at both levels (partition 93.3% and 95.0%, top 100% and 90%) | relF |
| Partition setup and hold, every mode | 54 of 54 items; setup +22.2 ps at SS, hold +11.6 ps at FF | relF |
| Top setup and hold, every mode | 63 of 63 items; setup +21.2 ps at SS (full and half), +1,483.6 ps (shift); hold +7.0 ps at FF, from the sign-off's own timing | relF |
| Flat timing (SS setup, FF hold), every mode | setup +14.4 ps at SS (full), hold +3.7 ps at FF (shift) | relF, `make targets` |
| core_clk skew 100 ps, insertion 600 ps across the hierarchy (SS) | skew 68.3 ps (shift) and 63.4 ps (full, half) at the top, 68.3 ps flat; insertion 391.9 ps (full) | relF, `scripts/clock_tree.tcl` |
| Port clock skew 80 ps, insertion 350 ps (SS) | skew 63.9 ps at the top pins, 40.0 ps flat, 30.7 ps in the partition; insertion **misses at the top**: 362.6 ps; 333.5 ps flat, 316.0 ps in the partition | relF, `scripts/clock_tree.tcl` |
| Static IR drop 3% per rail (2% top, 1% partition) | partition 0.44% (worst rail); top 1.58% (VDD) and 1.43% (VSS) | relF |
| Routing and DRC, no class beyond a stock block's | passed at both levels, 0 router violations | relF |
| SLVT at most 32% of cells | 0.00% (RVT and LVT only) | relF, `make targets` |
| Die outline at RTL freeze | partition 11,595 um2 (goal 11,600); top 111,967 um2 (goal 112,000) | relF |
| Channels between partitions at most 12 um | 11.880 um | relF, `make targets` |
| Partition utilization at the floorplan 54% | **misses**: 54.57% (54% +- 0.5) | relF, `make targets` |
| Scan shift through every chain | PASS at both levels (24 chains and 9,514 scan flops in the partition, 128 and 51,022 at the top) | relF, `scripts/scan_shift.py` |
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
