# Rivoli-QRM

Rivoli-QRM is a QP and scaling-list remapper for a cloud transcoder pipe. It
requantizes AVC or HEVC transform coefficient levels into HEVC or VVC levels
without an inverse transform, forms each target quantization group's QP from
the source QP map, and emits the group's delta QP in target syntax. It is one
flat hard macro, `rivoli_qrm`, on ASAP7 at 1.12 GHz, with nine SRAMs and four
requantizer lanes.

![Placed layout](runs/images/placed.png)

The picture shows the placed block (global placement) coloured by unit: the
four lanes in red, the coefficient writer, reader, queue and beat former in
blues, the QP path in green, the configuration in orange, and the SRAMs in
grey along the north and south edges of the west half.

## Status

The block is **not signed off**. The RTL, the reference model, the testbench
and the flow through global placement are in place; clock tree, routing, GDS
and the full sign-off run are open. FIGURES_STATUS

## Targets and measured results

TARGET_TABLE

## Use

| Command | What it does |
|---|---|
| `make ci` | The CI test: model checks, `signoff run --only lock,design,bench,mutants,coverage`, the flow through global placement, `signoff run --early` on the placed database, and the placed-design check with its failing-input test |
| `make synth`, `make floorplan`, `make place` | Flow stages under `build/orfs`, each restarted only when its inputs change |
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
