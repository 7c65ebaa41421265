# Tulcana-LLE

Tulcana-LLE is the four-port lookup-link endpoint of a network search processor, built in
ASAP7 at 1.125 GHz. Each port partition (`lle_port`, placed four times) deskews 8 PHY lanes,
checks the burst CRC-24 and unpacks requests of 2 to 9 key segments, which cross to the core
clock. The top (`lle_top`) queues them for four search engines in 20 two-port macros, puts
the results back in request order in per-port reorder buffers, keeps the last 128 results of
each port for replay, and returns them through each partition's 4 transmit lanes. The block
has three timing modes: full rate, half rate and scan shift.

![Partition after routing](doc/images/lle_port_routed.png)

The picture is the routed partition `lle_port` (152.28 x 76.14 um die, commit aba5c14):
receive lanes enter along the bottom (PHY) edge, the core-side pins leave along the top
edge towards the top level. It is drawn by `flow/lib/picture.tcl` from the partition's
`final.def` at 0.2 um a pixel. `doc/images/lle_top_routed.png` shows the routed top
(647 x 173 um, the final database of commit 168f61e's flow, at 0.5 um a pixel), with the
four partitions along the PHY edge and the queue, reorder and replay macros above them.

## Status

The design is not signed off. Both levels were built again from an empty build folder at
commit 76694e0 and their sign-off run whole in all three modes:

- The partition `lle_port` gives SIGNOFF PASS (26 checks, figures equal to those of its run
  on aba5c14; excerpt in `runs/signoff_lle_port.txt`).
- The top `lle_top` gives SIGNOFF FAIL (26 checks passed; routing failed; slack, IR drop
  and DRC open; excerpt in `runs/signoff_lle_top.txt`, record in `runs/top_routing.rst`).
  That database is the route stage's, with 9 router violations and no ECO repair.

After that run the top's flow changed (commits a46fadb to 168f61e): the register files'
tied write-mask pins share tie cells, the routing passes that blow up are taken back, and
the top's detailed routes may slide wires off the tracks. Built from a clean checkout of
168f61e with the Makefile's defaults, the top now routes and passes its ECO with 0 router
violations and no wiring fault, which the earlier flow never did. Only part of the
sign-off has judged that database (`runs/top_routing.rst`): LVS, electrical and corners
pass, setup misses by 43.7 ps at SS on 16 ends (122.3 ps on 161 before), and its
parasitics and IR checks stopped on shared tie nets that carried their cells' names, which
commit 2e60627 renames (on a build of 2e60627 parasitics then passed, with the same slack;
its IR and routing checks had not finished when this was recorded). The whole run on that
flow is open.

`make ci` passed in a fresh clone of c3a3ec3 with an empty home folder (17 passed, 0 failed,
20 min 0 s); the commits since changed the top's layout scripts, hooks and records, none
of which CI runs.

RTL freeze is declared at commit abf2dd0. The synthesizable RTL last changed at ec5b9bd
(engine reset outputs, the result hold fix); abf2dd0 changed only simulation-only
assertions. From now on an RTL change needs a reason from a report, a review or a failing
test. No RTL changed in this pass.

Closed: the specification, its two review tables (first review and the six cases of the
second review, V1 to V6 in `doc/design_review.rst`), the protocol models, the RTL of both
levels at full size, the testbench (twelve runs, all passing at both levels under the
sign-off's bench, gate-level and coverage checks), coverage in CI (100% of lines and
branches at both levels), the crossing reset check, the random-start check, the mux
simulation, constraints for both levels in every mode, the partition's flow from RTL to
GDS, views and hand-off and its whole sign-off, the top's flow from RTL to GDS on the
routed partition with a clean route and ECO, the top's whole sign-off run (failing), the
scan shift simulation on both routed netlists, flat timing and the clock tree, SLVT,
utilization and channel checks on the routed databases.

Open (each with its figure in `signoff/pending`):

- The whole top sign-off on the flow of commit 2e60627, whose route is clean.
- Top sign-off slack on commit 76694e0's database: setup -122.3 ps at SS in `full` and
  `half` on 161 ends (`u_port1/req_data` into the ingress entries), output hold -101.4 ps
  at SS in `shift` on 512 transmit lane outputs, which the partitions launch about 80 ps
  ahead of the mean scan clock arrival at the top's registers. On commit 168f61e's database the
  sign-off's slack check reads -43.7 ps of setup at SS on 16 ends and -93.2 ps of output
  hold in `shift`.
- Top routing and DRC on commit 76694e0's database: 12 rule violations of the router's
  rules (end-of-line on M2 to M4) and 2 M4.S.2 markers of the deck, all at (384.6 to 385.0,
  131.6 to 132.7) um, where the route left its 9 violations.
- Top static IR drop 4.56% on VDD and 4.12% on VSS against the top's 2% share, worst at
  the engine queue register files. The sign-off's power gives the 28 register files
  337.7 mW together (of 396.4 mW), where the own analysis (`flow/lle_top/ir.tcl`, 1.63%)
  gave them 2 mW each, so the own figure does not stand in.
- Flat timing (both levels' netlists and wires, budgets from the mean arrival over both
  levels): core setup -136.1 ps, receive lanes -76.2 to -97.9 ps at SS (the top's hold
  buffers, added against the pin, exceed what the mean-based budget leaves), shift setup
  -325.7 ps at SS (`scan_en` into the partitions) and hold -21.0 ps at FF.
- Core clock skew across the hierarchy 144.4 ps (`full`, `half`) and 149.3 ps (`shift`) at
  SS against 100 ps: the register files' clock pins arrive at 283.5 ps, the latest gated
  ingress flops at 427.9 ps.
- Mutant survivors: at the partition 4 of 30 (a reset synchronizer clocked on the wrong
  edge, a synchronizer's reset value bit, the half-rate clock inverted in the multiplexer,
  and an error-entry flag of the result FIFO that could not be made visible at the lanes);
  at the top 2 of 30 and 2 of 20 in control logic (a synchronizer's second stage bit, the
  unpacker's header crossing flag, a term of the transmit abort, and the request output's
  FIFO pop).
- Weaknesses found on the way: with 128 host credits an engine stall under full load fills
  the request FIFO, and the burst that finds it full is dropped whole and resent. Three
  more (replay requests behind a waiting error entry, the first credit word after a core
  reset, lane flags kept across a receive reset) are fixed and listed in
  doc/design_review.rst as P2 to P4.
- Both levels are larger than planned (see below).

| target (specification) | measured | run, commit |
|---|---|---|
| Workload request rate at least 99% (40-cycle pipelined engines) | 99.97% | sign-off bench, `+test=workload`, 76694e0 |
| Workload result rate at least 99% | 100.00% | sign-off bench, `+test=workload`, 76694e0 |
| Request rate with engine latencies of 20 to 60 cycles | 100.00% (`+test=spread`) | sign-off bench, 76694e0 |
| Coverage 90% of lines and branches | partition 100% and 100%; top 100% and 100% | `signoff run`, both levels, 76694e0 |
| Mutants: 85% of 30, 70% of 20 in control logic | partition 26 of 30 (86.7%), 19 of 20 (95%); top 28 of 30 (93.3%), 18 of 20 (90%) | `signoff run`, both levels, 76694e0 |
| Partition setup, every mode (SS, routed, OCV) | +41.4 ps (full and half), +651.1 ps (shift) | `signoff run signoff/lle_port.toml`, 76694e0 |
| Partition hold (FF, routed) | +11.5 ps (full), +11.0 ps (half), +10.0 ps (shift) | `signoff run signoff/lle_port.toml`, 76694e0 |
| Top setup (SS, routed, partitions by their views) | -122.3 ps (full and half, 161 ends), +951.8 ps (shift) | `signoff run signoff/lle_top.toml`, 76694e0 |
| Top hold (FF) and output hold | +0.35 ps (full and half); shift output hold -101.4 ps at SS, -95.4 ps at FF (512 to 542 transmit lane outputs) | `signoff run signoff/lle_top.toml`, 76694e0 |
| Flat timing across the hierarchy (SS setup, FF hold) | setup -136.1 ps (full core), -97.9 ps (receive lanes), -325.7 ps (shift); hold +0.4 ps (full), -21.0 ps (shift) | `make targets TARGET_STAGE=final`, 76694e0 |
| Port clock insertion at most 350 ps, mux included (SS) | partition rx 278.3 ps; top pins rx 338.2 ps, tx 327.4 ps; flat rx 312.4 ps | `scripts/clock_tree.tcl`, 76694e0 |
| Port clock skew at most 80 ps (SS) | partition 28.2 ps; top pins 62.0 ps; flat 37.5 ps | `scripts/clock_tree.tcl`, 76694e0 |
| core_clk insertion 600 ps and skew 100 ps across the hierarchy (SS) | insertion 427.9 ps; skew 144.4 ps (full), 149.3 ps (shift), missed | `scripts/clock_tree.tcl`, top and flat, 76694e0 |
| Static IR drop 3% per rail (1% partition, 2% top) | partition 0.40%; top 4.56% (VDD), 4.12% (VSS), missed | `signoff run`, both levels, 76694e0 |
| SLVT at most 32% of cells | 0% at both levels (RVT and LVT only) | `scripts/targets.py`, 76694e0 |
| Partition utilization 54% at the floorplan | 53.99% (60.37% routed) | `scripts/targets.py`, 76694e0 |
| Partition die outline at that utilization | 152.28 x 76.14 um, `die_area_um2` 11,595 | `signoff run signoff/lle_port.toml`, 76694e0 |
| Channels between partitions at most 12 um | 11.880 um (routed top) | `scripts/targets.py`, 76694e0 |
| Scan shift through every chain | partition 24 chains, 9,415 flops; top 128 chains, 50,618 flops; PASS | `scripts/scan_shift.py` on the routed netlists, 76694e0 |
| Mux simulation: no pulse under 444.444 ps over 1,000 selects | shortest 444.446 ps | `tests/clkmux/run.sh --seed 1`, f7d917d |
| Partition size about 26,000 cells | 29,856 cells, 9,439 flip-flops | `signoff run signoff/lle_port.toml`, 76694e0 |
| Top size about 17,000 cells | 44,997 cells after synthesis, 12,960 flip-flops; 107,053 after layout | `signoff run signoff/lle_top.toml`, 76694e0 |

The 76694e0 figures come from one build of that commit from an empty build folder: the
partition by `make handoff-port`, the top by `make final-top` with
`PORT_VIEW_STAGE=final ROUTE_DRC_ALLOWED=20 ECO_REPAIR=0` (the route stage's database,
9 router violations, no ECO repair), then the sign-off's whole runs and the own scripts
(`make targets TARGET_STAGE=final`, `scripts/scan_shift.py`) on those databases.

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
