.. ============================================================
.. run8.rst
.. Port-register gates, scan input delay and a BUFx6f tree
.. ============================================================

==========================================================
Port-register gates, scan input delay and a BUFx6f tree
==========================================================

Runs run7 and run8 start from run6's placed database (commit 7a0e64e's
RTL, flow of d5adf89 up to placement) and change only the clock tree
stage. run8a is the flow of commit 6c148e6, routed with fourteen threads
and finished without the ECO (``ECO=skip``). The other runs are trials
judged after the tree or at global routing.

1. Causes on run6
=================

Sign-off on run6 missed setup on three input paths from level_ready by up
to 11.0 ps at SS. The capture registers are the output stage's level
buffer, clocked by u_head_gate, and their clock arrived about 94 ps
before that of the register that the port budgets count from::

    0.3732 ^ u_coef_path/u_requant/g_lane[2].u_lane/scaled_carry_2[28]$_DFF_P_/CLK
    0.4000    0.7732 v input external delay
    1.1722 ^ u_coef_path/u_output/level_tb_y[0]$_SDFF_PP0_/CLK
   -0.0110   slack (VIOLATED)

The gate outputs of the routed tree spread from 220 to 383 ps at SS, and
the level buffer's two gates (u_head_gate, u_second_gate) sat at 265.7 ps,
about 70 ps ahead of the mean gate. The same registers set the port skew
of clk (level_data[29] 42.6 ps ahead of the port-register mean, with
44.65 ps allowed). The flow's repair at global routing read the same miss
(-10.0 ps) and could not mend it, since the wire and the 82 loads of the
pop select already had their buffers.

Hold missed by 6.7 ps at FF from scan_in[9] to its first register
(u_config/recip_data[3]), whose clock sat 37 ps behind the reference
register. The repair at global routing had left that path at +10 ps by
its estimate, with one hold buffer.

2. Fixes
========

Both fixes are steps of the post-tree script (flow/scripts/cts_post.tcl).

* Port-register gates. After the SRAM taps, the registers on port paths
  of clk are found from the timing paths of the inputs (clock and scan
  controls left out) and outputs. A gate that clocks mostly port
  registers, and whose port registers arrive more than half a buffer
  (8 ps) ahead of their mean, gets BUFx4f buffers at its clock pin, in
  up to three rounds.
* Scan input delay. Each scan input gets three BUFx2 at its pin. Shift
  runs at 5 ns and the functional budget leaves these paths about 400 ps
  of setup slack, so the delay costs nothing, and the hold repair starts
  from about 40 ps of margin at FF.

3. Runs
=======

The runs are listed below, with setup at SS after the tree and at
global routing (global routing's parasitics, 10 ps repair margin).

=====  ========================================  ================  =====================  ============  =====================
Run    Change                                    Setup after tree  Setup at global route  Hold buffers  Result
=====  ========================================  ================  =====================  ============  =====================
run6   none                                      not read          -10.0 ps               1,903         routed, sign-off OPEN
run7a  both fixes, scan delays kept from repair  -9.14 ps          +14.0 ps               stopped       RSZ-3009
run7b  run7a with -delay_buffer_derate 0.5       no change         not run                not run       stopped in the tree
run7b  run7a with BUFx6f root and tree buffers   -8.05 ps          +15.4 ps               stopped       RSZ-3009
run8b  both fixes, BUFx12f tree                  -8.46 ps          +0.55 ps               1,929         routed
run8a  both fixes, BUFx6f tree                   -3.63 ps          +7.80 ps               2,517         routed
=====  ========================================  ================  =====================  ============  =====================

The setup figures at global routing are those of the stage's final
report, after hold repair, except for run7a and run7b, where hold repair
stopped and the repair log's last setup figure is given.

run7a and run7b stopped in hold repair with RSZ-3009 (insert_buffer
failed on scan_in[10], then scan_in[14]): the scan delay buffers were
kept from repair, and the hold step then found no load on the port's net
to buffer. From commit 6c148e6 they are left open to repair.

The delay buffer derate of the tree builder changed nothing on this
design (99 delay buffers, as before), and that trial was stopped.

In run7b the port-register step also moved a lane's gate for one port
register among several thousand registers. From commit 6c148e6 a gate
moves only when port registers are at least half of its registers.
In run8a it moved four gates, each in the output stage, the predictor or
the QP-map writer::

    Port registers: gate u_coef_path/u_output/u_head_gate/u_cell, 88 registers at 389.9 ps against 425.3 ps, 2 buffers ahead of it
    Port registers: gate u_qp_path/u_predictor/_6794_, 14 registers at 394.8 ps against 425.3 ps, 2 buffers ahead of it
    Port registers round 2: 289 registers, mean 448.2 ps, 2 gates delayed

4. Idle power of the tree
=========================

The tree builder balances the gate branches with copies of its root
buffer, which run at idle. With BUFx6f as root and largest tree buffer
it inserted 145 delay buffers instead of 99, and the idle ratio after
the tree (checks/idle_power, wires estimated from placement) fell from
15.30% to 13.20%::

    run7a  POWER idle  standard cells  2.459 mW  clock  2.246 mW   FIGURE idle_power_ratio 15.30
    run7b  POWER idle  standard cells  1.986 mW  clock  1.758 mW   FIGURE idle_power_ratio 13.20

The larger delay of the smaller buffers raised the mean register
arrival after the tree from about 384 to 448 ps (estimate), and hold
repair at global routing found 1,285 endpoints (worst -93.7 ps, on the
coefficient writer's input registers) against 1,048, and inserted 2,517
buffers against 1,929. Setup at global routing ended 7 ps better than
with BUFx12f. run8a, with BUFx6f, was therefore routed first. run8b's
routing was stopped after six minutes for it, and started again once
run8a's sign-off figures were read (section 5).

5. Routed result
================

run8a routed with 0 violations in seven iterations (16,949 after the
first, as run6's 16,470) and was finished without the ECO. Sign-off ran
with ``--only slack,clocks,electrical`` on its final database. Its
verdict, SIGNOFF FAIL with clocks failed and slack open, is partial,
since the other checks were not run. The figures are listed below.

===============================  ==================  ==================
Sign-off figure                  run6                run8a
===============================  ==================  ==================
Setup at SS                      -11.0 ps            +13.3 ps
Hold at FF                       -6.7 ps             -4.8 ps, 9 ends
Hold at TT, SS                   -6.1 ps, -3.5 ps    -0.7 ps, -0.13 ps
Port skew of clk at SS           42.6 ps             63.0 ps (failed)
Clock slew at TT                 53.9 ps             60.3 ps on 4 pins
                                                     (failed)
Register mean arrival at SS      344.2 ps            398.1 ps
Electrical                       pass                pass
===============================  ==================  ==================

The level_ready paths now pass. At TT the worst setup path starts at
level_ready, with 137.7 ps of slack. The hold misses are scan hops into
the configuration tables (for example
u_coef_path/u_requant/g_lane[2].u_lane/weighted_carry_1[12] to
u_config/g_table[5].u_cb/q[22] SI), which global routing's repair had
left at its 10 ps margin by its estimate::

    fail hold/func/FF: -0.004768 ns (at least 0), ... 9 of 19072 endpoints miss
    fail port_skew/func/SS/clk: 0.062963 ns (at most 0.04465), u_coef_path/u_writer/in_last$_SDFFE_PP0P_/CLK at 0.4611, mean 0.3981; 4 of 287 port registers over
    fail slew/func/TT: 60.279 ps (at most 60), u_coef_path/u_writer/even_data[61]$_SDFF_PP0_/CLK; 4 of 9134 pins over

The BUFx6f tree left the coefficient writer's input registers 63 ps
behind the port-register mean, and the port-register step can only
delay early gates. The same registers set hold repair's worst start at
global routing (-93.7 ps). The weaker tree buffers also raised the clock
slew at TT just over its limit. The tree therefore returns to BUFx12f
(commit e41d08a). The ECO on run8a was started and stopped, since it
cannot mend the port skew.

6. Routed result with the BUFx12f tree
======================================

run8b, the same flow with the BUFx12f tree (the settings of commit
e41d08a), routed with 0 violations (17,032 after the first iteration)
and was finished without the ECO. Sign-off ran on it with ``--only
slack,clocks,electrical``, and gave SIGNOFF PARTIAL with clocks and
electrical passed and slack open. The figures are listed below.

===============================  ==================  ==================
Sign-off figure                  run6                run8b
===============================  ==================  ==================
Setup at SS                      -11.0 ps            +22.4 ps
Hold, worst of all corners       -6.7 ps at FF       -3.4 ps at TT, 2 ends
Port skew of clk at SS           42.6 ps             39.1 ps
Clock slew at TT                 53.9 ps             54.3 ps
Register mean arrival at SS      344.2 ps            345.1 ps
Electrical                       pass                pass
Idle power (checks/idle_power)   16.28%              16.34%
===============================  ==================  ==================

Setup passes at every corner and in both modes, and the level_ready paths
now have 143.8 ps of slack at TT. The scan inputs pass hold. The only
misses are two hold endpoints on the crossing from clk to s_axi_aclk, in
the read data of the AXI4-Lite port (-2.9 ps at SS, -3.4 ps at TT, -3.2
ps at FF)::

    fail hold/func/TT: -0.00338 ns (at least 0), u_config/u_answer/q[17]$_SDFF_PP0_/QN to u_axi_slave/u_read_response/q[17]$_SDFF_PP0_/D; 2 of 19072 endpoints miss
    port_skew/func/SS/clk: 0.039069 ns (at most 0.04465), u_coef_path/u_writer/in_kind[1]$_SDFFE_PP0P_/CLK at 0.3841, mean 0.3451

The path has 55 ps from clock pin to data pin, launched behind
u_config/u_answer's gate on clk and captured behind the AXI balance
buffers on s_axi_aclk.
The repair at global routing had left it at its 10 ps margin by its
estimate. The port-skew room of clk is 5.6 ps, where the closure asks for
10 ps. Its extreme is now a late register of the coefficient writer, which
the port-register step cannot move.

Idle power on the routed database is 16.34% (2.788 of 17.069 mW,
checks/idle_power with the final SPEF), against 16.28% on run6.

7. Not done
===========

* The full ``make signoff`` did not run on run8a or run8b, so their
  routing, drc, lvs, power, IR and own-check figures other than idle
  power are not read, and neither are their hand-off views and the scan
  and reset checks of the routed block.
* The ECO, whose two hold buffers would mend run8b's crossing misses,
  did not run to its end on any database. Its routing restarts every
  region of the block (about 1,000 violations after its first pass on
  run6), and the session had no time left for it.
