# Rivoli-QRM

Rivoli-QRM is a QP and scaling-list remapper for a cloud transcoder pipe. It
requantizes AVC or HEVC transform coefficient levels into HEVC or VVC levels
without an inverse transform, forms each target quantization group's QP from
the source QP map, and emits the group's delta QP in target syntax. It is one
flat hard macro, `rivoli_qrm`, on ASAP7 at 1.12 GHz, with nine SRAMs and four
requantizer lanes.

## Status

**Release 1.1 is commit 7503841**, signed off on run15 (runs/run15.rst):
`make signoff SIGNOFF_ARGS=--record` on that commit, from an empty build
folder at the Makefile's fourteen threads with the ECO stage, gave
`SIGNOFF PASS rivoli_qrm: 28 passed` and every project check passing,
and `signoff run signoff/rivoli_qrm.toml --release` on the same build at
commit 0627d4f, which only removes the pending row of the release, gave
`SIGNOFF PASS rivoli_qrm: 29 passed`, with the lock compared.

Release 1.1 against release 1.0 (commit 647ce05, run9):

* Idle power. Each SRAM is clocked through a gate that its access
  enable opens, the tree builder's balancing chains run in BUFx2 RVT
  cells, and global routing's hold repair takes more margin at the SRAM
  clock pins. run15 reads 14.77% (2.528 of 17.117 mW), routed and
  extracted, within the 15% limit that release 1.0 missed (16.32%).
* Three port faults found at commit eb5c6fd, mended with bench tests
  that fail on it (design review, section 10). qpmap_ready and coef_ready now
  fall after the picture's last map word and last region, so a source
  that runs ahead no longer hangs the block. A VVC target predicts the
  first group of each CTB row from the CU above (H.266 clause 8.7.1),
  which changed the expected delta QPs of six cases. A three-unit
  coefficient queue lets five and six lanes run at 0.993 and 0.990
  levels per lane per cycle on long TBs (0.695 and 0.661 before).
* Global routing repairs hold with a 16 ps margin, and the flow's SDC
  gives the data inputs a minimum budget 10 ps below sign-off's.
* Synthesis keeps every RTL register as one flop under its RTL name
  (design review, section 11), so that sign-off's rtl check finds a
  partner for each. The four lane feeders that placement clones are
  listed under [[retimed]] in signoff/rivoli_qrm.toml, so the lane
  registers that they feed are compared by the check's random runs and
  not proved.
* The ECO stage runs by default (design review, R11-4 to R11-6). It
  moves the registers on port paths of clk that sit more than 34 ps
  from the mean clock arrival a buffer level earlier, or behind a delay
  buffer of their own, splits the clock leaf nets whose far pins are
  over 58 ps of slew at SS, repairs slew and hold, and routes the block
  again from its global routes. On run15 it moved 14
  registers, added 3 clock delay buffers, 3 copies of leaf buffers, 5
  slew and 22 hold buffers, and routed with 0 violations. Without it
  run13 missed the port skew of clk at SS (52.1 ps against 44.65
  ps) and the clock slew at TT (61.7 ps against 60 ps); run15 reads 34.4
  ps and 52.9 ps.

The outline stays as fixed at RTL freeze (commit f01cda7). The changes
since then (the lanes' reset register, the SRAM gates and the port
fixes) raise utilization at floorplan to 55.76% against the 54% of the
freeze, which stands in signoff/pending. The release build uses
fourteen threads, the Makefile's default. Every stage's stamp carries
the thread count, because placement, the tree, repair and routing give
the same database only at the same count.

![Routed layout](runs/images/routed.png)

The picture is drawn from run15's final database (`make routed-image`):
macros outlined and named, standard cells shaded by unit and density,
signal wires as a light haze, no power straps.

Still open: one mutant survivor (seed 2 number 23, a gate clock
inverted) argued, not proved; the lane registers that the four cloned
lane feeders reach, which the rtl check compares by random runs and
does not prove; the handover and rate
behaviour at five and six lanes, which only the project's own lanes runs
check (`make lanes`), since the sign-off bench builds N = 4; and the
items in signoff/pending. The figures
of this README come from run15 unless marked otherwise, and from the CI
of commit 7edfb46 (15 minutes in a clean clone, beside a flow run).

## Targets and measured results

The targets of the specification are listed below against the figures
of release 1.1 (run15, runs/run15.rst), with release 1.0's (run9) in
brackets where they differ. run15's sign-off is `make signoff
SIGNOFF_ARGS=--record` on commit 7503841 from an empty build folder;
"CI" is the CI test in a clean clone of commit
7edfb46.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup at SS, 893 ps, 5% OCV, 27 ps uncertainty | WNS >= 0 at sign-off | +5.72 ps at SS, qpmap_unit[3] to the QP-map writer's region sequencer gate (run9 +17.0 ps) | run15, sign-off |
| Hold at SS, TT and FF, 8 ps | >= 0 | +3.49 ps at FF (a scan hop in the coefficient queue), +9.87 ps at SS (run9 +1.48 ps at FF) | run15, sign-off |
| Throughput | >= 2670 coefficients per 1000 cycles | 3802 at N = 4 (run9 3790) | run15, sign-off bench |
| Requantizer latency | identical, <= 13 cycles | L = 5 on every beat (assertion in every bench run) | run15, sign-off bench |
| Bench, coverage, mutants | pass; 90% lines and branches | pass: 99.1% lines, 98.7% branches; mutants 29 of 30 and 19 of 20 (survivors in signoff/pending) | run15, sign-off |
| Equivalence, gate-level simulation | pass | equiv, rtl and gatesim pass on the final netlist; rtl proves 9,853 of 9,940 registers and compares the rest in 64 random runs with 0 differences | run15, sign-off |
| Routing, DRC, LVS | pass | pass: 0 router violations, 0 opens and shorts, GDS traced to the cells' pins | run15, sign-off |
| Input slew and capacitance | limits of the libraries | pass at SS, TT and FF: worst slew 269.7 ps at FF against 320 ps, worst load 11.8 of 23.0 fF | run15, sign-off |
| Clock slew | <= 60 ps at TT | 52.9 ps, no pin over (run9 54.1 ps) | run15, sign-off |
| Clock port skew | within 5% of the period (44.65 ps) | 34.4 ps at SS (10.2 ps of room), 25.5 ps at TT, 21.8 ps at FF (run9 39.3 ps at SS) | run15, sign-off |
| Clock insertion delay | 350 ps at SS (specification) | 341.2 ps register mean at SS, 196.3 ps at FF (run9 345.4 and 201.1 ps) | run15, hand-off clock figures |
| Stage balance of the lanes | spread < 178.6 ps at SS | 71.4 ps, stages 766.9 to 838.3 ps (run9 82.2 ps) | run15, checks/stage_balance.tcl |
| Fanout of flops feeding the lanes | <= 24 after cloning | 24 (29 lane-feeding flops with the clones, none over) | run15, checks/lane_fanout.tcl |
| SLVT share | <= 25% of cells | 2.20% (1,887 of 85,679 cells; run9 1.71%) | run15, checks/cell_mix.tcl |
| Flops behind clock gates | >= 90% | 99.17% (9,849 of 9,931; run9 99.21%) | run15, checks/cell_mix.tcl |
| Idle standard-cell power | <= 15% of workload power | 14.77% (2.528 of 17.117 mW), routed and extracted (run9 16.32%, missed) | run15, checks/idle_power |
| Static IR drop | <= 3% per rail | 0.75% (VDD), 0.65% (VSS) (run9 1.15% and 1.06%) | run15, sign-off |
| Outline | 1.5:1 at 54%, fixed at RTL freeze | die 210.168 x 140.13 um (29,451 um2); 55.76% at floorplan, in signoff/pending (run9 54.12%) | CI of 7edfb46 |
| Pins, macros, layers, chains | plan | the other 12 rules of the placed-design check pass | CI of 7edfb46 |
| Size | about 71,000 logic cells (ceiling 100,000) | 73,856 logic cells at N = 4 (run9 71,247) | run15, sign-off |
| Scan | 16 chains shift | 16 of 16 chains shift, 652 to 667 flops on clk and 110 on s_axi_aclk (run9 longest 607) | run15, checks/scan_shift |
| Reset | no control output unknown after reset | 9 control outputs known in 50 cycles after resets of 9 cycles | run15, checks/reset_xcheck |
| Hand-off views | reload within a few ps of sign-off | largest model gap 6.46 ps (coef_ready output setup at FF, bound 8 ps; run9 0.57 ps), sign-off port paths within 0.05 ps | run15, `make handoff-check` |

Every open item stands in signoff/pending with its figure. The block is
flat, with no hardened partition, so sign-off's own timing is the flat
timing and no separate flat-timing script is needed.

## Use

| Command | What it does |
|---|---|
| `make ci` | The CI test: model checks and the product-row check, then side by side `signoff run --only lock,design,bench,coverage,mutants` and the flow through global placement with the placed-design check, its failing-input test, the gate depth step's inverter test and `signoff run --early`, and the SRAM read-data capture bench (15 minutes in a clean clone of 7edfb46, beside a flow run) |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `eco`, `final`, `gds` | Flow stages under `build/orfs`, each run again only when the content of its inputs changes; the ECO stage runs between routing and the finishing steps, and `ECO=skip` leaves it out |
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
committed. On run15 `make signoff` took 4 hours 43 minutes from an
empty build folder at fourteen threads: 24 minutes to detailed
placement, 30 for the tree stage, 52 for global routing, 62 for
detailed routing (30.8 GB), 62 for the ECO stage (its routing of the
whole block 54, 33.3 GB), 5 for the finishing steps and
GDS, and 48 for the views, the sign-off run and the project's checks. The flow should not share the
machine with a sign-off run, nor two routing steps with each other.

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
