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
  that fail on it (design review, section 10). qpmap_ready and coef_ready now
  fall after the picture's last map word and last region, so a source
  that runs ahead no longer hangs the block. A VVC target predicts the
  first group of each CTB row from the CU above (H.266 clause 8.7.1),
  which changed the expected delta QPs of six cases. A three-unit
  coefficient queue lets five and six lanes run at 0.993 and 0.990
  levels per lane per cycle on long TBs (0.695 and 0.661 before).
* Global routing repairs hold with a 16 ps margin, since sign-off read
  scan hops up to 13 ps below the estimate on run10.
* Synthesis keeps every RTL register as one flop under its RTL name
  (commit 65c9747; design review, section 11). On run12, sign-off's rtl
  check found no partner for registers that synthesis had merged, joined
  into wide words or merged into a read port, nor for the clones that
  placement makes of four lane feeders. The check passes on the new
  synthesized netlist. The four cloned RTL registers are listed under
  [[retimed]] in signoff/rivoli_qrm.toml, so the lane registers that
  they feed are compared by the check's random runs and not proved.
* The flow's SDC gives the data inputs a minimum budget 10 ps below
  sign-off's, since run12 missed hold by 1.43 ps on one input path that
  global routing had repaired to its margin.

run13 (runs/run13.rst) is that design, commit 65c9747, from an empty
build folder at fourteen threads: `make signoff SIGNOFF_ARGS=--record`
in a clean clone, 3 hours 10 minutes to the sign-off verdict, routed
with 0 violations. It gave `SIGNOFF FAIL rivoli_qrm: 26 passed; failed:
structure, clocks` (runs/signoff.csv is its record):

* structure: the configuration still allowed dqp_qp[6] as a constant
  output, which synthesis now drives from its register. Commit 162110e
  removes the allowance; `signoff run --only structure` on the same
  build then passed.
* clocks: the port skew of clk at SS is 52.1 ps against 44.65 ps (8 of
  293 port registers over, led by the coefficient path's region
  sequencer behind four of the tree builder's balancing buffers), and
  the clock slew at TT is 61.7 ps against 60 ps on the 16 far sinks of
  one leaf buffer of the writer's rows clock. Both stand in
  signoff/pending: `signoff run --only clocks,structure` on this build
  then reads OPEN (structure passing), which is not signed off.

rtl, equiv, slack (setup +6.25 ps at SS, hold +5.52 ps at FF and +9.54
ps at SS), electrical, routing, DRC, LVS, IR drop (0.75%), the bench,
coverage and mutants pass, so run12's failures on rtl and hold are gone.
The project's timing checks on the routed database pass (stage balance
68.4 ps, lane fanout 24, SLVT 2.20%, gated flops 99.17%, utilization
60.36%), and so do the hand-off reload check, the scan shift through
all 16 chains, the reset check and idle power (14.79%, routed and
extracted). Release 1.1 is not made: it needs the two clock misses mended,
by an ECO on this routed database or in the tree stage, and then
`make signoff` and `--release` on one commit.

The outline stays as fixed at RTL freeze (commit f01cda7). The changes
since then (the lanes' reset register, the SRAM gates and the port
fixes) raise utilization at floorplan to 55.76% against the 54% of the
freeze, which stands in signoff/pending. The release build uses
fourteen threads, the Makefile's default. Every stage's stamp carries
the thread count, because placement, the tree, repair and routing give
the same database only at the same count.

![Routed layout](runs/images/routed.png)

The picture is drawn from run13's final database (`make routed-image`):
macros outlined and named, standard cells shaded by unit and density,
signal wires as a light haze, no power straps.

Still open: release 1.1, which needs the port skew of clk at SS and the
clock slew at TT mended on a routed database (run13 misses both, and
passes every other check); the port-skew room of clk, where the closure
asks for 10 ps; one mutant survivor (seed 2 number 23, a gate clock
inverted) argued, not proved; the ECO's routing, which has not finished
on any database (off by default; a trial on run12 was stopped after its
first pass with 1,840 violations); the lane registers that the four
cloned lane feeders reach, which the rtl check compares by random runs
and does not prove; doc/integration.rst, which describes release
1.0's views (run9); and the items in signoff/pending. The figures of this README
come from run9 unless marked run12 or run13, and from the CI of commit
7edfb46 (15 minutes in a clean clone, beside a flow run).

## Targets and measured results

The targets of the specification are listed below against the figures
of release 1.0 (run9, signed off) and of run13, the design of release
1.1, which fails sign-off on the two clock figures marked. run9's
sign-off runs are `make signoff` in clean clones of commit d719427 and
of the release commit 647ce05; run13's is `make signoff` in a clean
clone of commit 65c9747 (runs/run13.rst). "CI" is the CI test in a clean
clone of commit 7edfb46.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup at SS, 893 ps, 5% OCV, 27 ps uncertainty | WNS >= 0 at sign-off | +17.0 ps at SS (u_config/u_request to u_config/u_answer); run13 +6.25 ps at SS (qpmap_unit[3] to the QP-map writer's region sequencer gate) | run9 and run13, sign-off |
| Hold at SS, TT and FF, 8 ps | >= 0 | +1.48 ps at FF (SRAM write data of u_recip1, an estimate: typical SRAM view); crossings +8.4 ps at FF. run13: +5.52 ps at FF, +9.54 ps at SS | run9 and run13, sign-off |
| Throughput | >= 2670 coefficients per 1000 cycles | 3790 at N = 4; run13 3802 | run9 and run13, sign-off bench |
| Requantizer latency | identical, <= 13 cycles | L = 5 on every beat (assertion in every bench run) | run9 and run13, sign-off bench |
| Bench, coverage, mutants | pass; 90% lines and branches | pass: 99.1% lines, 98.7% branches; mutants 29 of 30 and 19 of 20 (survivors in signoff/pending) | run13, sign-off |
| Equivalence, gate-level simulation | pass | equiv, rtl and gatesim pass on the final netlist; run13's rtl proves 9,853 of 9,940 registers and compares the rest by random runs | run9 and run13, sign-off |
| Routing, DRC, LVS | pass | pass: 0 router violations, 0 opens and shorts, GDS traced to the cells' pins | run9 and run13, sign-off |
| Input slew and capacitance | limits of the libraries | pass at SS, TT and FF (run13: worst slew 280.8 ps at FF against 320 ps, worst load 11.8 of 23.0 fF) | run9 and run13, sign-off |
| Clock slew | <= 60 ps at TT | 54.1 ps, no pin over; **run13 61.7 ps on 16 pins, missed** (signoff/pending) | run9 and run13, sign-off |
| Clock port skew | within 5% of the period (44.65 ps) | 39.3 ps at SS, 27.0 ps at TT, 19.8 ps at FF; **run13 52.1 ps at SS, missed** (36.9 ps at TT, 32.0 ps at FF) | run9 and run13, sign-off |
| Clock insertion delay | 350 ps at SS (specification) | 345.4 ps register mean at SS, 201.1 ps at FF; run13 341.1 ps at SS, 196.3 ps at FF | run9 and run13, hand-off clock figures |
| Stage balance of the lanes | spread < 178.6 ps at SS | 82.2 ps; run13 68.4 ps (stages 768.0 to 836.4 ps) | run9 and run13, checks/stage_balance.tcl |
| Fanout of flops feeding the lanes | <= 24 after cloning | 24; run13 24 (29 lane-feeding flops with the clones, none over) | run9 and run13, checks/lane_fanout.tcl |
| SLVT share | <= 25% of cells | 1.71%; run13 2.20% (1,887 of 85,646 cells) | run9 and run13, checks/cell_mix.tcl |
| Flops behind clock gates | >= 90% | 99.21%; run13 99.17% (9,849 of 9,931) | run9 and run13, checks/cell_mix.tcl |
| Idle standard-cell power | <= 15% of workload power | 16.32% (2.785 of 17.066 mW), missed. run12: 13.95% routed and extracted; run13: 14.79% (2.528 of 17.097 mW), routed and extracted, on a database that fails sign-off on its clocks | run9, run12 and run13, checks/idle_power |
| Static IR drop | <= 3% per rail | 1.15% (VDD), 1.06% (VSS); run13 0.75% (VDD), 0.65% (VSS) | run9 and run13, sign-off |
| Outline | 1.5:1 at 54%, fixed at RTL freeze | die 210.168 x 140.13 um (29,451 um2), 54.12% at floorplan; 55.76% on main, in signoff/pending | run6 (run9's placement); CI of 7edfb46 |
| Pins, macros, layers, chains | plan | the other 12 rules of the placed-design check pass | CI of 7edfb46 |
| Size | about 71,000 logic cells (ceiling 100,000) | 71,247 logic cells at N = 4; run13 73,856 | run9 and run13, sign-off |
| Scan | 16 chains shift | 16 of 16 chains shift, longest 607 flops; run13 16 of 16, longest 667 flops | run9 and run13, checks/scan_shift |
| Reset | no control output unknown after reset | 9 control outputs known in 50 cycles after resets of 9 cycles; run13 the same | run9 and run13, checks/reset_xcheck |
| Hand-off views | reload within a few ps of sign-off | largest model gap 0.57 ps, sign-off port paths within 0.05 ps; run13 largest model gap 6.38 ps (coef_ready output setup at FF, bound 8 ps), sign-off port paths within 0.05 ps | run9 and run13, `make handoff-check` |

Every open item stands in signoff/pending with its figure. The block is
flat, with no hardened partition, so sign-off's own timing is the flat
timing and no separate flat-timing script is needed.

## Use

| Command | What it does |
|---|---|
| `make ci` | The CI test: model checks and the product-row check, then side by side `signoff run --only lock,design,bench,coverage,mutants` and the flow through global placement with the placed-design check, its failing-input test, the gate depth step's inverter test and `signoff run --early`, and the SRAM read-data capture bench (15 minutes in a clean clone of 7edfb46, beside a flow run) |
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
committed. On run13 the flow took 3 minutes for synthesis, 13 for
placement, 30 for the tree stage, 61 for global routing and 55 for
detailed routing at fourteen threads (31.4 GB), and the finishing steps,
views and sign-off run another 27; it should not share the machine with
a sign-off run.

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
