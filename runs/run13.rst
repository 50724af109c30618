.. ============================================================
.. run13.rst
.. Synthesis that keeps every register, from an empty build folder
.. ============================================================

===============================================================
Synthesis that keeps every register, from an empty build folder
===============================================================

Run run13 is `make signoff SIGNOFF_ARGS=--record` in a clean clone of
commit 65c9747 with an empty build folder, at the Makefile's fourteen
threads. Its RTL is run12's (commit c20941f). Against run12 it carries
the findings of design review section 11:

* synthesis written out as the steps of Yosys's synth command with
  -keepdc, memory -nowiden -nordff and no FSM extraction, so that every
  RTL register stays one flop under its name;
* the four lane feeders that the placement step clones listed under
  [[retimed]] in the sign-off configuration;
* the flow's data inputs with a minimum budget 10 ps below sign-off's.

1. Tracing run12's rtl check
============================

Sign-off's rtl check alone (``signoff run --only rtl -D stage=...``) was
run on run12's databases and on copies of its placed database:

==========================================  ===========================
Netlist                                      rtl check
==========================================  ===========================
run12 synthesized (1_synth)                 FAIL, 708 registers and 6
                                            QP-map address inputs
run12 placed (3_place), with the clones     FAIL, 2,113 registers
run12 placed, clones removed by script      FAIL, 708 (as synthesized)
run12 placed, clones renamed *_cloneN       FAIL, 2,113
run12 placed, clones renamed *_repN         FAIL, 2,113
run12 placed, clones listed in [[retimed]]  FAIL, 708 (as synthesized)
65c9747 synthesized, memory -nowiden,       FAIL, 56 (predictor read
  -keepdc, no FSM extraction                pointer)
65c9747 synthesized, with -nordff           PASS, 23 of 30,498 points
                                            on random cycles
run13 placed (3_place), clones listed       PASS, 52 of 30,561 points
                                            on random cycles
==========================================  ===========================

The synthesized netlist of run12 had joined the 16 words of the TB map's
size arrays and of the writer's collected levels into two wide words,
merged registers with equal next states (four bits of the predictor's
mask_held, bits 2 to 4 of the coefficient path's QP-map read address)
and merged the predictor's read pointer into its record array's read
port, which left two unnamed flops. The check found no partner for
those registers and could not prove what they feed.

2. Synthesis, placement and the tree stage
==========================================

Synthesis took 3 minutes and gave 9,932 flops (run12 9,924) and a
synthesized cell area 0.17% above run12's. The placed-design check reads
55.76% of the core at floorplan (run12 55.74%). The placement step,
13 minutes, cloned the same four flops as on run12::

    before    8 flops feed the lanes,   4 over 24, worst  170 loads
    29     1        1        1       21/7                 u_coef_path/u_requant/lane_rst$_DFF_P_
    96     2        5        5       12/13/22/13/13/22    u_coef_path/u_requant/qs[0]$_DFF_P_
    137    3        5        7       16/17/18/19/16/16/17/17 u_coef_path/u_requant/qt[0]$_DFF_P_
    170    7        5        8       16/16/16/23/22/20/20/18/18 u_coef_path/u_requant/src_hevc$_DFF_P_
    cloned   29 flops feed the lanes,   0 over 24, worst   24 loads

The tree stage took 30 minutes. Its port-register step ended at a mean
of 383.4 ps over 295 registers, and the clock crossing balance at 370.2
ps for both clocks. After its repair, setup was +3.43 ps and hold
-91.88 ps by the placement estimate (run12: -6.79 and -63.31 ps).

3. Global routing
=================

Global routing had no overflow (22.74% of the resources, 560,659 um of
wire). Its setup repair ended at +0.1 ps over the 10 ps margin. Hold
repair with the 16 ps margin, and the data inputs' minimum budget 10 ps
below sign-off's, found 4,538 endpoints short and inserted 2,906 hold
buffers in 54 minutes (area +2.6%), ending at the margin::

    Took 3242 seconds: repair_timing -setup_margin 10 -hold_margin 16 -repair_tns 100 -verbose
    [INFO RSZ-0032] Inserted 2906 hold buffers.

The repair held its worst endpoint, the coefficient writer's input
register in_count[1] (coef_count[1]), at -43 ps for about 3,500
iterations while it mended others, and then mended it too. After the
repairs the stage reports +6.63 ps of setup and +10.58 ps of hold by
the global routes under the flow's constraints (run12: -14.04 ps of
setup). The stage took 61 minutes.

4. Detailed routing
===================

Detailed routing took 55 minutes at fourteen threads (31.4 GB peak) and
left no violation: 19,609 after the first pass, 2,385, 1,615 and 52
after the next three, and 0 at the end. The routed wire length is
435,954 um with 793,171 vias (run12 429,009 um).

5. Sign-off
===========

``make signoff SIGNOFF_ARGS=--record`` ran on, from the empty build
folder, through the finishing steps and the views. The sign-off run took
13 minutes::

    SIGNOFF FAIL rivoli_qrm (not signed off): 26 passed; failed: structure, clocks

* structure: the configuration's allowance of a constant output on
  dqp_qp[6] matched no finding, since synthesis now keeps that output's
  register. Commit 162110e removes the allowance, and
  ``signoff run --only structure`` on the same build then passed (7 of
  7).
* clocks, port skew of clk at SS: 52.1 ps against 44.65 ps, 8 of 293
  port registers over. The latest is the coefficient path's region
  sequencer, u_coef_path/u_regions/region_z[0], at 393.2 ps against the
  mean of 341.1 ps. Its clock runs from the root through four of the
  tree builder's balancing buffers (delaybuf_34, 32, 30 and 29) and
  u_coef_path/u_data_gate. TT (36.9 ps) and FF (32.0 ps) pass. The tree
  stage's port-register step only delays gates that are early.
* clocks, clock slew at TT: 61.7 ps against 60 ps on 16 of 9,931 clock
  pins, the sinks of clkbuf_4_7_0_u_coef_path/u_writer/rows_clk (21
  sinks, 19.4 fF). The buffer's own output slew is 8.6 ps at FF; the
  wire to u_coef_path/u_writer/even_data[54] adds 20 ps of delay and
  the slew.

Everything else passed:

=================================  =====================================
Sign-off figure                    run13 (run12)
=================================  =====================================
Setup, worst of all corners        +6.25 ps at SS (+7.0), qpmap_unit[3]
                                   to u_qp_path/u_writer/u_regions/_549_
                                   ENA
Hold, worst of all corners         +5.52 ps at FF (-1.43 at SS),
                                   a scan hop into u_writer/rows_pass;
                                   +9.54 ps at SS
rtl                                pass: 9,853 of 9,940 registers
                                   proved, 87 compare points on random
                                   cycles, 0 differences in 64 random
                                   runs of 20,000 cycles (fail)
equiv                              pass, 10,046 registers (pass)
Port skew of clk                   52.1 ps at SS (37.98 ps), fails
Clock slew at TT                   61.7 ps (54.5 ps), fails
IR drop                            0.75% VDD, 0.65% VSS (0.74%)
Routing, DRC, LVS                  pass (pass)
Coverage                           99.1% lines, 98.7% branches
Mutants                            96.7%, control 95.0%
Logic cells                        73,856 (73,478)
=================================  =====================================

The clocks rows now stand in signoff/pending, and ``signoff run --only
clocks,structure`` on the same build gives ``SIGNOFF PARTIAL ... open:
clocks`` with structure passing.

6. Checks after sign-off
========================

The project's checks on run13's routed database, from the same
``make signoff``::

    PASS stage_balance spread 68.4 ps against 178.6 ps, stage 2 at 836.4 ps, stage 1 at 768.0 ps
    PASS lane_fanout 29 flops feed the lanes, worst 24 loads (u_coef_path/u_requant/src_hevc$_DFF_P__clone3), 0 over 24
    PASS slvt_share 2.20% SLVT, 1887 of 85646 standard cells, at most 25%
    PASS clock_gated_flops 99.17% of flops behind a clock gate, 9849 of 9931, at least 90%
    PASS utilization 60.36% of the core with macros, 50.39% of the core outside macros, at most 70%

Clock insertion of clk is 341.1 ps (register mean) at SS and 196.3 ps at
FF by the hand-off clock figures. The SRAM paths have 441.6 ps of read
slack or more and 169.4 ps of write slack or more at SS, and 21.3 ps of
hold slack or more at FF (u_src_weight).

The hand-off reload check passes in both modes and corners: the
Liberty models are within 6.38 ps of the flat block on every port check
(coef_ready output setup at FF, bound 8 ps; run9 0.57 ps), and the
sign-off port paths within 0.05 ps. The scan simulation shifts all 16
chains (longest 667 flops), and the four-state reset check finds the 9
control outputs known::

    PASS scan_shift 16 of 16 chains shift, longest 667 flops, 923 shifts
    PASS reset_xcheck 9 control outputs known in 50 cycles after both resets of 9 cycles
    POWER workload  standard cells   17.097 mW  clock    6.258 mW  sequential    5.003 mW  combinational    5.837 mW
    POWER idle      standard cells    2.528 mW  clock    2.275 mW  sequential    0.147 mW  combinational    0.107 mW
    PASS idle_power_ratio 14.79% of workload power, limit 15%

Idle power is 14.79%, within the limit but 0.84 points above run12's
13.95%; the idle clock power rose from 2.113 to 2.275 mW, and which
cells drew it was not broken down.

7. The ECO stage on run12
=========================

While run13 ran through global routing, the ECO stage's scripts of
commit c20941f ran on run12's routed database at six threads, outside
the Makefile. Its repairs added three slew buffers and one hold buffer
and cleared four nets. Detailed routing then met DRT-1231 at the scan
enable of u_qp_path/u_predictor/decoder_qps[43][4]; the retry cleared
that net and routed again, and its first pass over the whole block ended
with 1,840 violations (M1 and M2 spacing most of them) after 29 minutes.
The trial was stopped there, when run13's detailed routing began, to
leave it the memory (28 GB each). The ECO's routing is still unproven.

8. What is left
===============

The two clock misses are in the tree, not in the logic:

* the late port registers need their branch shortened or the mean moved
  to them; the tree stage's port-register step delays only early gates;
* the writer's rows clock needs its far sinks on a buffer of their own.

Both change routed clock nets, so an ECO on this database must route,
which the ECO stage has not yet done to the end.
