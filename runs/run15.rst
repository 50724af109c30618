.. ============================================================
.. run15.rst
.. Release 1.1 from an empty build folder
.. ============================================================

======================================
Release 1.1 from an empty build folder
======================================

Run run15 is ``make signoff SIGNOFF_ARGS=--record`` on commit 7503841,
in a clean clone whose build folder was empty, at the Makefile's
fourteen threads, with the ECO stage on (its default). Every stage ran
under that one make command, and no stamp or database was changed by
hand. The command ran 4 hours 43 minutes, by the stage logs' times:
synthesis to detailed placement 24 minutes, the clock tree 30, global
routing 52, detailed routing 62 (30.8 GB peak), the ECO stage 62
(extraction, repair, routing of the whole block, extraction), the
finishing steps and GDS 5, and the views, the sign-off run and the
project's checks 48.

1. Same database as run14
=========================

The stage metrics of floorplan, global placement, detailed placement,
the clock tree and global routing (the flow's JSON reports, less
run time and memory) equal those of run13, and the routed database
before the ECO (``5_3_fillcell.odb``) and the ECO stage's database
(``5_4_eco.odb``) have the same SHA-1 as run14's (f9d8c8e4 and
6954f90c). The ECO stage made the same repairs as on run14: 40 clock
pins on 3 copied leaf buffers, 14 port registers moved a buffer level
earlier, 4 early ones behind 3 BUFx2 buffers, 5 slew buffers and 22
hold buffers; its routing of the whole block read 20,035 violations
after the first pass, 2,440 after the second and 0 at the end, and its
own extraction setup +6.81 ps and hold +3.49 ps.

2. Sign-off
===========

The sign-off run of that ``make signoff`` gave (runs/signoff.csv is its
record; its figures are those of run14's record)::

    SIGNOFF PASS rivoli_qrm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

With ``--record`` the record item writes the figures and compares none.
The pending row release_1_1 was then removed (commit 0627d4f), and
``signoff run signoff/rivoli_qrm.toml --release`` on that commit and
the same build gave::

    SIGNOFF PASS rivoli_qrm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with the lock compared and the record (20 of 20 figures) within its
bounds. ``make routed-image`` on this build drew runs/images/routed.png
again; the file is the same as run14's.

=================================  =====================================
Sign-off figure                    run15
=================================  =====================================
Setup, worst of all corners        +5.72 ps at SS, qpmap_unit[3] to
                                   u_qp_path/u_writer/u_regions/_549_
                                   ENA
Hold, worst of all corners         +3.49 ps at FF
Port skew of clk                   34.4 ps at SS (region_z[0] of the
                                   coefficient path), 25.5 ps at TT,
                                   21.8 ps at FF; limit 44.65 ps
Clock slew at TT                   52.9 ps, odd_data[23] of the
                                   coefficient writer; limit 60 ps
rtl                                9,853 of 9,940 registers proved, 0
                                   differences in 64 random runs of
                                   20,000 cycles
equiv                              10,046 of 10,046 registers proved
IR drop                            0.75% VDD, 0.65% VSS
Routing                            0 violations, 0 opens, 0 shorts
Power, workload at TT              62.55 mW
Routed wire                        436,131 um
=================================  =====================================

3. Checks after sign-off
========================

The project's checks of the same ``make signoff`` all passed; the make
command exited 0::

    PASS stage_balance spread 71.4 ps against 178.6 ps, stage 2 at 838.3 ps, stage 1 at 766.9 ps
    PASS lane_fanout 29 flops feed the lanes, worst 24 loads (u_coef_path/u_requant/src_hevc$_DFF_P__clone3), 0 over 24
    PASS slvt_share 2.20% SLVT, 1887 of 85679 standard cells, at most 25%
    PASS clock_gated_flops 99.17% of flops behind a clock gate, 9849 of 9931, at least 90%
    PASS utilization 60.38% of the core with macros, 50.41% of the core outside macros, at most 70%
    PASS handoff_model_func_FF largest difference of a port check 6.46 ps (output coef_ready setup 290.62 ps flat, 297.08 ps model), over 580 checks, at most 8.0 ps
    PASS handoff_model_func_SS largest difference of a port check 4.39 ps (output coef_ready setup 182.10 ps flat, 186.48 ps model), over 580 checks, at most 8.0 ps
    PASS scan_shift 16 of 16 chains shift, longest 667 flops, 923 shifts
    PASS reset_xcheck 9 control outputs known in 50 cycles after both resets of 9 cycles
    PASS idle_power_ratio 14.77% of workload power, limit 15%

The reload check passed in both modes at SS and FF (shift mode within
0.69 ps, the sign-off port paths within 0.05 ps), and the SRAM and
clock-tree reports of checks-sta passed at SS and FF. Idle power reads
2.528 of 17.117 mW of standard-cell power.

4. What is left
===============

The items of signoff/pending (mutant survivors, the idle run's
activity, utilization at floorplan) are unchanged by this run. The
port-skew step moves registers by whole buffer levels; the region
sequencer that it moved from +52.2 ps is still the latest port register
of clk at +34.4 ps, 10.2 ps inside the limit.
