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
since, made to meet the fanout rule. The last full sign-off run is run6's
(flow of commit d5adf89, routed database without the ECO): SIGNOFF OPEN
with 26 checks passed and slack open, setup -11.0 ps at SS on three input
paths from level_ready and hold -6.7 ps at FF on scan_in[9]
(runs/run6.rst).

Runs run7 and run8 (runs/run8.rst) rebuild the clock tree stage on run6's
placement. After the tree, clock gates that clock mostly port registers
and sit early get buffers at their clock pin, and each scan input gets a
fixed hold delay. run8a, with a BUFx6f tree, was routed (0 violations)
and sign-off ran on it for slack, clocks and electrical only:

- setup passes, +13.3 ps at SS (the level_ready paths now pass);
- hold misses by 4.8 ps at FF on 9 scan hops into the configuration
  tables, 0.7 ps at TT and 0.13 ps at SS;
- clocks fail: port skew of clk 63.0 ps at SS against 44.65 ps (the
  coefficient writer's input registers arrive late) and clock slew 60.3
  ps at TT on 4 pins against 60 ps;
- idle power after its tree was 13.08%, where the BUFx12f tree gave
  15.30%.

The tree therefore keeps BUFx12f (commit e41d08a). run8b, the same flow
with the BUFx12f tree, was routed (0 violations) and signed off for the
same three checks: clocks and electrical pass, and slack is open only on
hold, -3.4 ps at TT on two endpoints of the clk to s_axi_aclk crossing
(AXI read data). Setup is +22.4 ps at SS, port skew of clk 39.1 ps
against 44.65 ps, and clock slew 54.3 ps at TT. The full sign-off run,
with routing, DRC, LVS and the function checks, has not been made on
either run8 database.

![Routed layout](runs/images/routed.png)

The picture is drawn from the GDS of run6 without the ECO (M3 to M7
coloured, `make routed-image`).

Other changes since run6:

- Four more mutant survivors are proved equivalent by formal runs, each
  with a control mutant that fails, and the older proof harnesses now
  start with reset (`make formal`, runs/mutants). One survivor (seed 2
  number 23, a gate clock inverted) stays argued.
- The hand-off check runs in shift as well as func. The kit's clock gates
  have a conditional falling arc that the installed OpenSTA takes as
  constant with scan_en at 1, which disabled the rising clock arc behind
  every gate, so run6's shift models timed no scan port. The views and the
  check now read the sequential libraries without that condition, as
  sign-off does.

Still open: SIGNOFF PASS on a routed database of the current flow (the
full sign-off run of run8b, and the ECO for its two hold misses, whose
routing has not yet finished on any database); idle power, 16.34% on
run8b's routed database against 15% (four tree changes tried,
runs/run6.rst and runs/run8.rst); the port-skew room of clk (5.6 ps on
run8b, where the closure asks for 10 ps); one argued mutant survivor;
release 1.0; and the items in signoff/pending. The figures of this README
come from run6 (flow of commit d5adf89) unless marked run8b (flow of
commit 6c148e6 with the tree buffers of e41d08a) or run8a (flow of commit
6c148e6), and from the CI of commit 0c7fd2b.

## Targets and measured results

The targets of the specification are listed below against the latest
measured figure, each with its run. run6 is the flow of commit d5adf89
without the ECO stage (runs/run6.rst), its sign-off run made with the
configuration of that commit. run8b is the flow of commit 6c148e6 with
the tree buffers of e41d08a, on run6's placement and without the ECO,
with sign-off run for slack, clocks and electrical only (runs/run8.rst).
"CI" is the CI test in a clean clone of commit 0c7fd2b.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup at SS, 893 ps, 5% OCV, 27 ps uncertainty | WNS >= 0 at sign-off | +22.4 ps (run6: -11.0 ps on 3 input paths from level_ready) | run8b, sign-off of slack |
| Hold at SS and FF, 8 ps | >= 0 | -3.4 ps at TT, -3.2 at FF, -2.9 at SS, 2 endpoints of the clk to s_axi_aclk crossing (run6: -6.7 ps at FF on scan_in[9]) | run8b, sign-off of slack |
| Throughput | >= 2670 coefficients per 1000 cycles | 3790 at N = 4 | run6, sign-off bench |
| Requantizer latency | identical, <= 13 cycles | L = 5 on every beat (assertion in every bench run) | run6, sign-off bench |
| Bench, coverage, mutants | pass; 90% lines and branches | pass: 99.2% lines, 98.8% branches; mutants 29 of 30 and 19 of 20 (survivors in signoff/pending) | run6, sign-off |
| Equivalence, gate-level simulation | pass | equiv, rtl and gatesim pass on the final netlist | run6, sign-off |
| Routing, DRC, LVS | pass | pass: 0 router violations, 0 DRC violations, GDS traced to the cells' pins | run6, sign-off |
| Input slew and capacitance | limits of the libraries | pass at SS, TT and FF (worst slew 269.9 ps at SS) | run8b, sign-off of electrical |
| Clock slew | <= 60 ps at TT | 54.3 ps, no pin over (run8a, BUFx6f tree: 60.3 ps on 4 pins) | run8b, sign-off of clocks |
| Clock port skew | within 5% of the period (44.65 ps) | 39.1 ps at SS, 26.9 ps at TT (run8a, BUFx6f tree: 63.0 ps at SS) | run8b, sign-off of clocks |
| Clock insertion delay | 350 ps at SS (specification) | 344.2 ps register mean at SS, 200.4 ps at FF | run6, hand-off clock figures |
| Stage balance of the lanes | spread < 178.6 ps at SS | 91.8 ps (stages 769 to 861 ps) | run6, checks/stage_balance.tcl |
| Fanout of flops feeding the lanes | <= 24 after cloning | 24 (28 lane-feeding flops with the reset register, none over) | run6, checks/lane_fanout.tcl |
| SLVT share | <= 25% of cells | 1.98% (1,554 of 78,628 cells) | run6, checks/cell_mix.tcl |
| Flops behind clock gates | >= 90% | 99.21% (9,062 of 9,134) | run6, checks/cell_mix.tcl |
| Idle standard-cell power | <= 15% of workload power | 16.34% (2.788 of 17.069 mW), missed (run6: 16.28%); after the tree 15.30% with BUFx12f (run7a) and 13.08% with BUFx6f (run8a) | run8b, checks/idle_power |
| Static IR drop | <= 3% per rail | 1.15% (VDD), 1.06% (VSS) | run6, sign-off |
| Outline | 1.5:1 at 54%, fixed at RTL freeze | die 210.168 x 140.13 um (29,451 um2), 54.12% at floorplan | run6 |
| Pins, macros, layers, chains | plan | all 13 rules of the placed-design check pass | CI of 0c7fd2b |
| Size | about 71,000 logic cells (ceiling 100,000) | 71,247 logic cells at N = 4 | run6, sign-off |
| Scan | 16 chains shift | 16 of 16 chains shift, longest 607 flops | run6, checks/scan_shift |
| Reset | no control output unknown after reset | 9 control outputs known in 50 cycles after resets of 9 cycles | run6, checks/reset_xcheck |

Every open item stands in signoff/pending with its figure. The block is
flat, with no hardened partition, so sign-off's own timing is the flat
timing and no separate flat-timing script is needed.

## Use

| Command | What it does |
|---|---|
| `make ci` | The CI test: model checks and the product-row check, then side by side `signoff run --only lock,design,bench,coverage,mutants` and the flow through global placement with the placed-design check, its failing-input test, the gate depth step's inverter test and `signoff run --early` (14 minutes in a clean clone of 41387a9 on an idle machine) |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `eco`, `final`, `gds` | Flow stages under `build/orfs`, each run again only when the content of its inputs changes; the routed database goes to the finishing steps as it is, and `ECO=run` puts the ECO stage between them |
| `make handoff` | GDS, LEF, Liberty at SS and FF in both modes, netlist, SPEF at SS and FF, SDC, clock figures and reports of the routed block in `build/handoff` (doc/integration.rst) |
| `make handoff-check`, `make handoff-check-test` | Reloads the LEF and Liberty around a top and compares port timing with the routed block, and its failing-input test |
| `make signoff` | Rebuilds everything, builds the views, runs `signoff run signoff/rivoli_qrm.toml` in both modes, the project's own checks and the reload check of the views; `SIGNOFF_ARGS=--record` renews runs/signoff.csv |
| `make checks-sta`, `make checks-sta-test` | Stage balance, lane fanout, SLVT share, gated flops, clock tree, utilization and the SRAM path report on a database, and their failing-input tests |
| `make checks-sim`, `make checks-sim-test` | Scan shift through every chain, the four-state reset check and the idle power ratio on a gate-level netlist, and their failing-input tests |
| `make image`, `make routed-image` | Draw the placed picture into `build/orfs` and the routed picture from the GDS |
| `make lanes` | Own RTL simulation of the bench at N = 4, 5 and 6 against the model |
| `make formal` | The mutant proofs of runs/mutants, each with its control mutant |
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
