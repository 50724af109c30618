# Rivoli-QRM

Rivoli-QRM is a QP and scaling-list remapper for a cloud transcoder pipe. It
requantizes AVC or HEVC transform coefficient levels into HEVC or VVC levels
without an inverse transform, forms each target quantization group's QP from
the source QP map, and emits the group's delta QP in target syntax. It is one
flat hard macro, `rivoli_qrm`, on ASAP7 at 1.12 GHz, with nine SRAMs and four
requantizer lanes.

## Status

**Release 1.0 is commit 647ce05**, signed off on run9 (runs/run9.rst):
`make signoff SIGNOFF_ARGS=--record` in a clean clone of that commit gave
`SIGNOFF PASS rivoli_qrm: 28 passed` with the lock compared, and
`signoff run signoff/rivoli_qrm.toml --release` gave `SIGNOFF PASS
rivoli_qrm: 29 passed`. It misses one target of the specification, idle
power (16.32% against 15%), and stays buildable from its own checkout.

Release 1.1 is not made yet. Its design is on main:

* Idle power. Each SRAM is clocked through a gate that its access
  enable opens, the tree builder's balancing chains run in BUFx2 RVT
  cells, and global routing's hold repair takes more margin at the SRAM
  clock pins (run10, runs/run10.rst: 14.26% routed).
* Three port faults found at commit eb5c6fd, mended with bench tests
  that fail on it (doc/design_review.rst, section 10). qpmap_ready and coef_ready now
  fall after the picture's last map word and last region, so a source
  that runs ahead no longer hangs the block. A VVC target predicts the
  first group of each CTB row from the CU above (H.266 clause 8.7.1),
  which changed the expected delta QPs of six cases. A three-unit
  coefficient queue lets five and six lanes run at 0.993 and 0.990
  levels per lane per cycle on long TBs (0.695 and 0.661 before).
* Global routing repairs hold with a 16 ps margin, since sign-off read
  scan hops up to 13 ps below the estimate on run10.

run12 (runs/run12.rst) is that design, commit c20941f, from an empty
build folder at fourteen threads, routed with 0 violations. On its final
database `signoff run --only equiv,rtl,slack,clocks,electrical,routing,drc,lvs,ir,antenna`
gave `SIGNOFF FAIL` on two checks:

* slack: hold -1.43 ps at SS on one input path (qpmap_unit[5] to
  u_qp_path/u_writer/entry1[23]), in func and shift. Setup is +7.0 ps
  at SS.
* rtl: 2,113 registers' next states not proved equal to the RTL and six
  QP-map address inputs, not traced yet (run10 listed 1,239).

equiv, clocks (clock slew 54.5 ps, port skew 37.98 ps), electrical,
routing, DRC, LVS and IR drop (0.74%) pass, so run10's failures on
equiv, clock slew and the scan inputs are gone. Idle power on run12,
routed and extracted, is 13.95% of the workload's, within the 15%
limit. The full `make signoff SIGNOFF_ARGS=--record` of run12 gave
`SIGNOFF FAIL rivoli_qrm: 26 passed; failed: rtl, slack` (runs/signoff.csv
is its record), and the project's timing checks on the routed database
pass (stage balance 76.1 ps, lane fanout 24, SLVT 1.59%, gated flops
99.17%). Its hand-off reload and simulation checks had not finished when
this README was written. Release 1.1 is not made.

The outline stays as fixed at RTL freeze (commit f01cda7). The changes
since then (the lanes' reset register, the SRAM gates and the port
fixes) raise utilization at floorplan to 55.74% against the 54% of the
freeze, which stands in signoff/pending. The release build uses
fourteen threads, the Makefile's default. Every stage's stamp carries
the thread count, because placement, the tree, repair and routing give
the same database only at the same count.

![Routed layout](runs/images/routed.png)

The picture is drawn from run12's final database (`make routed-image`):
macros outlined and named, standard cells shaded by unit and density,
signal wires as a light haze, no power straps.

Still open: release 1.1, which needs a routed database that passes
sign-off (run12 fails rtl and one hold path); the port-skew room of
clk (6.7 ps on run12, where the closure asks for 10 ps); one mutant survivor (seed 2 number 23, a gate
clock inverted) argued, not proved; the ECO's routing, which has not
finished on any database (off by default); doc/integration.rst and the
hand-off views, still run9's; and the items in signoff/pending. The
figures of this README come from run9 unless marked run10 or run12,
and from the CI of commit 961e16b (25 minutes in a clean clone, beside a flow
run).

## Targets and measured results

The targets of the specification are listed below against the figures
of release 1.0 (run9, signed off), with run10's where they differ in a
way that matters for release 1.1. run9's sign-off runs are `make
signoff` in clean clones of commit d719427 and of the release commit
647ce05, and run10's is `make signoff` in a clean clone of commit
fdf9446 (runs/run10.rst). "CI" is the CI test in a clean clone of commit
e8b8dd2.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup at SS, 893 ps, 5% OCV, 27 ps uncertainty | WNS >= 0 at sign-off | +17.0 ps at SS (u_config/u_request to u_config/u_answer); run12 +7.0 ps at SS | run9 and run12, sign-off |
| Hold at SS, TT and FF, 8 ps | >= 0 | +1.48 ps at FF (SRAM write data of u_recip1, an estimate: typical SRAM view); crossings +8.4 ps at FF. run12: -1.43 ps at SS on one input path (qpmap_unit[5]), +0.52 ps at TT, +4.12 ps at FF | run9 and run12, sign-off |
| Throughput | >= 2670 coefficients per 1000 cycles | 3790 at N = 4; 3802 on main | run9, sign-off bench; CI of 961e16b |
| Requantizer latency | identical, <= 13 cycles | L = 5 on every beat (assertion in every bench run) | run9, sign-off bench |
| Bench, coverage, mutants | pass; 90% lines and branches | pass: 99.2% lines, 98.8% branches; mutants 29 of 30 and 19 of 20 (survivors in signoff/pending) | run9, sign-off |
| Equivalence, gate-level simulation | pass | equiv, rtl and gatesim pass on the final netlist | run9, sign-off |
| Routing, DRC, LVS | pass | pass: 0 router violations, 0 opens and shorts, GDS traced to the cells' pins | run9, sign-off |
| Input slew and capacitance | limits of the libraries | pass at SS, TT and FF (worst slew 302.5 ps at FF against 320 ps, worst load 13.7 of 23.0 fF) | run9, sign-off |
| Clock slew | <= 60 ps at TT | 54.1 ps, no pin over; run12 54.5 ps | run9 and run12, sign-off |
| Clock port skew | within 5% of the period (44.65 ps) | 39.3 ps at SS, 27.0 ps at TT, 19.8 ps at FF; run12 37.98 ps at SS | run9 and run12, sign-off |
| Clock insertion delay | 350 ps at SS (specification) | 345.4 ps register mean at SS, 201.1 ps at FF | run9, hand-off clock figures |
| Stage balance of the lanes | spread < 178.6 ps at SS | 82.2 ps (stages 777.0 to 859.2 ps) | run9, checks/stage_balance.tcl |
| Fanout of flops feeding the lanes | <= 24 after cloning | 24 (28 lane-feeding flops with the reset register, none over) | run9, checks/lane_fanout.tcl |
| SLVT share | <= 25% of cells | 1.71% (1,346 of 78,776 cells) | run9, checks/cell_mix.tcl |
| Flops behind clock gates | >= 90% | 99.21% (9,062 of 9,134) | run9, checks/cell_mix.tcl |
| Idle standard-cell power | <= 15% of workload power | 16.32% (2.785 of 17.066 mW), missed. run12: 13.95% routed and extracted, on a database that fails sign-off | run9 and run12, checks/idle_power |
| Static IR drop | <= 3% per rail | 1.15% (VDD), 1.06% (VSS); run12 0.74% | run9 and run12, sign-off |
| Outline | 1.5:1 at 54%, fixed at RTL freeze | die 210.168 x 140.13 um (29,451 um2), 54.12% at floorplan; 55.74% on main, in signoff/pending | run6 (run9's placement); CI of 961e16b |
| Pins, macros, layers, chains | plan | the other 12 rules of the placed-design check pass | CI of 961e16b |
| Size | about 71,000 logic cells (ceiling 100,000) | 71,247 logic cells at N = 4 | run9, sign-off |
| Scan | 16 chains shift | 16 of 16 chains shift, longest 607 flops | run9, checks/scan_shift |
| Reset | no control output unknown after reset | 9 control outputs known in 50 cycles after resets of 9 cycles | run9, checks/reset_xcheck |
| Hand-off views | reload within a few ps of sign-off | largest model gap 0.57 ps, sign-off port paths within 0.05 ps | run9, `make handoff-check` |

Every open item stands in signoff/pending with its figure. The block is
flat, with no hardened partition, so sign-off's own timing is the flat
timing and no separate flat-timing script is needed.

## Use

| Command | What it does |
|---|---|
| `make ci` | The CI test: model checks and the product-row check, then side by side `signoff run --only lock,design,bench,coverage,mutants` and the flow through global placement with the placed-design check, its failing-input test, the gate depth step's inverter test and `signoff run --early`, and the SRAM read-data capture bench (25 minutes in a clean clone of 961e16b, beside a flow run) |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `eco`, `final`, `gds` | Flow stages under `build/orfs`, each run again only when the content of its inputs changes; the routed database goes to the finishing steps as it is, and `ECO=run` puts the ECO stage between them |
| `make handoff` | GDS, LEF, Liberty at SS and FF in both modes, netlist, SPEF at SS and FF, SDC, clock figures and reports of the routed block in `build/handoff` (doc/integration.rst) |
| `make handoff-check`, `make handoff-check-test` | Reloads the LEF and Liberty around a top and compares port timing with the routed block, and its failing-input test |
| `make signoff` | Rebuilds everything, builds the views, runs `signoff run signoff/rivoli_qrm.toml` in both modes, the project's own checks and the reload check of the views; `SIGNOFF_ARGS=--record` renews runs/signoff.csv |
| `make checks-sta`, `make checks-sta-test` | Stage balance, lane fanout, SLVT share, gated flops, clock tree, utilization and the SRAM path report on a database, and their failing-input tests |
| `make checks-sim`, `make checks-sim-test` | Scan shift through every chain, the four-state reset check and the idle power ratio on a gate-level netlist, and their failing-input tests |
| `make idle-power-breakdown` | Idle power by group of cells (tree, delay buffers, gates, SRAM taps, flops), a report after `idle-power` |
| `make image`, `make routed-image` | Draw the placed picture into `build/orfs` and the floorplan picture of the final database into runs/images, from the databases as they stand |
| `make lanes` | Own RTL simulation of the bench at N = 4, 5 and 6 against the model |
| `make sram-capture` | The top bench with the SRAM clock gates bypassed and the platform's SRAM model, which must pass, and with read data a cycle late, which must fail |
| `make formal` | The mutant proofs of runs/mutants, each with its control mutant |
| `python3 tests/gen_cases.py --lanes 4 5 6` | Regenerates the test cases from the reference model |

`build/` may be a link to a folder outside the checkout; it is never
committed. On run10 the flow took 2 minutes for synthesis, 17 for
placement, 18 for the tree stage, 24 for global routing and 63 for
detailed routing at fourteen threads (30.8 GB), which should not share
the machine with a sign-off run.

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
