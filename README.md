# Rivoli-QRM

Rivoli-QRM is a QP and scaling-list remapper for a cloud transcoder pipe. It
requantizes AVC or HEVC transform coefficient levels into HEVC or VVC levels
without an inverse transform, forms each target quantization group's QP from
the source QP map, and emits the group's delta QP in target syntax. It is one
flat hard macro, `rivoli_qrm`, on ASAP7 at 1.12 GHz, with nine SRAMs and four
requantizer lanes.

![Placed layout](runs/images/placed.png)

The picture shows the block after global placement in the CI run of
commit a2a1669, coloured by unit: the
four lanes in red, the coefficient writer, reader, queue and beat former in
blues, the QP path in green, the configuration in orange, and the SRAMs in
grey along the north and south edges of the west half.

## Status

The block is **not signed off**. The RTL, the reference model, the testbench
and the flow through global placement are in place; clock tree, routing, GDS
and the full sign-off run are open. Figures below name the commit and run that made them. RTL freeze has
not been declared.

## Targets and measured results

The targets of the specification are listed below against the latest
measured figure. "place-2" is the flow run through detailed placement on
RTL commit dc3a5d6 (runs/first-placement.rst), and "bench" is the
sign-off command's bench run on commit a2a1669.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup at SS, 893 ps, 5% OCV, 27 ps uncertainty | WNS >= 0 at sign-off; -45 ps after placement | -61 ps after placement; +0.01 ps after setup repair on the placed database; no clock tree yet | place-2, place-2r |
| Hold at SS and FF, 8 ps | >= 0 | not run | |
| Throughput | >= 2670 coefficients per 1000 cycles | 3789 at N = 4 (3427 at 5, 3829 at 6) | bench workload; tests/lanes/run.sh |
| Requantizer latency | identical, <= 13 cycles | L = 6 on every beat (assertion in every bench run) | bench |
| Bench, coverage, mutants | pass; 90% lines and branches | pass; 99.0% lines, 98.6% branches; mutants 29 of 30 and 19 of 20 | signoff --only on a2a1669 |
| Stage balance of the lanes | spread < 178.6 ps at SS | 144 ps in a trial synthesis of the lanes alone; not measured on the routed block | lane trial |
| Fanout of flops feeding the lanes | <= 24 after cloning | not measured; cloning not written | |
| SLVT share | <= 25% of cells | 0.2% after placement | place-2 |
| Flops behind clock gates | >= 90% | 99.4% (10,659 of 10,727) | place-2 |
| Idle standard-cell power | <= 15% of workload power | not measured | |
| Outline | 1.5:1 at 54% | die 252.72 x 168.48 um, 53.87% at floorplan | place-2 |
| Pins, macros, layers, chains | plan | all 13 rules of the placed-design check pass | place-2 |
| Static IR drop | <= 3% per rail | not measured | |
| Size | about 50,000 cells | 122,084 logic cells at N = 4 | place-2 synthesis |

Every open item stands in signoff/pending with its figure. The block is
flat, with no hardened partition, so sign-off's own timing is the flat
timing and no separate flat-timing script is needed.

## Use

| Command | What it does |
|---|---|
| `make ci` | The CI test: model checks, `signoff run --only lock,design,bench,mutants,coverage`, the flow through global placement, `signoff run --early` on the placed database, and the placed-design check with its failing-input test |
| `make synth`, `make floorplan`, `make place` | Flow stages under `build/orfs`, each restarted only when its inputs change |
| `make placed-timing` | Setup repair on the placed database, with its report in `build/orfs/placed_timing.txt` |
| `make image` | Redraws the layout picture from the global placement |
| `make lanes` | Own RTL simulation of the bench at N = 4, 5 and 6 against the model |
| `python3 tests/gen_cases.py --lanes 4 5 6` | Regenerates the test cases from the reference model |

`build/` may be a link to a folder outside the checkout; it is never
committed.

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
