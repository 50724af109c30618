.. ============================================================
.. first-placement.rst
.. First placements of the whole block
.. ============================================================

======================================
First placements of the whole block
======================================

1. Run place-1
==============

The first full synthesis, at four lanes, gave 132,651 cells, of which
122,084 are logic cells, against the plan's 50,000. Each lane is about
18,800 cells and the coefficient writer 18,600, because the writer holds a
transformed DC value for every unit of a region. The outline was derived
from this netlist: a die of 252.72 x 168.48 um and 53.87% utilization at
floorplan. All thirteen rules of the placed-design check passed.

Timing after global placement missed by 126 ps. The report showed two
families of paths::

    u_coef_path/u_queue/g_entry[0].entry_qt[0]$_DFF_P_/D   829.59  955.92  -126.33 (VIOLATED)
    u_qp_path/u_predictor/decoder_qps[1][0]$_DFFE_PP_/D     842.64  882.15   -39.52 (VIOLATED)

The first starts at the weight fetch's component register and runs through
the chroma mapper's clip, its 76-entry table read and the VVC offset add
in one cycle, with fanout buffers adding about 215 ps. The second starts
at the dqp_ready input, 400 ps into the cycle, and reaches the write
enables of the predictor's decoder-QP map.

2. Fix
======

The chroma mapper now forms the three target chroma QPs in three register
stages that run with the weight-fetch reads, so the unit queue only
selects a registered value. The delta QP leaves through a two-entry
buffer at the east pins. dqp_ready only pops that buffer, and the
predictor decides from registered state one cycle later. The bench gave
the same cycle counts and the same workload figure (3789 coefficients per
1000 cycles) before and after.

3. Run place-2
==============

The same flow on the fixed RTL reached detailed placement. The figures of
the two runs are compared below.

=======================  ==========  ==========
Figure                   place-1     place-2
=======================  ==========  ==========
WNS at SS (ps)           -126        -61
TNS at SS (ps)           -10,835     -1,187
Logic cells              122,084     122,084
Utilization at floorplan 53.87%      53.87%
Flops behind gates       99.4%       99.4%
=======================  ==========  ==========

The worst paths of place-2 lie in the lanes (lane 0 ``low_carry_5``, from
``dequant_sign_4`` through the final carry-save tree and the low adder,
-61 ps) and in the coefficient writer's row registers (-46 ps). Timing
repair was not run at placement, no clock tree was built, and hold, routing
and DRC were not run. The figure of place-1 was taken by a separate
OpenSTA session on the placed database with placement-estimated wires,
and that of place-2 by the flow's own report after detailed placement.

4. Repair on the placed database
================================

Setup repair on the place-2 database (``make placed-timing``, the same
SDC, SS libraries and placement-estimated wires) closed the 68 failing
endpoints with 2 buffers and 116 resized cells, 107 of them by threshold
voltage::

    [INFO RSZ-0094] Found 68 endpoints with setup violations.
    [INFO RSZ-0040] Inserted 2 buffers.
    [INFO RSZ-0051] Resized 116 instances: 9 up, 0 up match, 0 down, 107 VT
    worst slack max 0.01

The repaired database is not yet the input of a later stage, since the
clock tree stage is not written. Its SLVT share was not counted again.
