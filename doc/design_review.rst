.. ============================================================
.. design_review.rst
.. Faults found in the plan and how each is covered
.. ============================================================

========================
Rivoli-QRM design review
========================

1. Scope
========

The plan of Rivoli-QRM was reviewed against the customer's requirements
before the RTL was written. Each fault below was shown on a concrete
case. The specification carries every fix, and the last column names
the test or run that covers it. A later change of the architecture gets
the same review and a row here.

2. Findings on the first plan
=============================

The findings on the first plan are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 30 23

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-01
     - A 32x32 HEVC TB over 16x16 groups fills both buffer halves with
       incomplete groups, and the stream deadlocks.
     - High
     - Each buffer half holds one whole 32x32 region with all its groups.
     - Bench run ``cases groups``: tb32_group8, tb32_group16, group8,
       group16 (AVC).
   * - DR-02
     - AVC raster macroblocks at 7680 wide leave every map and buffer
       half with an incomplete frame, and the stream stops.
     - High
     - Both streams arrive in target coding order (case R2-1 below), so
       every region completes before the next. The plan's refusal of
       32x32 groups over AVC is no longer needed.
     - Bench runs ``cases pairs`` and ``cases groups``: pair_avc_hevc,
       pair_avc_vvc, group32_avc; ``cases edges``: edge_avc_*.
   * - DR-03
     - A registered level_ready loses beat D0 when the encoder drops
       ready while D0 is valid.
     - High
     - The raw ready pops a two-entry buffer at the east pins, and the
       requantizer holds one cycle later from registers only.
     - Every ``cases`` run (random back-pressure and input gaps, every
       beat checked); ``workload`` with ready held high (3789 per 1000
       cycles).
   * - DR-04
     - An all-zero group G1 updates the predictor with its group QP, and
       the decoder, which kept the predicted QP, dequantizes G2 wrongly.
     - High
     - A group is coded when any level is nonzero. An uncoded group
       gives every CU the predicted QP.
     - ``cases groups``: zero_groups_hevc, zero_groups_vvc,
       zero_groups_avc_vvc; model test of the review's example.
   * - DR-05
     - AVC chroma DC levels scaled one per lane give one 4x4 block a DC
       and three none.
     - High
     - The coefficient writer applies the inverse Hadamard and places
       each DC at its unit's (0, 0).
     - ``cases extremes``: avc_dc_max_hevc, avc_dc_max_vvc.
   * - DR-06
     - A reset during a long back-pressure hold leaves the gated flops
       unreset, and old beats come out afterwards.
     - High
     - Every clock-gate enable is ORed with its domain's reset, and each
       reset's minimum length covers the synchronizer and one gated edge.
     - Bench runs ``core_reset`` and ``axi_reset``.
   * - DR-07
     - A target-weight write lands while the reader starts a region, so
       a group is requantized with mixed matrices.
     - High
     - Configuration writes are accepted only between pictures (case
       R2-5), and the reader starts no region while the divider is busy.
     - Bench run ``config``.
   * - DR-08
     - A bottom group row of 48 units never completes, and a shift would
       halve its mean.
     - High
     - Picture size registers give every group's last unit, and the mean
       divides by any count from 1 to 64.
     - ``cases edges``: edge_40x56_mean48, edge_72x40_uniform,
       edge_72x40_mixed, edge_avc_*.
   * - DR-09
     - A core reset alone drops an accepted AXI write but answers OKAY,
       with the readies still high.
     - Medium
     - The core reset, seen in the AXI clock, holds the readies low and
       answers an accepted transfer with SLVERR.
     - Bench runs ``reset_sweep`` and ``core_reset``.
   * - DR-10
     - Six lanes split a beat across a luma and a Cb unit, which need two
       parameter sets.
     - Medium
     - Beats never cross a TB or a group, and may straddle two units of
       one TB.
     - tests/lanes/run.sh: the bench at N = 4, 5 and 6, 21 runs pass.
   * - DR-11
     - A bare output register as its own lane stage breaks the stage
       balance window.
     - High
     - The output register closes the last logic stage, and the cuts are
       moved until every stage falls in one window.
     - Open: 144 ps spread in a trial synthesis of the lanes; the
       stage-balance script on the routed netlist is not written yet.
   * - DR-12
     - The north macro row is wider than the west half.
     - Medium
     - The QP maps move to the south row.
     - Placed-design check in CI (macro_rows, orientation, channels).
   * - DR-13
     - The stage budget undercounted the scan flop and the OCV.
     - Medium
     - 715 ps of logic per stage with 105 ps for the flop and 45 ps of
       OCV.
     - runs/first-placement.rst (placed timing at SS).

3. Findings of the second review
================================

A second review of the plan found the cases below. Each was settled in
the specification before the RTL was written.

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 30 23

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R2-1
     - AVC to VVC with 16x16 groups: the predictor needs the group at
       (16, 16) for the group at (32, 0), and it arrives a macroblock row
       later.
     - High
     - Both streams arrive in target coding order, regions are 32x32
       for every source, and reordering is done upstream.
     - ``cases pairs``: pair_avc_vvc (8x8 groups, CTB 64),
       pair_avc_hevc; ``cases groups``: group16.
   * - R2-2
     - One target shift per group is wrong by a factor of two where a
       group holds 4x4 and 8x8 TBs, and AVC levels of 4 at (0, 0) and
       (1, 1) requantize to 2 and 3.
     - High
     - The target shift follows the TB size, and AVC sources use
       quantScale tables by position class that cancel AVC's basis norms.
     - tests/test_model.py hand-worked values; every ``cases`` run.
   * - R2-3
     - A 32x32 CU over 8x8 groups: the plan stores predicted QPs for its
       empty groups, and a later prediction differs from the decoder's.
     - High
     - Effective groups: a CU larger than the group gets one delta QP and
       one coded flag, and the decoder QP of every CU is kept.
     - ``cases groups``: cu32_group16_vvc, cu64_group8,
       late_coded_cu_hevc, late_coded_cu_vvc, ctb64_*.
   * - R2-4
     - The single-port QP map is read by the weight fetch and written by
       the stream at once, and one access is lost.
     - High
     - Reads win, and a colliding write waits in a holding register with
       qpmap_ready low. Regions start before their CTB's map is complete.
     - QP-path unit test (tests/qp); ``cases`` runs with the QP map at 5%
       duty on every fourth picture.
   * - R2-5
     - Picture settings change while a region is half received, and the
       write window may never open between back-to-back pictures.
     - High
     - A START command opens each picture. Configuration writes are
       accepted only while no picture runs, and refused with SLVERR
       otherwise.
     - Bench runs ``config`` and ``fields``.
   * - R2-6
     - An asynchronous reset assertion reaches running AXI flops unsynchronized,
       and a response or a request flag is lost.
     - High
     - Every reset passes two flops without asynchronous clear in each
       clock, so assertion and release are both synchronous.
     - Bench run ``reset_sweep``; the crossings check at sign-off is
       not run yet.
   * - R2-7
     - The weight read inside the requantizer cannot serve a beat of 5 or
       6 coefficients that straddles three rows, since the reciprocal
       SRAM of one row parity would need two reads.
     - Medium
     - The reader and the weight fetch work a unit at a time, two rows a
       cycle, ahead of the requantizer, and L counts only its arithmetic.
     - tests/lanes/run.sh at N = 5 and 6.

4. Findings on the first synthesis
==================================

The case below was found in a synthesis of the coefficient writer alone
(four lanes, LVT cells at SS), and its fix changes the coefficient
stream's order rules.

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 30 23

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R3-1
     - The TBs of the four AVC macroblocks of a region may arrive
       interleaved, so the coefficient writer holds the DC values of
       every macroblock: 96 values in 1,536 flops behind a 96-to-1 read
       multiplexer. The writer alone synthesizes to 13,838 cells with
       2,371 flops, against about 50,000 cells for the block.
     - Medium
     - The TBs of an AVC macroblock arrive together, DC blocks ahead of
       their AC blocks, and the writer holds one macroblock of DC values
       (24 values). The writer falls to 10,686 cells with 1,217 flops.
     - ``cases pairs``: pair_avc_hevc, pair_avc_vvc; ``cases extremes``:
       avc_dc_max_hevc, avc_dc_max_vvc, extreme_*_avc; ``cases groups``:
       group16, group32_avc, zero_groups_avc_vvc; ``cases edges``:
       edge_avc_*, row_reset_vvc; coefficient-path unit test (tests/coef)
       with AVC sources, macroblocks shuffled whole.

5. Findings on the first sign-off run
=====================================

The cases below were found on the layout and the records of run4, the
first run of ``make signoff`` from end to end.

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 30 23

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R5-1
     - The lane-fanout check left out the reset synchronizers, since a
       synchronizer stage cannot be cloned. The core reset's second stage
       reached 28 lane inputs through buffer trees, so a flop that feeds
       the lanes was over the limit of 24 without being counted.
     - Medium
     - The lanes take the core reset from a distribution register in
       the requantizer, a scan flop that placement clones like the other
       lane feeders. The minimum reset length grows to 9 clk to count it.
     - checks/lane_fanout.tcl on the final database; bench runs
       ``core_reset``, ``axi_reset`` and ``reset_sweep`` at the new
       minimum; lane unit test (tests/lane).
   * - R5-2
     - The planned size of about 50,000 cells cannot carry the locked
       throughput: with a third of the cycles kept for stalls, N lanes
       give 2N/3 coefficients per cycle, and 2.67 needs N = 4, which
       synthesizes to about 71,000 logic cells.
     - Low
     - The specification derives the lane count and states the planned
       size as about 71,000 logic cells at four lanes.
     - Synthesis of run5 (logic-cell count in the runs table).
   * - R5-3
     - The flow picked the reference register of the port budgets before
       any parasitics were loaded, so the register sat about 20 ps off
       the mean of the extracted tree. The ECO read hold at FF as
       -22.66 ps where sign-off read -3.0 ps on the same database, and
       spent about 330 hold buffers on input paths, two of which cost an
       input path 33 ps of setup.
     - High
     - Every flow step that reads the SDC with a built tree reads it
       after the parasitics (tree hook, ECO, own checks). Hold repair
       keeps a setup margin of 10 ps.
     - run5: flow and sign-off slack on the same ten endpoints
       (runs/run5.rst).
   * - R5-4
     - The README showed the placement of run1, before the RTL freeze,
       next to the routed picture.
     - Low
     - The README shows only the final routed block.
     - README.
   * - R5-5
     - CI took about 25 minutes in a clean clone, since the function
       checks and the layout steps ran one after the other.
     - Low
     - The function checks and the layout steps of ``make ci`` run side
       by side.
     - CI in a clean clone of commit d33bd83: 13 minutes 15 seconds.

6. Findings on the clock-gating depth change
============================================

The cases below were found in a review of the floorplan step that moves
every clock gate behind another gate to the outer gate's clock input with
the AND of both enables, worked on run4's databases at SS and TT. The last
column also gives what run5 showed.

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 30 23

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R6-1
     - A moved gate's enable is now captured at a first-level clock pin
       while its launch flops stay at the leaves. In run4's tree at SS
       the inner gates' clock pins sat 83 to 266 ps below their outer
       gate's. u_coef_path/u_output/_1554_ has 595 ps from its launch
       clock pin to ENA, 70.7 ps of gate setup and 27.7 ps of slack, and
       loses 245 ps of capture latency and one AND2. With run4's tree
       kept, 74 of the 201 moved gates miss setup, the worst by 242 ps.
       The new tree drops the padding, so the result rests on it.
     - High
     - The change lands with a run through clock tree synthesis that
       reports clock-gating setup at SS on every gate. A gate whose enable
       cannot fit the period less the leaf-to-gate skew gets its enable
       computed one cycle early in the RTL, or stays behind its outer
       gate.
     - Placed and CTS timing at SS (clock-gating checks on every ENA);
       ``signoff`` timing in ``func`` at SS. In run5 two gate enables
       missed after the tree (u_output/u_head_gate -18.4 ps, u_second_gate
       -3.2 ps), and global routing's repair closed them (WNS +1.31 ps).
   * - R6-2
     - The enables of the outer gates now drive every joint AND behind
       them (73 for u_qp_path/u_predictor_gate, 45 for u_mapper_gate and
       22 for u_coef_path/u_data_gate), and 49 gates get two AND2 in
       series. In run4 at SS these enables had 75.9, 83.6 and 0.7 ps of
       setup slack before the extra load and gates.
     - Medium
     - A gate three deep takes one AND3 of the three enables in place of
       a chain. The outer enable is buffered by repair before clock tree
       synthesis and checked at SS.
     - Same runs as R6-1, listing the ENA paths through the joint ANDs.
       The AND3 was not made; run5 met setup at global route with the
       chains of AND2.
   * - R6-3
     - The idle ratio's margin shrinks. In run4 (TT, idle 1.997 mW,
       workload 17.101 mW, 11.68%) the 105 delay buffers on the ungated
       branch take 0.89 mW of idle power. The 201 moved gates were fed by
       107 buffers and 1.05 pF below their outer gates, static when idle.
       On the root they add about 0.6 to 0.85 mW (1.05 pF at 0.7 V and
       1.12 GHz is 0.58 mW, and each gate's clock pin 0.4 uW), so idle
       power moves by about 0.2 mW either way. The workload loses all 181
       delay buffers (1.3 mW), so the ratio rises to about 12 to 13%.
     - Low
     - No change to the design. The specification's clocking section
       gives the new idle and workload figures once they are measured.
     - ``checks/idle_power`` on the routed netlist of the first run with
       the change, with idle clock power and the count of clock buffers
       ahead of the gates against run4. Run5 read 15.99% (idle 2.724 mW,
       2.500 mW of it clock, against 1.997 mW on run4), over the limit of
       15%, so the estimate here was low and the case stays open. Run6
       read 15.28% after the tree, where 99 BUFx12f delay buffers of the
       builder above the gates took 0.853 mW of the 2.238 mW of idle
       clock power. With BUFx4f as root buffer (run6c) the ratio fell to
       14.12%, but the clock came 48 ps later and setup missed by 47.3 ps
       at global routing, so that change is not in the flow.
   * - R6-4
     - The script finds an outer gate only as the direct driver of a clock
       net. A gate behind a buffer on another gate's output is neither
       moved nor reported, because the final depth check uses the same
       search. Behind an inverter a move would change the edge. Run4's
       floorplan has no such buffer (depths 85, 152 and 49 with and
       without following buffers).
     - Low
     - The search follows buffers up to the gate or the port, and the
       step stops with an error on an inverter between two gates.
     - The floorplan log's gate count (FLW-913), which reads 201 gates
       moved and 3 outer gates removed on run6, as on run5. The CI target
       gate-depth-test puts an inverter ahead of a nested gate of the
       synthesized netlist and passes only when the step stops with
       FLW-915.
   * - R6-5
     - The specification still places root gates for the coefficient
       datapath and the weight fetch, and the script's comment ties the
       equivalence to registered enables. The step removes
       u_coef_path/u_data_gate, u_coef_path/u_fetch_gate and
       u_coef_path/u_writer/u_collect_gate, and the gate enables are
       combinational (OR2, AND3 and others), not registered.
     - Low
     - The clocking section states one level of gates, with the unit
       enables folded into the finer gates. The comment gives the real
       reason, that the latch is open while its clock is low, so the
       gate samples the AND of both enables at the same edge.
     - Review of the specification. ``signoff`` equivalence (clock gates
       proved as enables) covers the function. The specification's
       clocking section is corrected, and so is the script's comment
       from run6 on.

7. Findings on release 1.0
==========================

The findings below were made on release 1.0 (commit 647ce05, run9).

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 30 23

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R7-1
     - Release 1.0's ``make signoff`` ran on a build folder whose stages
       were made on several commits at 10 and 14 threads, while the
       Makefile's default was four threads. Placement, the tree, repair
       and routing give the same database only at the same thread count,
       so nothing showed that the default rebuilds the signed-off layout.
     - Medium
     - NUM_CORES defaults to 14, the count of the release build, and every
       stage's stamp carries the thread count, so a stage made at another
       count runs again. The README states the count.
     - A ``make signoff`` from an empty build folder in a clean clone of
       the release commit, at the default count.
   * - R7-2
     - The routed picture, drawn from the GDS, showed the power straps over
       everything and the macros only as stray labels, so the floorplan
       could not be read from it.
     - Low
     - The picture is drawn from the final database: macros outlined and
       named, standard cells shaded by unit and density, signal wires as a
       light haze, no power straps.
     - ``make routed-image`` (runs/images/routed.png).
   * - R7-3
     - Hold at FF was +1.48 ps on the write data of u_recip1 (wd_in[52]),
       the block's worst hold, and it rests on a typical-only SRAM view
       whose 50 ps hold requirement stands for every corner.
     - Medium
     - Hold repair at global routing takes 18 ps of hold uncertainty at
       the SRAM clock pins, 10 ps more than sign-off, so the inputs keep a
       margin if the macro's own requirement at SS or FF is up to 20%
       larger. The specification's SRAM table gives hold at SS and FF.
     - checks/sram_paths.tcl at SS and FF on the routed database, with its
       figures in the specification's SRAM table.

8. Findings on the SRAM clock gates and the balancing cells
============================================================

The change to the clock tree for idle power was reviewed against the
requirements on the plan alone. The plan then also moved the tree
builder's balancing delay behind the gates. A trial on run10's tree left
at least 40 of 274 gate enables short of setup, so that part was dropped,
and the builder's chains stay ahead of the gates in slow cells. The rows
below give each finding with what the final change does about it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 30 23

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R8-1
     - The QP maps sit behind the mapper's gate. A wrapper gate behind it
       gives the macro two gates in series, and a tap inside a gated
       subtree would hide accesses while that gate is closed.
     - High
     - The floorplan step moves the QP maps' gates to the root clock with
       the AND of both enables, like every nested gate, so the macros see
       the edges they saw before. The tree stage taps only the ungated
       tree and stops with FLW-939 unless every macro hangs on clk through
       its own gate alone.
     - The tree stage's trace of the nine macro clock paths, and the
       lanes bench at four to six lanes and the sign-off bench, with the
       platform's SRAM model, all pass on run10. Sign-off's equiv and rtl
       checks compare gate by gate and fail on the two moved QP map gates
       on run10. The QP maps now take clk with the mapper gate's enable
       in their own access enable (commit 90ae29f), so no gate
       moves. Sign-off on a routed database with that change is still to
       run (signoff/pending, sram_gate_equivalence).
   * - R8-2
     - The enable slack of a gate with delay behind it was judged before
       the SRAM taps, the port register delays and the AXI balance moved
       clocks again, with gate enables that can start on s_axi_aclk.
     - High
     - Only the SRAM gates keep delay behind them. Their enables are
       judged after the AXI balance, last before repair, and chain cells
       go ahead of a gate that would keep less than 20 ps.
     - The tree stage's enable lines, then sign-off setup at SS in func.
   * - R8-3
     - The SRAM's clock target, the mean of the registers within 40 um,
       is not the set of registers that launch into it, so an early
       launch register can take the inputs' hold below the macro's
       requirement at FF.
     - Medium
     - The target stays. Hold repair at global routing takes a stated
       10 ps more at the SRAM clock pins (R7-3).
     - checks/sram_paths.tcl, hold at SS and FF on the routed database.
   * - R8-4
     - A tap near the root gives a long chain behind the SRAM gate, so its
       enable sets up to a clock much earlier than the macro's.
     - Medium
     - The gate takes the nearest net early enough by 60 ps (then 90, 120
       and 150 ps) for the gate, the BUFx6f driver and the wire,
       preferring a net within 48 ps of that bound. The enable rule of
       R8-2 covers the SRAM gates.
     - The tree stage's tap, latency and enable lines for each SRAM.
   * - R8-5
     - The platform's SRAM model drives X on read data at every edge
       without an access, which failed a capture made a cycle late.
       Behind the gate the macro keeps its read data, so such a capture
       passes until another access comes between.
     - Medium
     - A bench builds the top with the SRAM gates bypassed and the X
       model. It must pass, and it must fail with read data a cycle late.
     - ``make sram-capture`` (in CI): 3 of 3 runs pass ungated, none with
       read data a cycle late.
   * - R8-6
     - The nets behind the gates and the joint enables have no RTL name,
       so an activity file from RTL simulation would leave them to a
       default rate.
     - Medium
     - No change. The idle power check takes its activity from a
       gate-level simulation of the netlist of the database under test,
       on every net.
     - checks/idle_power's activity lines on the routed database.
   * - R8-7
     - The idle run writes the configuration only, while the requirement's
       idle case is the pipe between pictures. An enable left high after
       a picture is never measured.
     - Medium
     - Not changed in release 1.1, since the bench and its cases are
       locked and define both activities. Listed as a limit of the
       measurement.
     - None.
   * - R8-8
     - A balancing chain can feed a gate together with ungated registers
       or another gate, so taking it out makes those registers early.
     - Medium
     - The builder's chains and their loads stay as they are. Only the
       cells of a chain change, at equal measured delay.
     - The tree stage's chain table (each chain's delay against the
       builder's), and the clock tree check's skew at SS and FF.
   * - R8-9
     - The plan gave no budget for what still runs at idle.
     - Low
     - The idle power breakdown of the tree and of the routed database
       is given by group of cells in the run record.
     - ``make idle-power-breakdown`` on the tree and the routed database.
   * - R8-10
     - Section 5.2 ORs every gate enable with reset, while the SRAM gates
       take the access enable alone.
     - Low
     - Section 5.2 states the exception. The wrapper ties the gate's reset
       term low.
     - Review of the specification, ``signoff`` equivalence, and the bench
       run core_reset.

9. Findings on the final balancing change
=========================================

A second review, again on the plan alone, took the change as it landed:
the builder's chains in slow cells, the last buffers downsized, and a
driver at each SRAM clock pin.

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 30 23

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R9-1
     - A chain in BUFx2 RVT cells of 25 to 30 ps each can only match the
       builder's delay to within a cell, and a match at SS may drift at
       FF, where hold is thinnest (crossings, SRAM inputs, scan hops).
     - High
     - The stage reports each chain's delay against the builder's at SS.
       Hold is repaired after the tree at both corners, at global routing,
       with the routed margins of R7-3 and of the crossings.
     - The tree stage's chain table, and sign-off hold at FF and SS with
       extracted parasitics in func and shift.
   * - R9-2
     - The post-tree steps move clocks in turn, so a late step can undo
       an earlier balance (port registers, the AXI tree).
     - High
     - The steps run in a fixed order: chains, downsizing, SRAM taps, port
       register gates, scan inputs, AXI balance, SRAM gate enables, then
       repair. The port and AXI steps measure after the chain steps.
     - Sign-off port skew of clk and crossing hold at FF.
   * - R9-3
     - The 8 ps rule looks at the mean arrival at a buffer's loads, so one
       gate can move by more, and it does not look at slew.
     - Medium
     - Not changed in run10. The loads of one delay buffer lie within a
       few um.
     - Sign-off clock slew at TT failed on run10 by 0.086 ps on two pins
       of u_config/u_divider. The rule now also bounds the worst slew at
       a buffer's loads to 3 ps above its BUFx12f figure, and sign-off on
       a routed database with that bound is still to run
       (signoff/pending, clock_slew).
   * - R9-4
     - A scan hop into a subtree made later by the chain change loses hold
       in shift at FF.
     - Medium
     - No change. Hold repair sees the shift paths, because the flow
       leaves scan_en free.
     - Sign-off hold in shift at FF.
   * - R9-5
     - A step without the RVT libraries would leave the chain cells out of
       power, views or LVS.
     - Medium
     - No change. RVT is loaded in every stage and view already, since
       the clock gates are RVT cells.
     - Sign-off DRC and LVS, the power check, and the hand-off views.
   * - R9-6
     - The idle run has no AXI traffic, while configuration writes between
       pictures open the SRAM and table gates.
     - Medium
     - Not changed, since the idle run defines the activity of the idle
       power figure.
     - None.
   * - R9-7
     - A flat 5% derate may not cover small RVT cells in long chains.
     - Low
     - Not changed. Listed as a limit of the timing model.
     - None.
   * - R9-8
     - The plan gave no corner for its matching rules.
     - Low
     - The specification states that the chains, the 8 ps rule and the
       20 ps enable rule are judged at SS on placement estimates.
     - Review of the specification.

10. Findings at the ports
=========================

The port behaviour of commit eb5c6fd was checked against the specification,
the interface and the standards that they name. Three faults of the RTL
came out, each shown on a concrete input, and each is mended in the RTL
with a bench test that fails on that commit.

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 30 23

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P10-1
     - A source that presents the next picture right behind the current
       one has its words and beats taken before the next START. A buffer
       half then holds a region that is never read, RUN stays 1 and the
       block hangs until rst_n.
     - High
     - Both stream pins count the picture's regions. qpmap_ready falls
       after the last map word and coef_ready after the last region's
       coef_last beat, until the next START.
     - Bench run ``streams`` (two pictures on held streams) at N = 4,
       and ``handover`` in tests/lanes/run.sh at N = 4, 5 and 6.
   * - P10-2
     - With a VVC target, the first quantization group of a CTB row was
       predicted from the previous QP instead of the CU above, as H.266
       clause 8.7.1 requires.
     - High
     - The predictor keeps the decoder QP of the first CTB's bottom-left
       8 x 8 block for the next row. The specification, the reference
       model and the RTL take the CU above.
     - Cases row_above_vvc, row_above_vvc_reset and row_above_cu64_vvc,
       and six cases whose delta QPs changed.
   * - P10-3
     - At five and six lanes the reader refilled the two-unit queue too
       late, so the beat former sent about four levels a cycle.
     - Medium
     - A three-unit queue with three credits covers the refill loop at
       every N from 4 to 6.
     - ``rate`` in tests/lanes/run.sh fails below 0.9 levels per lane per
       cycle. It reads 0.990 to 1.000 at N = 4 to 6.

11. Findings on run12's and run13's sign-off
============================================

run12 (commit c20941f) failed sign-off's rtl check and one hold path. The
check's points were traced by running it on run12's synthesized and placed
databases, and on copies of the placed one. run13 (commit 65c9747)
carries the fixes of R11-1 to R11-3 and passes those checks, and fails
the clocks check on two figures of the tree (R11-4, R11-5). run14 is
run13's routed database through the ECO stage of commit 3416889, which
mends both (R11-6 is the ECO's routing).

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 30 23

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R11-1
     - Synthesis joined register words of small arrays into wide ones
       (the TB map's size arrays, the writer's collected words), merged
       registers with equal next states (four bits of the predictor's
       mask_held, three QP-map read address bits) and merged the
       predictor's read pointer into its record array's read port. The
       rtl check found no partner for those registers and could not
       prove what they feed: 708 registers and six QP-map address
       inputs on the synthesized netlist.
     - High (sign-off)
     - Synthesis runs the steps of Yosys's synth command with -keepdc,
       memory -nowiden -nordff and no FSM extraction, so that every RTL
       register stays one flop under its name (flow/scripts/synth.tcl).
     - Sign-off rtl on the synthesized netlist of commit 65c9747:
       PASS, 23 of 30,498 points on random cycles; on run13's routed
       database, the layout of that commit: PASS.
   * - R11-2
     - The placement step's clones of the four flops that feed the lanes
       with more than 24 loads (src_hevc, qt[0], qs[0], lane_rst) have no
       partner in the RTL, and the check could not prove the lane
       registers that they feed: 1,405 more registers on run12's placed
       database.
     - High (sign-off)
     - The four RTL registers are listed under [[retimed]] in
       signoff/rivoli_qrm.toml, so that what they feed is compared by the
       check's random runs. With that list, run12's placed database
       failed only on the points of R11-1. The lane registers that the
       clones feed are compared by random runs and not proved.
     - run13's sign-off: rtl PASS, 9,853 of 9,940 registers proved and
       0 differences in 64 random runs of 20,000 cycles. The list must
       name the flops that the run's clone step reports; run13's step
       cloned the same four.
   * - R11-3
     - Hold of the input path qpmap_unit[5] to u_qp_path/u_writer/entry1[23]
       missed by 1.43 ps at SS after routing, where global routing had
       repaired it to its 16 ps margin. An input path's hold slack follows
       the capture register's clock latency against the mean, whose
       estimate before routing does not cancel as it does between two
       registers.
     - Medium
     - The flow's SDC starts the minimum budget of the data inputs 10 ps
       earlier than sign-off's; sign-off's modes keep 0.
     - run13's sign-off: slack PASS, hold +9.54 ps at SS and +5.52 ps
       at FF.
   * - R11-4
     - run13 (commit 65c9747) misses the port skew of clk at SS: 52.1 ps
       against 44.65 ps, 8 of 293 port registers late, led by the
       coefficient path's region sequencer, whose branch runs through
       four of the tree builder's balancing buffers. The tree stage's
       port-register step delays only early gates.
     - High (sign-off)
     - The ECO stage's port-skew step (flow/scripts/port_skew.tcl) takes
       each register on a port path of clk that sits more than 34 ps
       from the mean arrival at the slow corner: a late one moves from
       its leaf buffer to that buffer's input net, behind the same gate,
       and early ones get a BUFx2 of their own. On run13's database it
       moved 14 registers (the region sequencer's two and twelve of the
       configuration tables') and put 4 early ones (divider and request)
       behind 3 buffers.
     - run14's release sign-off: clocks PASS, port skew of clk 34.4 ps at SS,
       25.5 ps at TT, 21.8 ps at FF.
   * - R11-5
     - run13 misses the clock slew limit at TT: 61.7 ps against 60 ps
       on the 16 far sinks of one leaf buffer of the coefficient
       writer's rows clock (21 sinks, 20 ps of wire to the farthest).
     - Medium (sign-off)
     - The ECO stage's clock slew step (flow/scripts/clock_slew.tcl)
       puts a copy of the leaf buffer at the centre of the pins over 58
       ps at SS and moves them onto it: on run13's database 40 pins of
       three leaf nets, two of the coefficient writer's rows clock and
       one of the QP-map writer's.
     - run14's release sign-off: clocks PASS, clock slew 52.9 ps at TT.
   * - R11-6
     - The ECO stage's detailed routing, which routed only the nets that
       the repairs had cleared, stopped on DRT-1231 (a pin without an
       access point): once on run12's database and twice on run13's,
       there in its 2nd optimization iteration, each time on other pins
       of nets that the repairs had changed. Each retry began again with
       a full first pass of 20 to 30 minutes.
     - High (flow)
     - The ECO destroys every signal wire after its incremental global
       routing and routes the whole block from the guides.
     - run14: 0 violations after 8 iterations in 65 minutes at fourteen
       threads (33.0 GB), antenna check clean, setup +6.81 ps and hold
       +3.49 ps by the flow's extraction.
