.. ============================================================
.. run3.rst
.. First detailed routing of the frozen RTL
.. ============================================================

=====================================
First detailed routing of the frozen RTL
=====================================

Run run3 is the flow of commit 09d020b on the frozen RTL (f01cda7). It
starts from run2's synthesis, floorplan and global placement, whose inputs
are unchanged, and carries two fixes of run2: clones of the lane feeders
keep their place in the scan chains, and global routing gets less M2 and
M3 capacity (0.55 and 0.45, 0.30 on M4 and 0.15 above, against the stock
0.25 on every layer). Placement, cloning and the tree used six threads,
detailed routing ten.

Cloning gave the same clones as before, now chained::

    before    7 flops feed the lanes,   3 over 24, worst  176 loads, WNS 0.6 ps, through the clone sites 208.2 ps
    cloned   26 flops feed the lanes,   0 over 24, worst   24 loads, WNS -2.2 ps, through the clone sites 208.2 ps

Global routing moved wire from M2 to M3, M4 and M6::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              335079        171445           51.17%             0 /  0 /  0
    M3              558656        199464           35.70%             0 /  0 /  0
    M4              562749        197305           35.06%             0 /  0 /  0
    M5              749441         51913            6.93%             0 /  0 /  0
    M6              547001         72634           13.28%             0 /  0 /  0
    M7              555944           357            0.06%             0 /  0 /  0

Detailed routing finished in 97 minutes at ten threads, with a peak of
28.9 GB, and no violation and no antenna violation were left. Its first
iteration left 16,531 violations, against 21,845 in run2 on the stock
layer capacities.

=========  ==========
Iteration  Violations
=========  ==========
0          16,531
1          1,848
2          1,121
3          14
4 to 7     6, 2, 1, 1
8          0
=========  ==========

The figures at each stage are listed below.

========================  ================  ==============  ============
Figure                    after placement   after the tree  global route
========================  ================  ==============  ============
WNS at SS (ps)            +0.59             -19.9           +0.18
TNS at SS (ps)            0                 -73.5           0
Worst hold (ps)           not timed         +4.0            +9.6
Hold buffers              0                 9,705           10,242
Overflow                  not run           not run         0
========================  ================  ==============  ============

While run3 was routing, its global-route database was timed with the
enables of two clock gates in the coefficient writer left free. Synthesis
had tied those enables high, and OpenSTA passes no clock through a gate
held open, so the 48 residue registers behind them had been left out of
the tree and untimed by the flow. Timed, they missed by far::

    u_coef_path/u_writer/residue[2][5]$_DFFE_PP_/D    hold  -260.74 ps at FF
    u_coef_path/u_writer/odd_data[3]$_DFF_P_/D        setup -129.96 ps at SS

The floorplan step now removes such gates and hangs their registers on
the gate's clock input (commit dc3928d), and run4 carries that fix from
the floorplan on. run3 was finished without the ECO stage, to try the
final report, GDS and sign-off configuration while run4 routed.

Sign-off on run3's GDS (the configuration of commit 359b534) took 19
minutes. Every check but four passed or was open only by its pending row:
size, design, bench, coverage, mutants, gatesim, equiv, rtl, structure,
crossings, placement, macros, grid, antenna, parasitics, corners,
electrical, sdc, constrained, exceptions, power, ir, drc and lvs. The
misses were these::

    fail setup/func/SS: -0.13546 ns, ...u_writer/residue[0][11]$_SDFFCE_PP0P_/QN to ...u_writer/even_data[11]$_DFF_P_/D; 22 of 19074 endpoints miss
    fail hold/func/FF: -0.33245 ns, ...u_writer/even_data[14]$_DFF_P_/QN to ...u_writer/residue[1][5]$_SDFFCE_PP0P_/SI; 57 of 19070 endpoints miss
    fail port_skew/func/SS/clk: 0.059954 ns (at most 0.04465), u_config/u_answer/q[30]$_SDFF_PP0_/CLK at 0.5144, mean 0.4545; 13 of 287 port registers over
    fail slew/func/TT: 64.097 ps (at most 60), u_coef_path/rows_half$_SDFFE_PP0P_/CLK; 3 of 9132 pins over
    error rules: openroad exited with -9

The timing misses are all on the residue registers, as found above. The
routing rules check was killed for memory while run4's detailed routing
ran beside it, so it has not been judged on run3. The port registers that
miss are the heads and tails of scan chains (their scan ports are timed in
func) and seven registers at the stream ports, all on the ungated register
branch, which the tree builder reaches through a chain of 23 BUFx12f delay
buffers. The slow clock pins are three flops at the end of one long leaf
wire; the ECO stage now gives such pins a buffer of their own
(flow/scripts/clock_slew.tcl, 10.4 ps at SS on this database).
