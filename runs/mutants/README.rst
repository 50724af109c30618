.. ============================================================
.. README.rst
.. Mutant survivors, product-row cases and predictor proofs
.. ============================================================

=====================================
Mutant survivors and product-row bits
=====================================

1. Low bits of the d T' multiply
================================

The level is bits 62 to 44 of the lanes' final sum, so a wrong bit
14 + b of the top row of the d T' multiply (u_product_rows) moves the
level only when the sum lies within 2^(14 + b) of a rounding step.
tests/product_row_check.py replays every case through the reference
model, forms the top rows of the k and d T' multiplies as the lanes
do (checked against the model's d and level for every coefficient),
and marks each lane, row bit and stuck value whose fault moves a
level. On the cases before this change the check failed with 92 of
the 104 faults on bits 0 to 12 not observed:

.. code-block:: text

   d T' multiply (u_product_rows), top row
   lane  stuck  row bits observed
      0      0  13,14,15,16,17,18,19,20,21,22,23,24,25,26,27,28,29,30,31,32,33,34,35,36,37,38,39,40,41,42,43,44,45,46
      0      1  10,11,12,13,14,15,16,17,18,19,20,21,22,23,24,25,26,27,28,29,30,31,32,33,34,35,36,37,38,39,40,41,42,43,44,45,46
      1      0  13,14,15,16,17,18,19,20,21,22,23,24,25,26,27,28,29,30,31,32,33,34,35,36,37,38,39,40,41,42,43,44,45,46
      1      1  10,11,12,13,14,15,16,17,18,19,20,21,22,23,24,25,26,27,28,29,30,31,32,33,34,35,36,37,38,39,40,41,42,43,44,45,46
      2      0  11,12,13,14,15,16,17,18,19,20,21,22,23,24,25,26,27,28,29,30,31,32,33,34,35,36,37,38,39,40,41,42,43,44,45,46
      2      1  13,14,15,16,17,18,19,20,21,22,23,24,25,26,27,28,29,30,31,32,33,34,35,36,37,38,39,40,41,42,43,44,45,46
      3      0  11,12,13,14,15,16,17,18,19,20,21,22,23,24,25,26,27,28,29,30,31,32,33,34,35,36,37,38,39,40,41,42,43,44,45,46
      3      1  11,12,13,14,15,16,17,18,19,20,21,22,23,24,25,26,27,28,29,30,31,32,33,34,35,36,37,38,39,40,41,42,43,44,45,46
   
   ROW CHECK FAIL: 92 faults on top-row bits 0 to 12 are not observed
   ROW CHECK FAIL: 92 faults on top-row bits 0 to 12 are not observed

The case product_low_bits (AVC to HEVC, 32 x 32, one group of four
4x4 macroblocks at QP' 5, 55, 55 and 55, target weight 48) places
d = 4557 and -4557 at the class 2 positions of the QP' 5 macroblock,
where |d| T + (85 << 30) lies 427 below a multiple of 2^39. Below 8192
the top digit of d is 0, so that row is all zeros for d > 0 and all
ones for d < 0, and a wrong bit 0 already crosses the step. With it
the check passes on every lane, row bit and stuck value:

.. code-block:: text

   ROW CHECK PASS: every fault on top-row bits 0 to 12 is observed in every lane

The top row of the k multiply (u_scaled_rows) was already observed
on every bit by the earlier cases. The case runs in the extremes
bench run and lengthens it from 162 to 166 us of simulated time.

2. Survivors
============

The survivors of the three draws after this change are listed below.
No bench run catches any of them.

=====  ====  ===================================================  =========================================
Seed   No.   Change                                               Status
=====  ====  ===================================================  =========================================
1      12    mask_held[4] stuck at 0 in in_square of entry 28     argued unreachable, proof undecided
1      100   local_index >= effective_start stuck at 1, entry 12  argued unreachable, proof undecided
2      12    ~last stuck at 1 in the divider's partial enable     argued equivalent, remainder unconnected
2      16    mask_held[0] stuck at 1 in local_index of entry 23   argued unreachable, not run as a proof
2      17    predictor clock gate enable stuck at 1               argued equivalent, power only
2      23    rows-pass clock gate CLK inverted (writer)           half-cycle shift, invisible at zero delay
2      98    lane 3 out_live stuck at 1                           argued equivalent, levels already zero
3      31    reader group[0] stuck at 1 in cu_sizes select        argued equivalent for consistent CU sizes
3      93    state == READ inverted for left_held                 argued equivalent, proof undecided
3      95    tb_map write_luma stuck at 1 for intra               argued equivalent for consistent intra
3      106   lanes' lane_rst stuck at 0                           argued equivalent at the ports
=====  ====  ===================================================  =========================================

3. Predictor proofs
===================

tests/formal/predictor_proofs.py compares the predictor with a mutated
copy under assumptions on its inputs: picture registers change only at
START or reset, group records come only while a picture runs and never
into a full queue, groups of a CTB come in z-order after their left and
above neighbours, and the groups of a large CU come together. A control
mutant (entry 1 never written) must fail. Every proof, the control
included, ran out of time with abc pdr, so none is a pass and the
harness is not yet shown to reach a failing case:

.. code-block:: text

   entry12_start     DONE (TIMEOUT, rc=8)   600 s
   left_held_read    DONE (TIMEOUT, rc=8)   420 s
   entry1_unwritten  DONE (TIMEOUT, rc=8)   300 s

The proofs of entry28_mask4 and entry23_local were not run.
predictor_proofs.txt holds the lines of the proof logs.
