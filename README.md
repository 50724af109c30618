# Rivoli-QRM

Rivoli-QRM is a QP and scaling-list remapper for a cloud transcoder pipe. It
requantizes AVC or HEVC transform coefficient levels into HEVC or VVC levels
without an inverse transform, forms each target quantization group's QP from
the source QP map, and emits the group's delta QP in target syntax. It is one
flat hard macro, `rivoli_qrm`, on ASAP7 at 1.12 GHz, with nine SRAMs and four
requantizer lanes.

## Status

The block is **not signed off**. RTL freeze is declared at commit f01cda7;
the lanes' reset distribution register (commit 7a0e64e) is the one change
since, made to meet the fanout rule. The latest layout is run5, the flow of
commit faf3665 from synthesis to GDS without the ECO stage
(runs/run5.rst). Its sign-off figures are in the table below and in
runs/signoff.csv. The sign-off command gave SIGNOFF FAIL with 21 checks
passed. Routing, drc, lvs and electrical passed, and failed only on their
pending rows from run4, which are removed since. Slack and clocks stay
open: hold misses by 2.2 ps on one scan input at FF and 1.1 ps on one at
SS, and 14 clock pins exceed the 60 ps slew limit at TT. These are the
ECO stage's work. It was started on run5 after these figures, read the
same worst slacks as sign-off, met DRT-1231 on an untouched pin, cleared
that pin's net and routed again, and had not ended when this was written (runs/run5.rst,
section 5).

![Routed layout](runs/images/routed.png)

The picture is drawn from the GDS of run5 (M3 to M7 coloured,
`make routed-image`).

What changed in run5, against run4:

- Every flop is behind at most one clock gate. The register insertion
  delay of clk at SS fell from 454 ps to 329 ps at sign-off, with 93 delay
  buffers in the tree against 185.
- The flow reads the SDC after the parasitics, as sign-off does. Read
  before them, its port budgets counted from a register 21.7 ps off the
  mean arrival, which was the whole gap between the flow's hold (-22.66 ps)
  and sign-off's (-2.96 ps) on run4.
- Hold is repaired at global routing, with a setup margin of 10 ps that no
  hold buffer may spend, and repair aims 20% inside the slew and
  capacitance limits.
- The QP-map SRAMs get a copy of the mapper's clock gate beside them.

Still open: idle power, which rose to 15.99% of the workload's against
the limit of 15%, because the tree up to every gate now runs at idle;
4,980 hold buffers at global routing against 1,303 in run4,
from skew between the subtrees of different gates on scan hops; the ECO
stage on a clean routed database (its DRT-1231 retry ran, and the routing after it had not ended); the
mutant survivors; the hand-off views on run5 and release 1.0; and the
items in signoff/pending. The figures of this README come from commit
faf3665 (run5) and the CI of commit 3f1fb0f.

## Targets and measured results

The targets of the specification are listed below against the latest
measured figure, each with its run. run5 is the flow of commit faf3665
(runs/run5.rst), its sign-off run made with the configuration of that
commit, and "CI" the CI test in a clean clone of commit d33bd83.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup at SS, 893 ps, 5% OCV, 27 ps uncertainty | WNS >= 0 at sign-off | +10.5 ps | run5, sign-off |
| Hold at SS and FF, 8 ps | >= 0 | -2.2 ps at FF and -1.1 ps at SS, one scan input each | run5, sign-off |
| Throughput | >= 2670 coefficients per 1000 cycles | 3790 at N = 4 | run5, sign-off bench |
| Requantizer latency | identical, <= 13 cycles | L = 5 on every beat (assertion in every bench run) | run5, sign-off bench |
| Bench, coverage, mutants | pass; 90% lines and branches | pass: 99.2% lines, 98.8% branches; mutants 29 of 30 and 19 of 20 (survivors in signoff/pending) | run5, sign-off |
| Equivalence, gate-level simulation | pass | equiv, rtl and gatesim pass on the final netlist | run5, sign-off |
| Routing, DRC, LVS | pass | pass: 0 router violations, 0 DRC violations, GDS traced to the cells' pins | run5, sign-off |
| Input slew and capacitance | limits of the libraries | pass at SS, TT and FF | run5, sign-off |
| Clock slew | <= 60 ps at TT | 70.0 ps on 14 of 9,134 clock pins | run5, sign-off |
| Clock port skew | within 5% of the period (44.65 ps) | 32.2 ps at SS | run5, sign-off |
| Clock insertion delay | 350 ps at SS (specification) | 329 ps register mean at SS, 191 ps at FF | run5, sign-off |
| Stage balance of the lanes | spread < 178.6 ps at SS | 115.7 ps (stages 750 to 866 ps) | run5, checks/stage_balance.tcl |
| Fanout of flops feeding the lanes | <= 24 after cloning | 24 (28 lane-feeding flops with the reset register, none over) | run5, checks/lane_fanout.tcl |
| SLVT share | <= 25% of cells | 1.81% (1,500 of 82,939 cells) | run5, checks/cell_mix.tcl |
| Flops behind clock gates | >= 90% | 99.21% (9,062 of 9,134) | run5, checks/cell_mix.tcl |
| Idle standard-cell power | <= 15% of workload power | 15.99% (2.724 of 17.037 mW), missed; 11.68% on run4 | run5, checks/idle_power |
| Static IR drop | <= 3% per rail | 1.15% | run5, sign-off |
| Outline | 1.5:1 at 54%, fixed at RTL freeze | die 210.168 x 140.13 um (29,451 um2), 54.12% at floorplan | run5 |
| Pins, macros, layers, chains | plan | all 13 rules of the placed-design check pass | CI of d33bd83 |
| Size | about 71,000 logic cells (ceiling 100,000) | 71,247 logic cells at N = 4 | run5, sign-off |
| Scan | 16 chains shift | 16 of 16 chains shift, longest 607 flops | run5, checks/scan_shift |
| Reset | no control output unknown after reset | 9 control outputs known in 50 cycles after both resets | run5, checks/reset_xcheck |

Every open item stands in signoff/pending with its figure. The block is
flat, with no hardened partition, so sign-off's own timing is the flat
timing and no separate flat-timing script is needed.

## Use

| Command | What it does |
|---|---|
| `make ci` | The CI test: model checks and the product-row check, then side by side `signoff run --only lock,design,bench,coverage,mutants` and the flow through global placement with the placed-design check, its failing-input test and `signoff run --early` (13 minutes in a clean clone) |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `eco`, `final`, `gds` | Flow stages under `build/orfs`, each run again only when the content of its inputs changes; `ECO=skip` finishes the routed database without the ECO |
| `make handoff` | GDS, LEF, Liberty at SS and FF in both modes, netlist, SPEF at SS and FF, SDC, clock figures and reports of the routed block in `build/handoff` (doc/integration.rst) |
| `make handoff-check`, `make handoff-check-test` | Reloads the LEF and Liberty around a top and compares port timing with the routed block, and its failing-input test |
| `make signoff` | Rebuilds everything, builds the views, runs `signoff run signoff/rivoli_qrm.toml` in both modes, the project's own checks and the reload check of the views; `SIGNOFF_ARGS=--record` renews runs/signoff.csv |
| `make checks-sta`, `make checks-sta-test` | Stage balance, lane fanout, SLVT share, gated flops, clock tree, utilization and the SRAM path report on a database, and their failing-input tests |
| `make checks-sim`, `make checks-sim-test` | Scan shift through every chain, the four-state reset check and the idle power ratio on a gate-level netlist, and their failing-input tests |
| `make image`, `make routed-image` | Draw the placed picture into `build/orfs` and the routed picture from the GDS |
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
| doc/integration.rst | Views, clocks, resets, budgets, pins, supplies, power and scan for chip integration |
| runs/ | Table of runs and a record of each run that decided something |
| signoff/pending | Open items with their figures |
