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
     - tests/lanes/run.sh: the bench at N = 4, 5 and 6, 15 runs pass.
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
