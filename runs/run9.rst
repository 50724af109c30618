.. ============================================================
.. run9.rst
.. Hold margin on the clock crossings, and the first SIGNOFF PASS
.. ============================================================

==============================================================
Hold margin on the clock crossings, and the first SIGNOFF PASS
==============================================================

Run run9 starts from run8b's clock tree database (run6's placement, RTL
of commit 7a0e64e, the tree stage of 6c148e6 with the tree buffers of
e41d08a) and runs the flow of commit e6702a4 from global routing on,
with fourteen threads, to the GDS without the ECO. It changes one thing
against run8b: global routing's hold repair takes 12 ps more margin on
the paths between clk and s_axi_aclk.

1. Cause on run8b
=================

Sign-off on run8b missed hold on two endpoints of the clk to s_axi_aclk
crossing, the read data of the AXI4-Lite port, by up to 3.4 ps (section
6 of run8.rst). Global routing's repair had taken every hold endpoint to
its 10 ps margin by its estimate. Read on the routed database with the
extracted parasitics and the flow constraints, the crossing endpoints at
FF lie 10 to 13 ps below that margin, while paths inside one clock keep
it::

    XHOLD clk->s_axi_aclk fast: 36 endpoints under 30 ps
      -3.20 u_axi_slave/u_read_response/q[17]$_SDFF_PP0_/D
      -2.52 u_axi_slave/u_read_response/q[7]$_SDFF_PP0_/D
       0.79 u_axi_slave/u_read_response/q[19]$_SDFF_PP0_/D
       1.18 u_axi_slave/u_read_response/q[31]$_SDFF_PP0_/D
       1.78 u_axi_slave/u_read_response/q[9]$_SDFF_PP0_/D

A path inside one clock shares its clock path up to the last common
buffer, and the error of the estimated clock wires cancels there. A
crossing path shares nothing: clk and s_axi_aclk enter at their own
pins, so the whole of both insertion delays (about 345 and 380 ps at SS,
200 and 217 ps at FF) enters its hold check, launch against capture, and
a few percent of estimate error on either tree reaches the slack in full.

2. Fix
======

The pre-routing hook (flow/scripts/grt_pre.tcl, commit e6702a4) gives the
crossings 20 ps of hold uncertainty in place of the common 8 ps, in both
directions, for the repair at global routing only. The layer capacities
moved to flow/scripts/grt_layers.tcl, which the ECO sources alone. The
SDC written by global routing, and the finishing stage's after it, carry
the 20 ps; sign-off, the views and the project's checks read their own
constraints, and the ECO sets the crossings back to 8 ps (commit
d719427).

3. Global routing and routing
=============================

===============================  ==================  ==================
Figure                           run8b               run9
===============================  ==================  ==================
Hold endpoints repaired          1,048               1,102
Hold buffers inserted            1,929               1,982
Setup at SS after repair         +0.55 ps            +7.48 ps
Router violations, 1st pass      17,032              17,036
Router violations, last pass     0                   0
Detailed routing time            62 min              64 min
===============================  ==================  ==================

The 54 more endpoints are crossing paths. Setup at global routing came
out better than run8b's, which the repair's order of moves, not the
crossings, decides: the crossing paths have over 300 ps of setup slack.
Routing took seven passes, as before.

Read on run9's routed database with the flow constraints and 8 ps on the
crossings, the worst crossing endpoints at FF are::

    XHOLD clk->s_axi_aclk fast: 36 endpoints under 30 ps
       8.40 u_axi_slave/u_read_response/q[18]$_SDFF_PP0_/D
       8.84 u_axi_slave/u_read_response/q[21]$_SDFF_PP0_/D
       9.53 u_axi_slave/u_read_response/q[17]$_SDFF_PP0_/D
      10.07 u_axi_slave/u_read_response/q[25]$_SDFF_PP0_/D
      10.35 u_axi_slave/u_read_response/q[33]$_SDFF_PP0_/D

The repair's target was 22 ps (10 ps margin with 12 ps more
uncertainty), so the estimate error on the crossings was again about
13 ps. The ECO session on the same database, which read the crossings
with the 20 ps of the routing SDC, found 10 hold endpoints and 5 slew
repairs (its 20% margin against the libraries' limits), and began to
route the block again. It was stopped, and the Makefile now leaves the
ECO out unless ``ECO=run`` is given (commit d719427).

4. Sign-off
===========

``make signoff SIGNOFF_ARGS=--record`` ran in a clean clone of commit
d719427 with build/ linked to run9's build folder, so that no stage ran
again (the stamps of every stage's inputs matched) and the sign-off
command compared the lock. Its verdict::

    SIGNOFF PASS rivoli_qrm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: ... cell_area_um2=10443 wire_length_um=4.0663e+05 power_mw=79.889 period_ns=0.893 setup_slack_ns=0.017007 hold_slack_ns=0.001478 ...

===============================  ==================  ==================
Sign-off figure                  run8b               run9
===============================  ==================  ==================
Setup, worst of all corners      +22.4 ps at SS      +17.0 ps at SS
Hold, worst of all corners       -3.4 ps at TT       +1.48 ps at FF
Worst crossing hold at FF        -3.2 ps             +8.40 ps
Port skew of clk at SS           39.1 ps             39.3 ps
Clock slew at TT                 54.3 ps             54.1 ps
Electrical                       pass                pass
Routing, DRC, LVS                not run             pass
===============================  ==================  ==================

The worst setup path is u_config/u_request/q[47] to u_config/u_answer/q[4]
at SS, inside clk. The worst hold is the write data of the reciprocal
SRAM u_recip1 (wd_in[52], from u_config/recip_data[52]) at FF, a path
through a macro that has a typical view only, which sign-off marks as an
estimate and which carries the macros' 10% derate.

The project's own checks on the same database (``make signoff`` runs
them after the command):

=================================  ===========================================
Check                              run9
=================================  ===========================================
Stage balance of the lanes         82.2 ps spread (stages 777.0 to 859.2 ps)
Lane fanout                        24, 28 lane-feeding flops, none over
SLVT share                         1.71% (1,346 of 78,776 cells)
Clock-gated flops                  99.21% (9,062 of 9,134)
Clock insertion clk at SS, FF      374.6 ps, 216.7 ps (checks/clock_tree.tcl)
SRAM paths at SS                   read 444.5 ps or more, write 201.7 ps or more
Hand-off reload, func and shift    pass, largest model gap 0.57 ps
Scan shift                         16 chains, 9,126 scan flops, 0 broken
=================================  ===========================================

The idle power, reset and scan checks of the same run are given in
section 5.

5. Idle power and the simulation checks
=======================================

``make signoff`` ends with the project's simulation checks on the routed
netlist (``checks-sim``). Scan shift and the four-state reset check pass;
the idle power check fails, so the make command exits with an error
although the sign-off command passed::

    PASS scan_shift 16 of 16 chains shift, longest 607 flops, 863 shifts
    PASS reset_xcheck 9 control outputs known in 50 cycles after both resets of 9 cycles
    POWER workload  standard cells   17.066 mW  clock    6.480 mW  sequential    4.925 mW  combinational    5.663 mW  macros   28.366 mW
    POWER idle      standard cells    2.785 mW  clock    2.561 mW  sequential    0.126 mW  combinational    0.098 mW  macros   22.246 mW
    FAIL idle_power_ratio 16.32% of workload power, limit 15%

Idle power is 16.32% of the workload's standard-cell power (run8b
16.34%), of which the clock is 2.561 mW: the ungated trunk, the delay
buffers that balance the gate branches, and the gates' clock pins. The
tree of run9 is run8b's, so the figure did not move. The idle power by
group of cells (``make idle-power-breakdown``, checks/idle_power/
breakdown.tcl, on run9's routed database and idle activity) is::

    IDLE clock_gates            284 cells   0.1193 mW
    IDLE delay_buffers           60 cells   0.6261 mW
    IDLE flops                 9134 cells   0.1263 mW
    IDLE other               170336 cells   0.4937 mW
    IDLE sram_taps               46 cells   0.1779 mW
    IDLE tree_behind_gates      222 cells   0.0018 mW
    IDLE tree_leaves            291 cells   0.8419 mW
    IDLE tree_trunk             853 cells   0.3755 mW
    IDLE axi_balance             15 cells   0.0234 mW
    IDLE total                              2.7859 mW

The tree behind the gates is quiet at idle. The leaves ahead of the
gates, the delay buffers and the trunk take 1.84 mW, and the SRAM clock
taps, which hang on the ungated tree, 0.18 mW. Meeting 15% needs 0.225
mW less. It stays a listed
miss after four tree changes (signoff/pending, run8.rst).

6. Release 1.0
==============

Release 1.0 is commit 647ce05. In a clean clone of it, with build/
linked to run9's build folder, ``make signoff SIGNOFF_ARGS=--record``
ran no flow stage again, built the views, and gave the same verdict and
figures as on d719427 (runs/signoff.csv unchanged)::

    SIGNOFF PASS rivoli_qrm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's checks after it gave the same results as in sections 4
and 5, idle power failing at 16.32%. ``signoff run
signoff/rivoli_qrm.toml --release --out build/signoff/release`` then ran
on the same build::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS rivoli_qrm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The items that stay open are in signoff/pending: idle power, the
port-skew room of clk, the ECO's routing and the mutant survivors.

7. Not done
===========

* The ECO stage did not run to its end on run9. It is off by default
  since commit d719427, and its routing remains unproven on this block.
* The port-skew room of clk is 5.4 ps, where the closure asks for 10 ps.
