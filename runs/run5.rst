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
after the parasitics (commit 1bd6a1b).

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
