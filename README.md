# Rivoli-QRM

Rivoli-QRM is a QP and scaling-list remapper for a cloud transcoder pipe. It
requantizes AVC or HEVC transform coefficient levels into HEVC or VVC levels
without an inverse transform, forms each target quantization group's QP from
the source QP map, and emits the group's delta QP in target syntax. It is one
flat hard macro, `rivoli_qrm`, on ASAP7 at 1.12 GHz, with nine SRAMs and four
requantizer lanes.

## Status

The block is **not signed off**. RTL freeze is declared at commit f01cda7.
`make signoff` has run end to end once, on run4 with its second ECO
(flow of commit e056717, frozen RTL), and the sign-off command's verdict
was SIGNOFF FAIL: 21 checks passed (among them equiv, rtl, gatesim,
crossings, power, ir, bench, coverage, mutants, sdc, constrained and
exceptions), routing, drc, lvs, slack and electrical failed, and clocks
was open. The routing and DRC misses come from the ECO: it extracted
parasitics before it routed and before it wrote its database, and
extraction drops the router's patch shapes; the database before the ECO
passed the routing check. The project's own checks all passed on that
final database. runs/signoff.csv holds the figures of that run
(written by `make signoff SIGNOFF_ARGS=--record`).

The third ECO (commit 4826869) extracts in a session of its own and
routes only the touched nets, but its detailed routing stopped with
DRT-1231 on an untouched pin. The ECO now clears such a pin's net and
routes again; that step has not run yet. Open items stand in
signoff/pending; runs/run4.rst has the details.

![Routed layout](runs/images/routed.png)

The routed picture is drawn from the GDS of run4 with its second ECO
(M3 to M7 coloured, `make routed-image`).

## Targets and measured results

The targets of the specification are listed below against the latest
measured figure. "run4, second ECO" is `make signoff` on the flow of
commit e056717 (runs/run4.rst), run2 the flow on the frozen commit
f01cda7 (runs/run2.rst), run1 the
flow on commit b7f80a7 (runs/run1.rst), and "bench" the sign-off
command's bench run.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup at SS, 893 ps, 5% OCV, 27 ps uncertainty | WNS >= 0 at sign-off | -33.4 ps at sign-off (3 endpoints, an input path with two ECO hold buffers); +14.7 ps at sign-off on the routed database before the ECO | run4, second ECO; sign-off |
| Hold at SS and FF, 8 ps | >= 0 | -6.0 ps at FF at sign-off (2 endpoints); -3.0 ps (5 endpoints) before the ECO | run4, second ECO; sign-off |
| Throughput | >= 2670 coefficients per 1000 cycles | 3790 at N = 4 (3428 at 5, 3830 at 6) | CI run of f3e714a; tests/lanes/run.sh on 97d4ca0 |
| Requantizer latency | identical, <= 13 cycles | L = 5 on every beat (assertion in every bench run) | bench on 97d4ca0 |
| Bench, coverage, mutants | pass; 90% lines and branches | pass: 99.2% lines, 98.8% branches; mutants 27 of 30 and 19 of 20 (survivors listed in signoff/pending) | CI run of f3e714a |
| Stage balance of the lanes | spread < 178.6 ps at SS | 76.9 ps on the final database with SPEF (stages 769 to 846 ps) | run4, second ECO, checks/stage_balance.tcl |
| Fanout of flops feeding the lanes | <= 24 after cloning | 24 (26 lane-feeding flops, none over) on the final database | run4, second ECO, checks/lane_fanout.tcl |
| SLVT share | <= 25% of cells | 0.60% (512 of 85,921 cells) on the final database | run4, second ECO, checks/cell_mix.tcl |
| Flops behind clock gates | >= 90% | 99.23% (9,062 of 9,132) on the final database | run4, second ECO, checks/cell_mix.tcl |
| Idle standard-cell power | <= 15% of workload power | 11.68% on the final netlist with the clock tree and SPEF | run4, second ECO, checks/idle_power |
| Outline | 1.5:1 at 54%, fixed at RTL freeze | die 210.168 x 140.13 um, 54.06% at floorplan | run2 |
| Pins, macros, layers, chains | plan | all 13 rules of the placed-design check pass | run2 |
| Static IR drop | <= 3% per rail | ir check passed (static, supplies on the M9 pins) | run4, second ECO; sign-off |
| Size | about 50,000 cells (ceiling 100,000) | 71,241 logic cells at N = 4 | run2 synthesis |
| Scan | 16 chains shift | 16 of 16 chains shift, longest 607 flops | run4, second ECO, checks/scan_shift |
| Reset | no control output unknown after reset | 9 control outputs known in 50 cycles after both resets | run4, second ECO, checks/reset_xcheck |
| Clock port skew | within 5% of the period | 55.4 ps at SS against 44.65 ps; 43.3 ps before the ECO | run4, second ECO; sign-off |

Every open item stands in signoff/pending with its figure. The block is
flat, with no hardened partition, so sign-off's own timing is the flat
timing and no separate flat-timing script is needed.

## Use

| Command | What it does |
|---|---|
| `make ci` | The CI test: model checks, `signoff run --only lock,design,bench,mutants,coverage`, the flow through global placement, `signoff run --early` on the placed database, and the placed-design check with its failing-input test |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `eco`, `final`, `gds` | Flow stages under `build/orfs`, each run again only when the content of its inputs changes |
| `make handoff` | GDS, LEF, Liberty at SS and FF, netlist, SPEF and SDC of the routed block in `build/handoff` |
| `make signoff` | Rebuilds everything, runs `signoff run signoff/rivoli_qrm.toml` in both modes and the project's own checks; `SIGNOFF_ARGS=--record` renews runs/signoff.csv |
| `make checks-sta`, `make checks-sta-test` | Stage balance, lane fanout, SLVT share, gated flops, clock tree and utilization on a database, and their failing-input tests |
| `make checks-sim`, `make checks-sim-test` | Scan shift through every chain, the four-state reset check and the idle power ratio on a gate-level netlist, and their failing-input tests |
| `make image`, `make routed-image` | Redraw the placed picture from the global placement and the routed picture from the GDS |
| `make lanes` | Own RTL simulation of the bench at N = 4, 5 and 6 against the model |
| `python3 tests/gen_cases.py --lanes 4 5 6` | Regenerates the test cases from the reference model |

`build/` may be a link to a folder outside the checkout; it is never
committed. A full run to GDS takes about three hours on twelve threads
and needs about 30 GB of memory in detailed routing, which should not
share the machine with a sign-off run.

## Tools

The project needs the installed `signoff` command (the project's sign-off;
only SIGNOFF PASS is signed off), OpenROAD-flow-scripts with the ASAP7
platform (`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`, Verilator 5,
Icarus Verilog, KLayout and Python 3 with pytest. `.ci/run` installs the
Debian and Python packages that it uses.

## Documents

| Document | Content |
|---|---|
| doc/specification.rst | Function, exact arithmetic, units, pipeline, memories, clocks, resets, floorplan and budgets |
| doc/interface.rst | Ports, streams, registers and the outcome where requests meet |
| doc/design_review.rst | Faults found in the plan, their fixes and the tests that cover them |
| runs/ | Table of runs and a record of each run that decided something |
| signoff/pending | Open items with their figures |
