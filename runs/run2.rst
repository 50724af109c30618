.. ============================================================
.. run2.rst
.. Run of the frozen RTL
.. ============================================================

=====================
Run of the frozen RTL
=====================

Run run2 is the flow on commit f01cda7, the RTL freeze, with six threads.
Its netlist has 71,241 logic cells, the lanes of L = 5 and the outline
derived from it (210.168 x 140.13 um). All thirteen rules of the
placed-design check pass, at 54.06% utilization at floorplan.

After detailed placement, setup repair and cloning gave::

    before    7 flops feed the lanes,   3 over 24, worst  176 loads, WNS 0.6 ps, through the clone sites 208.2 ps
    after    25 flops feed the lanes,   0 over 24, worst   24 loads, WNS -2.2 ps, through the clone sites 140.9 ps
    worst slack max 0.59

The project's database checks on that placed database (ideal clocks,
wires from placement) all pass::

    PASS stage_balance spread 79.3 ps against 178.6 ps, stage 2 at 757.5 ps, stage 1 at 678.2 ps
    PASS lane_fanout 25 flops feed the lanes, worst 24 loads (u_coef_path/u_requant/qs[0]$_DFF_P_), 0 over 24
    PASS slvt_share 0.05% SLVT, 39 of 74197 standard cells, at most 25%
    PASS clock_gated_flops 99.23% of flops behind a clock gate, 9061 of 9131, at least 90%

The worst arrival of each lane stage, over the four lanes, is listed
below.

=====  =========  ===========================================
Stage  Worst ps   Endpoint
=====  =========  ===========================================
1      678.2      lane 0 target_scale_1, from the shared qt
2      757.5      lane 1 scaled_sum_2, from weighted_sum_1
3      745.1      lane 3 dequant_two_3, from scaled_sum_2
4      727.1      lane 3 pair_propagate_4, from dequant_one_3
5      753.2      lane 1 out_level, from pair_propagate_4
=====  =========  ===========================================

The figures at each stage are listed below.

========================  ================  ==============  ============
Figure                    after placement   after the tree  global route
========================  ================  ==============  ============
WNS at SS (ps)            -38.4, repaired   -19.9           +0.07
                          to +0.59
TNS at SS (ps)            -2,758, repaired  -73.5           0
                          to 0
Worst hold (ps)           not timed         +4.0            +9.9
Hold buffers              0                 9,703           9,703 or more
AXI tree at crossings     not built         525.2 against   not read
                                            540.9 ps
Overflow                  not run           not run         0
========================  ================  ==============  ============

Global routing used 18.77% of the tracks, again with M2 at 41.2%, M3 at
27.4% and M4 at 24.6%, against 3.4%, 8.3% and 0.08% on M5, M6 and M7::

    clk period_min = 892.93 fmax = 1119.90
    s_axi_aclk period_min = 1112.30 fmax = 899.04

The SRAM read paths were not reported separately: the report script
crashed OpenSTA on this database (signal 11) and was not fixed. The
clock tree's 9,703 hold buffers and the delay-buffer chains ahead of the
clock gates are the next things to read.

Detailed routing was started at eight threads and stopped in its second
iteration. The first iteration took 32 minutes and 24 GB and left
21,845 violations; the second had reached 16,475 at 40% after another
19 minutes::

    [INFO DRT-0195] Start 1st optimization iteration.
        Completing 10% with 21845 violations.
        Completing 40% with 16475 violations.
        elapsed time = 00:18:49, memory = 25753.54 (MB).

Two findings stopped the run. The sign-off command's logic checks on its
global-route netlist (structure, crossings, equiv, rtl and gatesim, with
the configuration of commit c680cbe) passed, but the project's scan
trace found three of the sixteen chains broken::

    CHAIN 6 broken: 8 scan loads after 202 flops
    CHAINS 16 chains, 3 broken, 7306 of 9123 scan flops stitched

The cloning step gave every clone the scan input of its original, so the
original's predecessor drove eight scan inputs and no chain reached the
clones. The fix (commit c680cbe) makes each clone shift from the one
before it. Routing at this pace would also have kept the memory that a
second run needs, so run3 carries the fix, with less M2 and M3 capacity
in global routing.
