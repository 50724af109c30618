.. ============================================================
.. README.rst
.. Mutant survivors, product-row cases and their proofs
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
where ``|d| T + (85 << 30)`` lies 427 below a multiple of 2^39. Below 8192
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
No bench run catches any of them. The four in the predictor's map and
neighbour logic are proved equivalent at its ports under the record
order (section 3). Those proofs assume that order, so the sign-off draw,
which proves from unconstrained inputs, still counts them as survivors.
The divider and predictor gate mutants are settled in section 4, and
the lane, reader and TB map mutants in section 5. Number 23 is still
argued, with a proved lemma (5.4).

=====  ====  ===================================================  ===========================================
Seed   No.   Change                                               Status
=====  ====  ===================================================  ===========================================
1      12    mask_held[4] stuck at 0 in in_square of entry 28     proved equivalent, k-induction (3.3)
1      100   local_index >= effective_start stuck at 1, entry 12  proved equivalent, k-induction (3.3)
2      12    ~last stuck at 1 in the divider's partial enable     proved, differs only on remainder (4.1)
2      16    mask_held[0] stuck at 1 in local_index of entry 23   proved equivalent, k-induction (3.3)
2      17    predictor clock gate enable stuck at 1               proved, differs only while dqp_valid is 0
2      23    rows-pass clock gate CLK inverted (writer)           argued, spacing lemma proved (5.4)
2      98    lane 3 out_live stuck at 1                           proved equivalent, k-induction (5.1)
3      31    reader group[0] stuck at 1 in cu_sizes select        proved under CU tiling, k-induction (5.2)
3      93    state == READ inverted for left_held                 proved equivalent, k-induction (3.3)
3      95    tb_map write_luma stuck at 1 for intra               proved under intra rule, k-induction (5.3)
3      106   lanes' lane_rst stuck at 0                           proved equivalent, k-induction (5.1)
=====  ====  ===================================================  ===========================================

Numbers 31 and 95 differ only for CU sizes or intra flags that disagree
inside one CU, which no legal stream carries, so no case can kill them,
and their proofs assume the stream rule. Number 23 can differ only in
the DC holds after a reset, which a legal stream overwrites before it
reads them. All of them stay open under mutant_survivors in
signoff/pending, because the draw's own proof starts from unconstrained
inputs, runs on the whole block and gives up after about a minute.

3. Predictor proofs
===================

3.1 Harness
-----------

tests/formal/predictor_miter.sv runs the predictor and a mutated copy
on the same inputs and compares every output in every cycle, valid or
not. tests/formal/predictor_proofs.py writes both copies, makes each
mutant as an edit of the copy's text, and runs sby with smtbmc and yices
on one thread. The inputs follow these rules:

* the picture registers change only at START or reset;
* group records arrive only while a picture runs, and never into a full
  queue;
* in each CTB the groups come after their left and above neighbours,
  each once, and the groups of a large CU come together.

The order rules are applied to the head record in the cycle that the
predictor reads it (state READ), not on arrival. The record queue is
first in, first out and is cleared by START, so the sequence is the
same, and the proof then needs no invariant over queued records.

The map and the record queue are mapped to flops before the solver sees
them (memory_map). As SMT arrays they made yices take about a minute
per step, and the first BMC of the control mutant needed 420 s to reach
step 11. With flops it needs 5 s.

3.2 Checks
----------

A mutant of a map entry (28, 12 or 23) can only leave that entry
different in the two copies. Such an entry is called stale from the
write where the copies differ until the next write where they agree.
Each check is one value of the miter's CHECK parameter, as listed below.

=====  ===================  ===========================================================
CHECK  Run                  Claim
=====  ===================  ===========================================================
0      ports_bmc            outputs equal, BMC to 16 steps
1      map_induction        a stale entry is never read for a prediction (map lemma)
2      ports_induction      outputs equal, with the map lemma assumed
3      reach                the mutant's own difference occurs (cover, 20 steps)
=====  ===================  ===========================================================

CHECK 1 runs on the reference alone with order invariants that make the
lemma inductive: covered blocks are whole groups and lie left and above
of each other, written entries are covered, the held square of an EMIT
holds the effective group and no written entry, and a written entry is
stale only in a picture whose group size never reads it. CHECK 2 ties
every register of the two copies, except the map entry under the
lemma and the neighbour holds (left_held, above_held) outside PREDICT.
For the left_held mutant, CHECK 2 also holds that the copy's left_held
equals left_qp in READ, because it loads in the IDLE cycle before,
when the head record, the map and previous_qp already have their READ
values. Both inductions are unbounded. Their depth is 2 with a base
case from reset.

3.3 Results
-----------

The control mutants must fail every run. Entry 1 never written fails in
the ports BMC and in the map lemma, on a picture of 16 x 16 groups whose
second group reads entry 1 as its left neighbour. A left_held loaded in
PREDICT fails the ports BMC, and CHECK 2 with a 12-step base case
(ports_deep_induction) fails on its left_held invariant in step 3.
The results of the final run are listed below (1 s to 8 s each).

==================  ====================  ======  =====================
Mutant              Run                   Result  Trace
==================  ====================  ======  =====================
entry1_unwritten    ports_bmc             FAIL    12 steps
entry1_unwritten    map_bmc               FAIL    9 steps
left_held_predict   ports_bmc             FAIL    8 steps
left_held_predict   ports_deep_induction  FAIL    5 steps (base case)
entry28_mask4       reach                 PASS    cover in step 7
entry28_mask4       map_induction         PASS
entry28_mask4       ports_induction       PASS
entry12_start       reach                 PASS    cover in step 7
entry12_start       map_induction         PASS
entry12_start       ports_induction       PASS
entry23_local       reach                 PASS    cover in step 11
entry23_local       map_induction         PASS
entry23_local       ports_induction       PASS
left_held_read      reach                 PASS    cover in step 4
left_held_read      ports_induction       PASS
==================  ====================  ======  =====================

Lines from the logs:

.. code-block:: text

   [ports_bmc] summary:   failed assertion predictor_miter._witness_.assert_4743 at predictor_miter.sv:532.9-532.45 step 10
   [map_bmc] summary:   failed assertion predictor_miter._witness_.assert_4516 at predictor_miter.sv:299.9-299.29 step 7
   [map_induction] engine_0.induction: ##   0:00:01  Temporal induction successful.
   [map_induction] summary: successful proof by k-induction.
   [ports_induction] DONE (PASS, rc=0)

The table below compares the proofs before and after this change.

==================  ======================  ===========================
Mutant              Before (abc pdr)        After (smtbmc yices)
==================  ======================  ===========================
entry1_unwritten    TIMEOUT after 300 s     FAIL, 11-step trace
entry12_start       TIMEOUT after 600 s     PASS, k-induction
left_held_read      TIMEOUT after 420 s     PASS, k-induction
entry28_mask4       not run                 PASS, k-induction
entry23_local       not run                 PASS, k-induction
==================  ======================  ===========================

abc pdr on the map lemma without the order invariants was still open
after six minutes on entries 12, 23 and 28 and was stopped. It is not
used. predictor_proofs.txt holds the summary and the lines of every log.
The script runs again with:

.. code-block:: text

   python3 tests/formal/predictor_proofs.py --out build/formal/predictor

4. Divider and predictor gate
=============================

tests/formal/unit_proofs.py runs both mutants against copies of the
original under unconstrained inputs from reset. unit_proofs.txt holds
the lines of its logs, and the script runs again with:

.. code-block:: text

   python3 tests/formal/unit_proofs.py --out build/formal/units

4.1 Divider partial enable
--------------------------

With ~last stuck at 1 the partial register also loads in the done
cycle, so remainder changes after done. Busy, done and quotient are
proved equal by k-induction (depth 2) at both widths of the design,
20 by 8 in qrm_config and 12 by 7 in qrm_group_mapper. A remainder
claimed equal fails, as it must, in 24 and 16 steps.
qrm_config leaves remainder unconnected and qrm_group_mapper reads
nothing from its remainder wire, so no port of the block sees the
mutant.

4.2 Predictor clock gate
------------------------

The gated copy takes an edge only when the gate enable (start,
group_done_valid or active) or reset is 1 in the cycle before. A
predictor on the free clock is proved to give the same predictor_room,
active, dqp_valid and finished in every cycle, and the same dqp_data,
dqp_qp and dqp_coded in every cycle with dqp_valid at 1 (k-induction,
depth 2). The three dqp fields are not equal while dqp_valid is 0. An
empty output head follows the arriving entry on every edge it gets, so
the free copy picks up the effective values loaded in the last active
edge, and the gated copy picks them up at its next edge. The cover
shows this in step 5. In legal traffic it happens after the first group
of a CU larger than the group when the record queue then runs empty.
The interface leaves the dqp fields undefined while dqp_valid is 0, so
no case can kill the mutant.

The results are listed below (0 s to 3 s each).

===============  =========  ======  ==============================
Job              Run        Result  Trace
===============  =========  ======  ==============================
divider_20_8     prove      PASS
divider_20_8     remainder  FAIL    24 steps, expected
divider_12_7     prove      PASS
divider_12_7     remainder  FAIL    16 steps, expected
predictor_gate   prove      PASS
predictor_gate   reach      PASS    cover in step 5
===============  =========  ======  ==============================

5. Lane, reader, TB map and writer survivors
============================================

tests/formal/survivor_proofs.py builds each mutant as an edit of a copy
of its module, following the change that the draw lists, and runs the
copy against the original on the same inputs in a miter, with sby,
smtbmc and yices on one thread. A flop behind a clock gate becomes a
flop with the gate's enable, which is what the ASAP7 gate does at zero
delay with scan_en at 0. Every miter starts with reset and from flops at
zero. A control mutant that each harness must fail runs beside every
proof. survivor_proofs.txt holds the summary and the lines of every
log, and the script runs again with:

.. code-block:: text

   python3 tests/formal/survivor_proofs.py --out build/formal/survivors

5.1 Lanes
---------

The lane miters take the four multipliers of each lane out of the cone.
The Booth rows (qrm_partial_products) and carry-save trees
(qrm_csa_tree) are read as black boxes with free outputs in every cycle,
and each is tied between the two copies in every cycle in which the nets
on its inputs agree. Neither mutant touches a multiplier. The Booth
recoders and prefix adders stay in the cone. A lane register is compared
only while its stage holds a live beat, because both mutants clock or
keep stale data in stages that hold none.

Number 98 runs on one lane (lane_miter.sv). With out_live stuck at 1 the
lane's gate opens on every advancing edge and out_active[3] is 1 in every
cycle. The output stage reads a lane only as out_level and as
``out_active & (out_level != 0)``, and both are proved equal in every
cycle. In the original, out_level is 0 whenever out_live is 0, because
the two load together from live[4]. That invariant is part of the proof,
so the run also covers a reading of the mutant that sticks only the port
bit.

Number 106 runs on the whole requantizer with its four lanes
(requant_miter.sv), because the difference lies between the lanes and
the valid pipeline. With lane_rst stuck at 0 the lanes keep beats across
a reset that the valid pipeline has dropped. out_valid and out_side are
proved equal in every cycle, and out_active and out_level whenever
out_valid is 1, which is the only time the output stage takes them. The
miter assumes that no beat enters in the cycle after a reset edge, since
the unit queue clears its valid flags on the same reset and beat_valid
follows them. The sideband is 8 bits wide in the miter, because its
pipeline is the same logic in both copies.

5.2 Reader CU size select
-------------------------

The draw names bit 0 of group in the cu_sizes select of number 31
without saying which of the two selects it is, so both were run. For
8x8 groups the mutant reads the block to the right of the group's block
(g | 1), and for 16x16 groups the group to the right.

While the reader drains a region, the reader miter (reader_miter.sv)
assumes that the CU sizes in the TB map tile the region. Every
in-picture 8x8 block holds the size of the CU that covers it, and every
block of that CU's aligned square is in the picture and holds the same
size. The assumption rests on these statements:

* every TB and CU lies wholly inside the picture, and a TB lies inside
  one CU (specification, section 2.1);
* coef_cu_size is the size of the beat's CU, so every beat of one CU
  carries the same value (interface, section 1);
* every in-picture unit of a region is covered by exactly one TB, so
  every in-picture block is written by a luma TB of its region
  (interface, section 2.1);
* the CUs are the aligned squares of the H.265 coding quadtree. The
  specification uses this without stating it.

Under this assumption the select of 8x8 groups is proved: group_cu_size
is equal at every group_start, which is the only time the output stage
takes it, and every other output is equal in every cycle. Blocks g and
g | 1 lie in one 16x16 square, so they share a CU unless both are 8x8
CUs. A block outside the picture reads 0, which is then also the size of
the 8x8 CU to its left.

The select of 16x16 groups fails under the same assumption in 3 steps,
so it can be seen at the ports. A copy of the RTL with that edit was
built with the bench and fails the existing run ``+test=cases +set=groups
+seed=4`` on case ctb64_group16_vvc, where the original passes:

.. code-block:: text

   ERROR at cycle 239858: delta QP 14 of 16 in ctb64_group16_vvc differs
     got      delta -3 qp 37 coded 1
     expected delta -1 qp 37 coded 1
   GROUP picture ctb64_group16_vvc      3 errors  1536 level beats, 16 delta QPs
   BENCH FAIL after 3 errors

That reading is killed by a case that already exists, so the survivor of
the draw is the select of 8x8 groups.

5.3 TB map intra write
----------------------

With write_luma stuck at 1 for intra (number 95), a chroma TB also writes
the intra flag of the blocks it covers. Both halves are mutated at once,
which also covers either half alone, since the halves share no state.
The miter (tb_map_miter.sv) keeps, for each half and block, whether a TB
of the current fill has written the block, whether a luma TB has, and
the intra flag of its first write. A fill is the writes of one region. A
free input opens the next fill of a half, so every placement of the
writer's region boundaries is covered.

The stream rule is assumed: every write to one block within one fill
carries the same intra flag. Each beat carries the intra flag of its CU
(interface, section 1), and every TB that writes a block lies in the CU
that covers that block (specification, section 2.1). Every read field
other than intra is proved equal in every cycle, and intra is proved
equal for every block that a luma TB has written in the current fill.
The reader reads a half only after its region is written, and then only
its in-picture blocks, each of which a luma TB of the region covers
(interface, section 2.1).

5.4 Writer rows-pass gate clock
-------------------------------

Number 23 stays argued. With CLK inverted, the row-pass gate passes its
edge at the falling edge in the middle of the dc_step1 cycle, half a
cycle before the original's. The row pass reads the collected levels and
dc_luma, which load only at rising edges, so both copies load the same
value. Its only readers are the luma, Cb and Cr holds, which load at the
rising edge that ends a dc_step2 cycle. writer_spacing.sv proves on the
original writer, by k-induction from reset, that dc_step1 and dc_step2
are never 1 in the same cycle. No hold therefore loads at the edge that
ends the half cycle in which the two row passes differ.

While rst is 1 every gate of the writer is open, and the holds can then
take row passes formed from the levels of different cycles. The holds are read only
by AC blocks, and the DC block of a macroblock comes before its AC
blocks and overwrites them (specification, section 2.5). An AC block
that comes first gives an unspecified level (interface, section 2.1), so
no case can kill the mutant, and a proof from unconstrained inputs
cannot settle it.

A model in half cycles, with both writers, the benches' latch model of
the gate and sby in multiclock mode, was tried in order to compare the
outputs directly. Its clock was not modelled right within the time set
aside for it, and its BMC took minutes for each step past step 14, so it
gave no result and is not kept.

5.5 Results
-----------

The results of the final run are listed below (one thread, 540 s time-out
per run, 157 s for the whole script). Every control fails, and every
cover is reached.

==========================  ====================  ==============  ======  ==================
Job                         Mutant                Run             Result  Trace or depth
==========================  ====================  ==============  ======  ==================
lane_out_live               seed 2, 98            reach           PASS    cover in step 2
lane_out_live               seed 2, 98            prove           PASS    k-induction, 2
lane_out_live_control       control               bmc             FAIL    3 steps
requant_lane_reset          seed 3, 106           reach           PASS    cover in step 2
requant_lane_reset          seed 3, 106           prove           PASS    k-induction, 2
requant_lane_reset_control  control               bmc             FAIL    9 steps
reader_select_8             seed 3, 31            reach           PASS    cover in step 2
reader_select_8             seed 3, 31            prove           PASS    k-induction, 2
reader_select_16            other reading of 31   reach           PASS    cover in step 2
reader_select_16            other reading of 31   bmc             FAIL    3 steps
reader_select_control       control               bmc             FAIL    3 steps
tb_map_intra                seed 3, 95            reach           PASS    cover in step 1
tb_map_intra                seed 3, 95            prove           PASS    k-induction, 2
tb_map_intra_control        control               bmc             FAIL    3 steps
writer_dc_spacing           lemma of 23           prove           PASS    k-induction, 2
writer_dc_spacing_control   control               bmc             FAIL    6 steps
==========================  ====================  ==============  ======  ==================

The controls are listed below, each with the reason it must fail.

==========================  ==================================================  =======================================
Job                         Control mutant                                      Seen because
==========================  ==================================================  =======================================
lane_out_live_control       out_live stuck at 1, out_level no longer masked     a free level leaves a lane with no beat
requant_lane_reset_control  lane reset two cycles after rst instead of one      a beat two cycles after reset is lost
reader_select_control       group[2] stuck at 1 in the select of 8x8 groups     it reads the 16x16 square to the right
tb_map_intra_control        write_blocks[b] stuck at 1 for intra                a luma TB rewrites other CUs' flags
writer_dc_spacing_control   'accept & pin_dc_last' stuck at 0 in coef_ready     a DC block follows the last one at once
==========================  ==================================================  =======================================

Lines from the logs:

.. code-block:: text

   [prove] engine_0.induction: ##   0:01:25  Temporal induction successful.
   [prove] summary: successful proof by k-induction.
   [bmc] summary:   failed assertion requant_miter._witness_.assert_26335 at requant_miter.sv:99.11-99.51 step 8
   [bmc] summary:   failed assertion reader_miter._witness_.assert_2467 at reader_miter.sv:190.11-190.57 step 2
   [bmc] summary:   failed assertion writer_spacing._witness_.assert_1379 at writer_spacing.sv:57.7-57.58 step 5

The table below compares the five survivors before and after this change.

=====  ====  ==========================  ================================================
Seed   No.   Before                      After
=====  ====  ==========================  ================================================
2      23    argued                      argued, with its spacing lemma proved
2      98    argued                      proved equivalent at the lane's outputs
3      31    argued                      proved under the CU tiling, other reading killed
3      95    argued                      proved under the intra rule
3      106   argued                      proved equivalent at the requantizer's outputs
=====  ====  ==========================  ================================================

5.6 What was not checked
------------------------

No sign-off output of the seed 2 and seed 3 draws was at hand, so each
mutant was rebuilt from its line in the table of section 2, and both
readings of number 31 were run. The multipliers of the lane proofs are
free functions, so the proofs hold for any multiplier, the real one
included, and do not rest on its arithmetic. The proofs of 31 and 95 hold only for streams that
keep their assumptions, and the bench does not check those
assumptions. The sign-off draw was not run, so mutant_survivors in
signoff/pending still lists the five as it did.

The miters of sections 3 and 4 (predictor_miter.sv, divider_miter.sv and
predictor_gate_miter.sv) had declared their started flop without an
initial value, and opt folded it to 1 before setundef gave the flops
their zeros. Their first-step reset assumption was therefore dropped,
and their runs started from flops at zero with rst free in every step.
All miters now give started an initial value of 0, and the runs of
sections 3 and 4 were repeated with it. Every result is as before, and
every trace and cover is one step longer, for the reset step. The
tables of sections 3.3 and 4 give the repeated runs.
