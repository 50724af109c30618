.. ============================================================
.. run4.rst
.. Frozen RTL with the held-open clock gates removed
.. ============================================================

================================================
Frozen RTL with the held-open clock gates removed
================================================

Run run4 is the flow of commit dc3928d on the frozen RTL (f01cda7), from
the floorplan on, with five threads to global routing and twelve after
it. The floorplan step removed the two clock gates whose enables synthesis
had tied high::

    [INFO FLW-0912] scan: 9105 flops swapped, 8 synchronizer flops kept, 181 clock gates joined to scan_en, 2 gates held open removed

The figures at each stage are listed below.

========================  ================  ==============  ============
Figure                    after placement   after the tree  global route
========================  ================  ==============  ============
WNS at SS (ps)            -0.01             -13.4           -0.26
TNS at SS (ps)            -0.01             -13.4           -0.46
Worst hold (ps)           not timed         -66.5           +9.5
Hold buffers              0                 455             1,303
Overflow                  not run           not run         0
========================  ================  ==============  ============

Hold repair after the tree stopped on one scan input (RSZ-0064), and
repair at global routing finished the work with 848 more buffers, against
10,242 in run3. Detailed routing took 81 minutes at twelve threads and
left no violation::

    [INFO DRT-0199]   Number of violations = 0.

The ECO stage read its own extraction (setup +14.73 ps, hold -22.66 ps at
FF), split three clock nets for slew, repaired hold and added two buffer
chains, and then crashed in its detailed routing of 2,786 touched nets
(signal 11) after OpenROAD reported broken connectivity on clock leaf
nets of the coefficient writer and on coef_count[0]::

    Error: checkConnectivity break, net clknet_1_0__leaf_u_coef_path\/u_writer\/_11007_
    Error: checkConnectivity break, net coef_count[0]
    make[1]: *** [/opt/orfs/flow/Makefile:839: run] Error 139

So run4 has no final database, GDS or sign-off yet. The routed and filled
database before the ECO (5_3_fillcell) is clean. The likely cause is the
wire destruction of the ECO, which also strips nets whose cells only
moved in legalization; the next step is to destroy only the nets of new
and resized cells and to reroute those, as the closing notes of the
sign-off command describe.

Second ECO: every net routed again
==================================

The second ECO (commit e056717) locked the cells of the routed database
while it legalised the new ones, so that none of the 85,446 old cells
moved, and routed every signal net again from the guides, since the
first attempt had left the old wires in place. It split the same three
clock nets, inserted 329 hold buffers and two buffer chains (475 cells
in all), and detailed routing ended clean after 78 minutes at twelve
threads (peak 30.9 GB)::

    ECO: 85446 cells locked, 0 of them moved, 475 cells added
    ECO: wires of 85165 signal nets cleared for routing
    [INFO DRT-0199]   Number of violations = 0.

Its own extraction read setup -1.80 ps, hold -8.36 ps and TNS -3.43 ps.
`make signoff` then ran end to end on that database (commit e056717) and
failed. The sign-off command passed 21 checks and failed five::

    fail rules/Corner_Spacing/M3: 3998 in build/signoff/full/routing/violations.txt ...
    note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it
    fail rule/V1.M2.EN.2: 23121 of 'enclosure of V1 by M2 on one side : 5nm' ...
    fail gds/wires: 4 wires, vias or pins of the database are missing from the GDS: on M2 at 128.814 9.603 um, ...
    fail setup/func/SS: -0.033356 ns (at least 0), qpmap_valid to u_qp_path/u_writer/qpmap_ready$_SDFF_PP0_/D; 3 of 19074 endpoints miss
    fail hold/func/FF: -0.005956 ns (at least 0), ...target_scale_1[8]$_DFF_P_/QN to u_coef_path/slot_release$_SDFF_PP0_/SI; 2 of 19070 endpoints miss
    fail slew/func/FF: 16 pins over; worst u_coef_path/u_tb_map/_1382_/A 0.325 ns (at most 0.32)
    fail port_skew/func/SS/clk: 0.055432 ns (at most 0.04465), u_coef_path/u_writer/fill_half$_SDFF_PP0_/CLK at 0.5089, mean 0.4535; 3 of 288 port registers over

The routing rules check found 30,247 markers in its sample, spread over
the whole die, and passed on the database before the ECO (5_3_fillcell,
6 of 6 items). The cause is the one the note names: the ECO extracted
the routed database before it routed, and once more before it wrote its
database, and extraction drops the router's patch shapes from the wires
in memory. The first ECO also extracted before it routed; its 1.7 million
violations and broken connectivity on untouched nets fit the same loss,
but that was not checked further. The slew and port-skew misses
come from the ECO itself: the clock buffer behind a long leaf wire made
the 19 registers behind it later, among them three stream-port
registers, and the ECO had no slew repair for the 19 FF input pins that
sign-off found on the routed database before it.

The project's own checks, run by the same `make signoff` on its final
database, all passed::

    PASS stage_balance spread 76.9 ps against 178.6 ps, stage 2 at 846.3 ps, stage 5 at 769.3 ps
    PASS lane_fanout 26 flops feed the lanes, worst 24 loads (u_coef_path/u_requant/qs[0]$_DFF_P_), 0 over 24
    PASS slvt_share 0.60% SLVT, 512 of 85921 standard cells, at most 25%
    PASS clock_gated_flops 99.23% of flops behind a clock gate, 9062 of 9132, at least 90%
    PASS utilization 59.38% of the core with macros, 49.16% of the core outside macros, at most 70%
    PASS scan_shift 16 of 16 chains shift, longest 607 flops, 863 shifts
    PASS reset_xcheck 9 control outputs known in 50 cycles after both resets of 8 cycles
    PASS idle_power_ratio 11.68% of workload power, limit 15%

Third ECO: only the touched nets routed again
=============================================

The third ECO (commit 4826869) extracted the routed database in a
session of its own, read that SPEF, copied the driver of each long clock
leaf in place of the added buffer (three copies of BUFx12f), repaired
slew (one buffer), setup (none needed) and hold, and routed only the
478 nets of new and resized cells again::

    ECO: 85446 cells locked, 0 of them moved, 484 cells added
    ECO: wires of 478 nets cleared for routing

Detailed routing still passed over the whole die in each iteration
(about 25 minutes for the first, with 1,722 violations, and 1,138 after
the second) and stopped in its third with the trap that the closing notes
of the sign-off command describe::

    [ERROR DRT-1231] Pin u_coef_path/u_writer/w_last$_SDFF_PP0_/SI does not have access point
    Error: eco.tcl, 112 DRT-1231

The ECO now clears the net of each pin that DRT-1231 names and routes
again, at most five times. That step has not run yet, so run4 has no
clean ECO database, and the figures of the sign-off above are those of
the second ECO.
