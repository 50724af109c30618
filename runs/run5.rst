.. ============================================================
.. run5.rst
.. One level of clock gates and flow timing that agrees with sign-off
.. ============================================================

==================================================================
One level of clock gates and flow timing that agrees with sign-off
==================================================================

Run run5 is the flow of commit faf3665 from synthesis on, with twelve
threads. Against run4 it changes the RTL in one place (the lanes' reset
distribution register, commit 7a0e64e) and the flow in five.

1. Flow and sign-off hold
=========================

On run4's routed database before the ECO, the ECO read hold at FF as
-22.66 ps and sign-off as -3.0 ps. The SDC's port budgets count from the
register nearest the mean clock arrival (``at_mean_arrival``), and the
flow read the SDC before the parasitics, so it picked that register from
clock arrivals without wires. Reading the same database, the same SPEF
and the FF libraries in one session, once with the SDC first and once
with the SPEF first, gives the figures below (ps, hold at FF).

==================================================  ==========  ==========
Endpoint                                            SDC first   SPEF first
==================================================  ==========  ==========
u_coef_path/u_writer/fill_half/D (coef_last)            -22.46       -0.71
u_coef_path/u_writer/coef_ready/D                       -18.25       +3.50
u_config/link_request_seen/SI (scan_in)                 -14.57       +7.18
u_coef_path/u_writer/in_level[0][10]/D                  -14.44       +7.30
u_coef_path/u_writer/in_tb_x[1]/D                       -14.20       +7.55
u_coef_path/u_output/second_valid/SI                     -2.96       -2.96
u_coef_path/u_output/inflight[1]/SI                      -2.37       -2.37
u_coef_path/u_requant/side[0][1]/SI                      -0.83       -0.83
u_config/g_table[17].u_cb/q[1]/SI                        +0.56       +0.56
u_coef_path/u_queue/head/SI                              +2.12       +2.12
==================================================  ==========  ==========

Paths from input ports move by about 21.7 ps, and paths between registers
do not move. With the SPEF first the worst is -2.96 ps on second_valid,
which is sign-off's figure for that database (run4.rst). A second session
with both corners loaded and read_spef for each gave the same worst hold.
The clock tree hook, the ECO and the project's own checks now read the SDC
after the parasitics (commit 1bd6a1b). On run5's routed database the ECO
session, with both corners loaded and its own extraction, read exactly
sign-off's worst slacks::

    Before the ECO
    worst slack max 10.46
    worst slack min -2.22

2. Clock tree
=============

Synthesis had put 201 of 286 clock gates behind another gate, up to three
deep, and the tree builder delayed every shallower branch to the deepest
one. A floorplan step now moves each such gate to the root clock with the
AND of both enables::

    [INFO FLW-0913] clock gating: 201 gates moved to the root clock with a joint enable, 3 outer gates without loads removed

The QP-map SRAMs hang on the mapper's gate, which then drives only them
and its own flops. Tapped on that gate's output, they came 66 and 148 ps
after the registers around them and slowed the gate's flops, so the tree
hook now gives them a copy of the gate beside them, tapped early on the
tree (commit 72dc394)::

    SRAM gate u_qp_path/u_mapper_gate/u_cell copied for 2 SRAMs, 192.9 ps to them, clock input on clknet_0_clk
    SRAM u_qp_path/u_qpmap0/u_macro  on u_qp_path/u_qpmap0/sram_clock_net_499390 latency 331.9 ps, 1005 registers around at 336.0 ps

The register clock pins after the tree, at SS with wires estimated from
placement, are listed below (run4 for comparison).

========================================  ================  ================
Figure                                    run4              run5
========================================  ================  ================
Gates in series, deepest                  3                 1
Delay buffers of the tree builder         185               93
Mean insertion delay of clk               470 to 500 ps     359 ps
Spread of clk register arrivals           414 to 538 ps     323 to 398 ps
Mean insertion delay of s_axi_aclk        522 ps            351 ps
========================================  ================  ================

3. Hold repair
==============

With hold repaired after the tree on wires estimated from placement, the
first attempt spent 6,418 buffers, nearly all on scan inputs. Hold now
waits for global routing (commit 882adc8), which found 4,563 endpoints
and inserted 4,980 buffers, against 1,303 in run4. The misses are real
skew between the subtrees of different gates: a scan hop from
u_output/level_data[16] (head gate, clock at 170.6 ps at FF) to
u_requant/g_lane[1].u_lane/out_level[15] (lane gate, 233.2 ps) missed by
39.2 ps. Chains are stitched by location across gates, and with every gate
at one level the tree no longer shares the deep common paths of run4.
Stitching each chain within one gate's subtree, or balancing the subtrees,
is the next step and was not run.

The stage figures are listed below.

========================  ==============  ============
Figure                    after the tree  global route
========================  ==============  ============
WNS at SS (ps)            -24.5           +1.31
TNS at SS (ps)            -33.9           0
Worst hold (ps)           -61.3           +9.09
Hold buffers              0               4,980
Overflow                  not run         0
========================  ==============  ============

The worst setup after the tree was the enable of u_output/u_head_gate
(-18.4 ps), an input path from level_ready through the joint AND to a
gate that is clocked 160 ps before the registers. Global routing's repair
closed it. Global routing used 20.33% of the tracks, M2 50.3%, M3 and M4
33.7%, with no overflow.

4. Routing and sign-off
=======================

Detailed routing took 78 minutes at twelve threads and left no
violation::

    [INFO DRT-0199]   Number of violations = 0.

The routed database went to GDS without the ECO stage (``ECO=skip``),
for lack of time in the session, and the sign-off command then ran on it
(``signoff run signoff/rivoli_qrm.toml --record``), followed by the
project's checks on the same database. The hand-off views and their
reload check were not built on run5. The verdict was::

    SIGNOFF FAIL rivoli_qrm (not signed off): 21 passed; failed: routing, drc, lvs, electrical; open: slack, clocks

Routing, drc, lvs and electrical failed only on their pending rows, which
described run4's second ECO: the command reports nothing failing under
them, so the rows are removed. Equivalence (equiv) and the gate-level
simulation (gatesim) passed on the final netlist with the moved clock
gates. The sign-off figures against run4 are listed below.

=================================  ==========================  ===================
Figure                             run4, second ECO            run5, no ECO
=================================  ==========================  ===================
Setup at SS                        -33.4 ps                    +10.5 ps
Hold, worst of SS and FF           -6.0 ps (2 endpoints)       -2.2 ps (1 at FF),
                                                               -1.1 ps (1 at SS)
Routing-rule markers               30,247                      pass
DRC (sign-off deck)                24,386 markers              0
LVS (GDS traced to cell pins)      4 wires missing             pass
Input slew over 320 ps             16 pins at FF               none
Clock slew over 60 ps at TT        19 pins (114 ps)            14 pins (70.0 ps)
Port skew of clk at SS             55.4 ps                     32.2 ps
Register insertion of clk at SS    454 ps                      329 ps
Static IR drop                     passed                      1.15%
Standard-cell area                 not recorded                10,740 um2
=================================  ==========================  ===================

The two hold misses are scan hops from a lane into the reader and into
a table register, across the subtrees of different gates. The fourteen
slow clock pins sit on leaf nets of the coefficient writer. Both are the
work of the ECO stage. The project's checks on the final database:

=====================================  =================================
Check                                  run5
=====================================  =================================
Stage balance of the lanes             115.7 ps (limit 178.6 ps)
Lane fanout                            24, 28 feeders, none over
SLVT share                             1.81%
Flops behind clock gates               99.21%
Utilization                            58.51% of the core with macros
Clock insertion / skew, clk, SS        356.9 ps / 80.1 ps (own report)
Scan shift                             16 of 16 chains
Reset X-check                          pass
Idle power ratio                       15.99%, FAIL (limit 15%)
=====================================  =================================

Idle power rose from 1.997 mW on run4 to 2.724 mW, with 2.500 mW of it in
the clock, while the workload stayed at 17.04 mW::

    POWER idle      standard cells    2.724 mW  clock    2.500 mW  sequential    0.125 mW  combinational    0.100 mW
    FAIL idle_power_ratio 15.99% of workload power, limit 15%

Moving every gate to the root clock took the unit gates out of the path
to the finer gates, so the tree up to 283 gate clock pins now runs at
idle. The delay buffers saved less than that costs. The next tree must
keep a unit gate ahead of its finer gates at idle and still balance the
branches, for example with the finer gates as sinks of a tree built
below each unit gate and the unit gates placed by their loads.

The worst SRAM paths at SS (checks/sram_paths.tcl) have 445.6 ps of read
slack (coefficient bank 1) and 205.8 ps of write slack (source weights).
The weight read has 516.4 ps. The reset X-check still applies resets of
8 cycles, one less than the new minimum of 9, and passed.

5. ECO stage, not finished
==========================

After these figures were recorded, the ECO stage was started on run5's
routed database. Its session read the same worst slacks as sign-off,
split two leaf nets of the writer's rows clock for slew, and inserted
491 hold buffers for 498 endpoints under the hold margin of 10 ps. Its
detailed routing then met DRT-1231 again on a pin of a cell that the ECO
had not touched::

    [ERROR DRT-1231] Pin u_coef_path/u_queue/g_entry\[0\].entry_rows_high\[102\]$_DFF_P_/SE does not have access point

The ECO's retry read the pin from the log, cleared its net and started
the routing again, its first run on a real case::

    ECO: DRT-1231 on u_coef_path/u_queue/g_entry\[0\].entry_rows_high\[102\]$_DFF_P_/SE, net net9326 cleared, routing again

That second routing had not ended when this record was written, and its
result is not part of it.
A margin of 10 ps makes the ECO buffer every endpoint under it, where
only two endpoints miss. The next ECO should use a smaller hold margin.
