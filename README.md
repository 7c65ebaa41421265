# Tulcana-LLE

Tulcana-LLE is the four-port lookup-link endpoint of a network search processor, built in
ASAP7 at 1.125 GHz. Each port partition (`lle_port`, placed four times) deskews 8 PHY lanes,
checks the burst CRC-24 and unpacks requests of 2 to 9 key segments, which cross to the core
clock. The top (`lle_top`) queues them for four search engines in 20 two-port macros, puts
the results back in request order in per-port reorder buffers, keeps the last 128 results of
each port for replay, and returns them through each partition's 4 transmit lanes. The block
has three timing modes: full rate, half rate and scan shift.

![Partition after routing](doc/images/lle_port_routed.png)

The picture is the routed partition `lle_port` (152.28 x 76.14 um die, commit 1cb32e4):
receive lanes enter along the bottom (PHY) edge, the core-side pins leave along the top
edge towards the top level. It is drawn by `flow/lib/picture.tcl` from the partition's
`final.def` at 0.2 um a pixel. `doc/images/lle_top_placed.png` shows the top after
placement (651 x 169 um), with the four partitions along the PHY edge and the queue,
reorder and replay macros above them.

## Status

The design is not signed off. The partition `lle_port` gives SIGNOFF PASS on its routed
database (whole run at commit 1cb32e4, excerpt in `runs/signoff_lle_port.txt`). The top
`lle_top` is routed clean but fails sign-off slack, and its sign-off has not been run whole. The figures below
name their run and commit; `make ci` passed in a fresh clone of 74f77b2 with an empty home
folder (17 passed, 0 failed, about 24 minutes on a machine shared with other runs).

RTL freeze is declared at commit abf2dd0. The synthesizable RTL last changed at ec5b9bd
(engine reset outputs, the result hold fix); abf2dd0 changed only simulation-only
assertions. From now on an RTL change needs a reason from a report, a review or a failing
test.

Closed: the specification, its two review tables (first review and the six cases of the
second review, V1 to V6 in `doc/design_review.rst`), the protocol models, the RTL of both
levels at full size, the testbench (twelve runs, all passing at both levels under the
sign-off's bench, gate-level and coverage checks), coverage in CI (100% of lines and
branches at the partition), the crossing reset check, the random-start check, the mux
simulation, constraints for both levels in every mode, the partition's flow from RTL to
GDS, views and hand-off, its whole sign-off, the scan shift simulation and the clock tree
check on the routed partition.

Open:

- The top routes clean (0 violations, 0 wiring faults) with the flow of cb222b8, built on
  the routed partition's views from a scratch folder and not yet repeated from a clean
  checkout. Its sign-off slack fails: the transmit lane outputs miss setup by 91 ps at SS,
  because the partition's transmit insertion (274 ps) falls on the top's pin budget, and
  the shift-mode tester budgets fail by up to 258 ps (setup) and 78 ps (output hold).
  Static drop without the partitions' current is 2.10% on VDD against the top's 2% share.
  The whole top sign-off, flat timing and the flat clock, SLVT and channel checks on the
  routed top have not run (`runs/top_routing.rst`, `signoff/pending`).
- Mutant survivors at the partition (4 of 30): a reset synchronizer clocked on the wrong
  edge, a synchronizer's reset value bit, the half-rate clock inverted in the multiplexer,
  and an error-entry flag of the result FIFO that could not be made visible at the lanes.
- Weaknesses found on the way: with 128 host credits an engine stall under full load fills
  the request FIFO, and the burst that finds it full is dropped whole and resent; replay
  requests use no credit, so a host that sends more than about 20 while the transmit side
  is held in reset overflows the request FIFO; after a core reset the first credit word can
  wait for the keepalive (177 cycles seen); the deskew relies on both reset edges to flush
  lane words from before a receive reset.
- Both levels are larger than planned (see below).

| target (specification) | measured | run, commit |
|---|---|---|
| Workload request rate at least 99% (40-cycle pipelined engines) | 99.97% | sign-off bench, `+test=workload`, 1cb32e4 |
| Workload result rate at least 99% | 100.00% | sign-off bench, `+test=workload`, 1cb32e4 |
| Request rate with engine latencies of 20 to 60 cycles | 100.00% (`+test=spread`) | sign-off bench, 1cb32e4 |
| Coverage 90% of lines and branches | partition 100% and 100%; top 100% and 100% | `signoff run signoff/lle_port.toml`, 1cb32e4; `make ci`, 81a9df7 |
| Mutants: 85% of 30, 70% of 20 in control logic | partition 26 of 30 (86.7%), 19 of 20 (95%); top 28 of 30 (93.3%), 18 of 20 (90%) | `signoff run signoff/lle_port.toml`, 1cb32e4; `make ci`, 81a9df7 |
| Partition setup, every mode (SS, routed, OCV) | +27.9 ps (full and half), +235.8 ps (shift) | `signoff run signoff/lle_port.toml`, 1cb32e4 |
| Partition hold (FF, routed) | +13.5 ps (full and half), +9.8 ps (shift) | `signoff run signoff/lle_port.toml`, 1cb32e4 |
| Port clock insertion at most 350 ps, mux included (SS) | rx 275.8 ps, tx 248.6 ps (worst mode) | `scripts/clock_tree.tcl` on the routed partition, 1cb32e4 |
| Port clock skew at most 80 ps (SS) | rx 30.5 ps, tx 20.9 ps (worst mode) | `scripts/clock_tree.tcl` on the routed partition, 1cb32e4 |
| core_clk skew 100 ps and insertion 600 ps across the hierarchy | partition share 110.6 to 128.1 ps; top not routed | `scripts/clock_tree.tcl`, 1cb32e4 |
| Static IR drop 3% per rail (1% partition, 2% top) | partition 0.39% | `signoff run signoff/lle_port.toml`, 1cb32e4 |
| SLVT at most 32% of cells | partition 0% (RVT and LVT only) | routed netlist, 1cb32e4 |
| Partition utilization 54% at the floorplan | 54.2% (60.7% routed) | `signoff run`, `scripts/targets.py`, 1cb32e4 |
| Partition die outline at that utilization | 152.28 x 76.14 um, `die_area_um2` 11,595 | `signoff run signoff/lle_port.toml`, 1cb32e4 |
| Channels between partitions at most 12 um | 11.988 um (placed top) | `scripts/targets.py`, bdbce8f |
| Scan shift through every chain | partition 24 chains, 9,415 flops, PASS | `scripts/scan_shift.py` on the routed netlist, 1cb32e4 |
| Mux simulation: no pulse under 444.444 ps over 1,000 selects | shortest 444.446 ps | `tests/clkmux/run.sh --seed 1`, f7d917d |
| Partition size about 26,000 cells | 29,856 cells, 9,439 flip-flops | `signoff run signoff/lle_port.toml`, 1cb32e4 |
| Top size about 17,000 cells | about 45,000 cells, 12,960 flip-flops | synthesis, ec5b9bd |
| Top core_clk insertion 600 ps, skew 100 ps (SS, routed top, flow's own report) | 428 ps, 70 ps | top flow, cb222b8 (partition views from a scratch folder) |
| Top sign-off slack (SS) | setup -91 ps (transmit lanes), shift -258 ps | `signoff run --only slack,electrical`, cb222b8 flow |
| Top static IR drop, 2% share | VDD 2.10% at TT without the partitions' current | top flow `ir-top`, cb222b8 |
| Flat timing across the hierarchy | not run | |

Both levels are larger than planned: the kit's flip-flops have only an inverted output, so
each register bit that keeps its RTL polarity costs a flip-flop and an inverter, and the
request FIFO alone holds 5,120 flip-flops per partition. The deskew depth was set to 3
from the first count. The register-file macros have typical-only, abstract views, so
figures that depend on them are estimates.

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
| `make signoff` | both levels to GDS, the sign-off command on each, then the scan shift simulation and the own target checks on the routed netlists |

The test command is `make ci`. `build/` is where everything is built; it is not committed.

## Documents

- `doc/plan.rst`: the plan, which is the specification with its floorplan, clocking, budgets
  and derivations.
- `doc/modes.rst`: skew, insertion and crossings in each mode, as measured so far.
- `doc/interface.rst`: ports, registers, link formats and the outcome of every conflict.
- `doc/design_review.rst`: the review of the plan and the faults the models found.
- `runs/`: the table of runs and a record of each run that decided something.
- `signoff/pending`: every open sign-off item with its figure.
