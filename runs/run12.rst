.. ============================================================
.. run12.rst
.. Port fixes and hold margin from an empty build folder
.. ============================================================

=====================================================
Port fixes and hold margin from an empty build folder
=====================================================

Run run12 is `make signoff SIGNOFF_ARGS=--record` in a clean clone of
commit c20941f with an empty build folder, at the Makefile's fourteen
threads. Against run11 (commit 90ae29f) it carries the three port fixes
of design review section 10 and a hold margin of 16 ps at global
routing in place of 10 ps. A trial at eight threads on the RTL of run11
with the 16 ps margin was stopped in global routing's hold repair
(below), so run12 is the only routed database of this design.

1. Netlist and placement
========================

The port fixes add two region sequencers at the stream pins and a third
unit of the coefficient queue (678 flops behind three gates).
Utilization at floorplan on the outline of the RTL freeze rose from
54.12% (run9) to 55.74%, which the placed-design check lists as open.
Placement and the tree stage ran as on run11. The tree stage kept the
builder's chains ahead of the gates::

    Balancing: 50 inner BUFx12f of 19 chains now 34 BUFx2_ASAP7_75t_R, chain delay off by -12.7 to 14.5 ps
    Balancing: 13 of 57 delay buffers as BUFx6f_ASAP7_75t_L
    Balancing: 44 delay buffers kept as BUFx12f_ASAP7_75t_L
    Port registers round 2: 295 registers, mean 369.2 ps, 0 gates delayed
    AXI balance round 2: core 377.1 ps, AXI 375.2 ps at the crossing registers

After the tree stage's repair, setup was -6.79 ps and hold -63.31 ps by
the placement estimate.

2. Global routing
=================

Global routing had no overflow (22.4% of the resources, 552,775 um of
wire). Its setup repair ended at +0.44 ps over the 10 ps margin. Hold
repair with the 16 ps margin found 4,947 endpoints short and inserted
3,473 hold buffers in 73 minutes (area +2.8%), ending at the margin::

    Took 4412 seconds: repair_timing -setup_margin 10 -hold_margin 16 -repair_tns 100 -verbose
    [INFO RSZ-0032] Inserted 3473 hold buffers.

The hold buffers took setup down to -14.04 ps (TNS -21.53 ps) on the
global routes. The worst path runs from the qpmap_unit pins through the
new region sequencer's picture-end compare to the enable of its clock
gate (u_qp_path/u_writer/u_regions/_549_), with the 400 ps input budget.

The trial with eight threads stopped in the same repair after 2,832
buffers, with one scan hop (u_qp_path/u_predictor/decoder_qps[50][1]
SI) held at -35 ps for a thousand iterations. Its launch and capture
gates of the predictor's decoder QP map sat 150 ps apart in the tree
(363.8 and 515.7 ps at SS), behind different balancing chains.

3. Detailed routing
===================

Detailed routing ended with 0 violations after its stubborn-tile passes
(19,162 after the first pass, then 2,607, 1,935, 76 and 6), in 97
minutes at fourteen threads and 31.3 GB, with 429,009 um of wire. The
flow's final report reads setup at -1.93 ps on the same input path into
the region sequencer's gate enable and hold at +1.28 ps::

    Startpoint: qpmap_unit[1] (input port clocked by clk)
    Endpoint: u_qp_path/u_writer/u_regions/_549_
                                     -1.93   slack (VIOLATED)
