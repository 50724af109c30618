# Rivoli-QRM

Rivoli-QRM is a QP and scaling-list remapper for a cloud transcoder pipe. It
requantizes AVC or HEVC transform coefficient levels into HEVC or VVC levels
without an inverse transform, forms each target quantization group's QP from
the source QP map, and emits the group's delta QP in target syntax. It is one
flat hard macro, `rivoli_qrm`, on ASAP7 at 1.12 GHz, with nine SRAMs and four
requantizer lanes.

![Placed layout](runs/images/placed.png)

The picture shows the block after detailed placement, setup repair and
cloning in run run1 on commit b7f80a7 (the RTL before the freeze), coloured by unit: the four lanes in
red, the coefficient writer, reader, queue and beat former in blues, the
QP path in green, the configuration in orange, and the SRAMs in grey along
the north and south edges of the west half.

## Status

The block is **not signed off**. RTL freeze is declared at commit f01cda7.
Figures below come from run3 (flow of 09d020b) and run4 (flow of dc3928d),
both on the frozen RTL. run3 went to GDS without the ECO stage, and its
sign-off run (configuration of 359b534) passed every check but four:
setup and hold on 48 writer registers behind two clock gates that
synthesis left held open, port skew of the core clock (59.95 ps against
44.65 ps), three clock pins at 64.1 ps of slew against 60 ps, and the
routing rules check, which was killed for memory. DRC, LVS, IR drop,
power, equivalence, crossings and gate-level simulation passed there.
run4 removes the held-open gates and routes clean, but its ECO stage
crashed in detailed routing, so `make signoff` has not run end to end.
Open items stand in signoff/pending; runs/run3.rst and runs/run4.rst
have the details.

## Targets and measured results

The targets of the specification are listed below against the latest
measured figure. run2 is the flow on the frozen commit f01cda7
(runs/run2.rst), run1 the
flow on commit b7f80a7 (runs/run1.rst), and "bench" the sign-off
command's bench run.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup at SS, 893 ps, 5% OCV, 27 ps uncertainty | WNS >= 0 at sign-off | +0.07 ps at global route (TNS 0); +0.59 ps after placement, -19.9 ps after the tree | run2 |
| Hold at SS and FF, 8 ps | >= 0 | +9.9 ps at global route, with 9,703 hold buffers from the tree stage | run2 |
| Throughput | >= 2670 coefficients per 1000 cycles | 3790 at N = 4 (3428 at 5, 3830 at 6) | CI run of f3e714a; tests/lanes/run.sh on 97d4ca0 |
| Requantizer latency | identical, <= 13 cycles | L = 5 on every beat (assertion in every bench run) | bench on 97d4ca0 |
| Bench, coverage, mutants | pass; 90% lines and branches | pass: 99.2% lines, 98.8% branches; mutants 27 of 30 and 19 of 20 (survivors listed in signoff/pending) | CI run of f3e714a |
| Stage balance of the lanes | spread < 178.6 ps at SS | 79.3 ps after placement (stages 678 to 758 ps); 216 ps on the old lane | run2, checks/stage_balance.tcl |
| Fanout of flops feeding the lanes | <= 24 after cloning | 24 (25 lane-feeding flops, none over) after placement | run2, checks/lane_fanout.tcl |
| SLVT share | <= 25% of cells | 0.05% after placement | run2, checks/cell_mix.tcl |
| Flops behind clock gates | >= 90% | 99.23% (9,061 of 9,131) after placement | run2, checks/cell_mix.tcl |
| Idle standard-cell power | <= 15% of workload power | 1.61% at TT on the pre-freeze placed netlist, without clock tree or SPEF; not yet on the final netlist | checks/idle_power |
| Outline | 1.5:1 at 54%, fixed at RTL freeze | die 210.168 x 140.13 um, 54.06% at floorplan | run2 |
| Pins, macros, layers, chains | plan | all 13 rules of the placed-design check pass | run2 |
| Static IR drop | <= 3% per rail | not measured | |
| Size | about 50,000 cells (ceiling 100,000) | 71,241 logic cells at N = 4 | run2 synthesis |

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
