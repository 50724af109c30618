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

4. Sign-off
===========

`signoff run --only equiv,rtl,slack,clocks,electrical,routing,drc,lvs,ir,antenna`
on the final database, beside the full `make signoff`, gave::

    PASS  equiv        6 of 6 items passed
    PASS  electrical   13 of 13 items passed
    FAIL  slack        34 of 36 items passed
            fail hold/func/SS: -0.001431 ns (at least 0), qpmap_unit[5] to u_qp_path/u_writer/entry1[23]$_DFFE_PP_/D; 1 of 20663 endpoints miss
    PASS  lvs          7 of 7 items passed
    PASS  clocks       16 of 16 items passed
    PASS  drc          3 of 3 items passed
    PASS  routing      6 of 6 items passed
    FAIL  rtl          4 of 6 items passed
            fail registers: 2113 of 9879 registers' next states differ from the RTL
            fail macros: 6 of 611 macro inputs differ from the RTL: u_qp_path.u_qpmap1.u_macro/addr_in[2], ...
    PASS  ir           2 of 2 items passed

The figures against run10 are listed below.

======================  ==============  ==============
Figure                  run10           run12
======================  ==============  ==============
Setup at SS             +19.7 ps        +7.0 ps
Hold at SS              -2.79 ps        -1.43 ps
Hold at FF              -0.89 ps        +4.12 ps
Clock slew at TT        60.086 ps       54.472 ps
Port skew of clk        39.2 ps         37.98 ps
IR drop                 not recorded    0.74%
Idle power, routed      14.26%          13.95%
Hold buffers            1,426           3,473
======================  ==============  ==============

equiv passes, so clocking the QP maps from clk in the RTL (90ae29f)
cured run10's gate move. The hold miss is one input path of the QP-map
pin at SS, where global routing had left its 16 ps margin. The rtl
check's points (2,055 unmatched, 519 undecided, 64 differing, the
output stage's coded flags among them) were not traced. The idle power
is checks/idle_power on the final database with its extracted SPEF
(2.359 mW idle, clock 2.113 mW of it).

The full `make signoff SIGNOFF_ARGS=--record` of run12 gave the same two
failures, ``SIGNOFF FAIL rivoli_qrm (not signed off): 26 passed; failed:
rtl, slack``, and renewed runs/signoff.csv. The project's timing checks
on the routed database pass::

    PASS stage_balance spread 76.1 ps against 178.6 ps, stage 2 at 826.2 ps, stage 1 at 750.1 ps
    PASS lane_fanout 27 flops feed the lanes, worst 24 loads (u_coef_path/u_requant/qs[0]$_DFF_P_), 0 over 24
    PASS slvt_share 1.59% SLVT, 1363 of 85537 standard cells, at most 25%
    PASS clock_gated_flops 99.17% of flops behind a clock gate, 9839 of 9921, at least 90%
    PASS utilization 60.38% of the core with macros, 50.41% of the core outside macros, at most 70%

Not done: the hand-off reload check and the scan and reset simulations
of run12 had not finished when this record was written. The
ECO for the hold miss, the trace of the rtl points and doc/integration.rst
with run12's views remain.
