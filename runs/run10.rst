.. ============================================================
.. run10.rst
.. SRAM clock gates and slow balancing cells for idle power
.. ============================================================

========================================================
SRAM clock gates and slow balancing cells for idle power
========================================================

Run run10 builds the block from an empty build folder at fourteen threads
with the RTL of commit 92e0feb, in which each SRAM wrapper clocks its
macro through a gate that the macro's access enable opens. Its synthesis,
floorplan and placement ran once. The post-tree steps were tried on its
saved tree database (4_1_tree.odb) before the tree stage of commit
92e0feb ran, and that stage's database was routed without the ECO.

1. Idle power after the tree
============================

Release 1.0 missed the idle power limit with 16.32% on run9's routed
database. The builder's delay buffers and the SRAM clock taps ran at
idle, and a later count showed that the breakdown of run9 left the delay
buffers inside modules (such as u_config/delaybuf_74_clk) among the other
cells, so the builder's chains drew more than the 0.626 mW it named.

The trials below re-ran the post-tree steps on run10's tree, each judged
with checks/idle_power on the tree database (wires estimated from
placement):

==============================================  ===========  ============
Trial on run10's tree                           Idle (mW)    Idle ratio
==============================================  ===========  ============
Balancing delay behind the gates                not read     stopped
Top-level chains in BUFx2 RVT, SRAM gates       2.254        14.33%
Every chain in BUFx2 RVT                        2.222        14.15%
Chain ends downsized, SRAM pin drivers (92e0feb)  2.047      13.17%
==============================================  ===========  ============

With the delay behind the gates, the step put 1,772 BUFx4f behind 274
gates, and at least 40 gate enables were left with less than 20 ps of
setup slack, down to -184 ps (the lanes, the reader, the output stage
and the TB map among them), because each gate then sees its clock that
much earlier than the registers that launch its enable. The trial was
stopped and the delay stays ahead of the gates.

The tree stage of 92e0feb keeps the builder's chains and their loads. Of
129 delay buffers, 62 inner ones became 43 BUFx2 RVT cells, with each
chain's delay within -6.2 to +13.2 ps of the builder's. Of the 67 chain
ends and single buffers, 15 went down to BUFx4f and 10 to BUFx6f, and 42
stayed BUFx12f because a smaller size moved the arrival at their loads by
more than 8 ps::

    Balancing: 62 inner BUFx12f of 25 chains now 43 BUFx2_ASAP7_75t_R, chain delay off by -6.2 to 13.2 ps
    Balancing: 15 of 67 delay buffers as BUFx4f_ASAP7_75t_L
    Balancing: 10 of 67 delay buffers as BUFx6f_ASAP7_75t_L
    Balancing: 42 delay buffers kept as BUFx12f_ASAP7_75t_L

The idle power by group of cells on the tree database of 92e0feb is::

    POWER workload  standard cells   15.548 mW  clock    5.081 mW
    POWER idle      standard cells    2.047 mW  clock    1.837 mW
    FIGURE idle_power_ratio 13.17
    IDLE balance_delays          43 cells   0.0736 mW
    IDLE clock_gates            292 cells   0.1227 mW
    IDLE delay_buffers           67 cells   0.5044 mW
    IDLE enable_delays           11 cells   0.0341 mW
    IDLE sram_taps               25 cells   0.0001 mW
    IDLE tree_leaves            282 cells   0.7432 mW
    IDLE tree_trunk             887 cells   0.2979 mW

The SRAM chains and drivers no longer run at idle. The leaves ahead of
the gates and the 42 chain ends kept as BUFx12f are now the largest
parts.

2. SRAM clocks
==============

Each SRAM gate sits beside its macro's clock pin, with a BUFx6f at the
pin, and takes the nearest net of the ungated tree early enough for the
macro to meet the mean arrival of the registers within 40 um. Five gates
had too little enable setup slack for their whole chain behind them, and
11 cells went ahead of their gates::

    Enables: gate u_coef_path/u_recip0/u_gate/u_cell enable slack -6.6 ps, 2 of its 4 cells ahead of it
    Enables: gate u_coef_path/u_src_weight/u_gate/u_cell enable slack -43.2 ps, 4 of its 12 cells ahead of it
    Enables: gate u_qp_path/u_qpmap0/u_gate/u_cell enable slack -4.6 ps, 2 of its 2 cells ahead of it
    SRAM clock paths: every macro behind its own gate alone

3. Global routing
=================

===============================  ==================  ==================
Figure                           run9                run10
===============================  ==================  ==================
Hold endpoints repaired          1,102               1,733
Hold buffers inserted            1,982               1,426
Setup at SS after repair         +7.48 ps            +7.77 ps
Overflow                         0                   0
Wire length (global routing)     not read            532,574 um
===============================  ==================  ==================

The hold repair now takes 10 ps more at the SRAM clock pins, which adds
the SRAM inputs to its endpoints.

4. Routing
==========

Detailed routing took 63 minutes at fourteen threads (30.8 GB) and left
no violation: 16,220 in the first pass, 2,045 in the second and 0 in the
last. The routed wire length is 412,214 um (run9 406,634 um).

5. Sign-off
===========

``make signoff SIGNOFF_ARGS=--record`` ran in a clean clone of commit
fdf9446 with build/ linked to run10's build folder, whose stage inputs
equal that commit's, so that no stage ran again. While it ran, a
``make routed-image NUM_CORES=2`` in the same clone found every stamp
changed by the thread count and rebuilt synthesis, floorplan and
placement into the same folder before it was stopped in the tree stage.
The routed database, its SPEF and GDS were not touched, but the
synthesized netlist that sign-off also reads was written again during the
run, from the same RTL and scripts. The picture targets now take the
databases as they stand (this commit). The verdict::

    SIGNOFF FAIL rivoli_qrm (not signed off): 24 passed; failed: equiv, rtl, slack, clocks

===============================  ==================  ==================
Sign-off figure                  run9                run10
===============================  ==================  ==================
Setup, worst of all corners      +17.0 ps at SS      +19.7 ps at SS
Hold, worst of all corners       +1.48 ps at FF      -2.79 ps at SS
Port skew of clk at SS           39.3 ps             39.2 ps
Clock slew at TT                 54.1 ps             60.09 ps (2 pins)
IR drop (VDD)                    1.15%               0.71%
Routing, DRC, LVS                pass                pass
Worst SRAM hold at FF            +1.48 ps            +15.2 ps
===============================  ==================  ==================

The four failures and their causes:

* equiv and rtl: the QP maps' SRAM gates sit behind the mapper's gate in
  the RTL. The floorplan step that leaves every flop behind one gate moved
  them to the root clock with the AND of both enables. The macros see the
  same edges, but sign-off compares the gates and the macros' clock
  inputs with the synthesized netlist and the RTL one by one, and finds
  u_qp_path.u_qpmap0.u_gate.u_cell, u_qp_path.u_qpmap1.u_gate.u_cell and
  both macros' clk pins different. The RTL check also lists 1,239
  registers whose next states differ, which was not traced further. The
  fix is to keep the SRAM gates out of that step, or to clock the QP maps
  from clk in the RTL with the joint enable. Either needs the flow again
  from synthesis.
* slack: hold misses on three scan inputs (SI), -2.79 ps at SS on
  u_config/link_request_seen and -0.89 ps at FF on u_config/g_table[17].
  u_joint/q[13], where global routing's repair had left its 10 ps
  margin by its estimate.
* clocks: clock slew of 60.086 ps at TT on two clock pins of
  u_config/u_divider, against 60 ps. The downsizing of the delay buffers
  judges arrival only, not slew.

6. Checks after sign-off
========================

The project's checks on run10's routed database:

=================================  ===========================================
Check                              run10
=================================  ===========================================
Stage balance of the lanes         55.8 ps spread (stages 776.1 to 831.9 ps)
Lane fanout                        24, 28 lane-feeding flops, none over
SLVT share                         1.22% (967 of 79,493 cells)
Clock-gated flops                  99.21% (9,062 of 9,134)
Clock insertion clk at SS, FF      400.8 ps, 227.5 ps (checks/clock_tree.tcl)
SRAM paths at SS                   read 446.5 ps or more, write 169.9 ps or
                                   more, hold 70.3 ps or more
SRAM hold at FF                    15.2 ps or more (u_recip0)
Hand-off reload, func and shift    pass, sign-off port paths within 0.05 ps
Scan shift                         16 chains, longest 607 flops, pass
Reset X-check                      9 control outputs known, pass
Idle power (routed, extracted)     14.26% (2.364 of 16.577 mW), pass
=================================  ===========================================

The idle power by group of cells on the routed database, with the
extracted parasitics, is::

    IDLE balance_delays          43 cells   0.0763 mW
    IDLE clock_gates            292 cells   0.1227 mW
    IDLE delay_buffers           67 cells   0.6158 mW
    IDLE enable_delays           11 cells   0.0351 mW
    IDLE flops                 9134 cells   0.1270 mW
    IDLE other               170828 cells   0.1199 mW
    IDLE sram_taps               25 cells   0.0001 mW
    IDLE tree_leaves            282 cells   0.8321 mW
    IDLE tree_trunk             887 cells   0.4009 mW
    IDLE total                              2.3646 mW

The routed figure is 1.1 points above the tree's, as on earlier runs.
Idle power now passes the project's check with 0.75 points of room, on
a database that sign-off does not pass.

7. Changes after run10 and not done
===================================

Commit 90ae29f clocks the QP maps from clk with the mapper gate's
enable in their access enables, so that no SRAM gate is moved by the
floorplan step, and bounds the slew at a downsized delay buffer's loads
to 3 ps above its BUFx12f figure. The lanes bench (15 of 15) and the
read-data capture bench pass on it. Run run11 built it from an empty
build folder at fourteen threads through the tree stage. Every macro
hangs on clk through its own gate alone. The slew bound left 50 of 59
delay buffers as BUFx12f (run10: 42 of 67), and 20 SRAM chain cells went
ahead of their gates. After the tree::

    POWER workload  standard cells   15.589 mW  clock    5.155 mW
    POWER idle      standard cells    2.089 mW  clock    1.880 mW
    FIGURE idle_power_ratio 13.40
    worst slack max -8.75   (after the tree stage's repair, SS)

run9's setup at this point was not recorded, and run10's was +2.19 ps.
run11's global routing ended with 0 overflow and +8.82 ps of setup at
SS, and its hold repair inserted 2,729 buffers (run10 1,426), which was
not looked into. run11 has not been detail-routed or signed off. Not done on run10:

* the hold misses on the three scan inputs, which need either more hold
  margin on the scan hops at global routing or the ECO;
* the trace of the 1,239 registers that sign-off's RTL check lists;
* the release build from an empty build folder at fourteen threads on a
  commit that passes sign-off, and the release run after it;
* doc/integration.rst and the hand-off figures, which stay those of
  release 1.0 (run9).
