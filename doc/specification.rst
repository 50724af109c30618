.. ============================================================
.. specification.rst
.. Rivoli-QRM block specification
.. ============================================================

==================================
Rivoli-QRM QP and scaling remapper
==================================

1. Design
=========

Rivoli-QRM requantizes transform coefficient levels of an AVC or HEVC
source into HEVC or VVC levels without an inverse transform. It sits
between the source decoder's coefficient parser and the target encoder's
entropy stage of one transcode pipe. Each coefficient is dequantized by the
source standard's scaling process and quantized again by the target's
forward quantizer, with scaling-list weights on both sides. For every
target quantization group the block forms a luma QP from the source QP
map, and it emits the group's delta QP in target syntax.

The block is one flat hard macro, ``rivoli_qrm``, on ASAP7 at 1.12 GHz.
It holds nine SRAMs and about 71,000 logic cells. Video is 4:2:0 with a
bit depth of 10 on both sides.

2. Function
===========

All arithmetic below is exact. The reference model in ``model/`` follows
these rules, and the block's levels and delta QPs must equal the model's
bit for bit. ``>>`` is an arithmetic right shift (floor), ``%`` and ``/``
on QPs are the remainder and the quotient by 6, and ``clip16(x)`` is
``min(max(x, -32768), 32767)``.

2.1 Pictures, regions and groups
--------------------------------

A picture is W x H luma samples, both multiples of 8 (16 for an AVC
source) and at most 8192. A unit is a 4x4 block of one component. A
target coding tree block (CTB) is C x C luma samples, C being 32 or 64. A
region is an aligned 32 x 32 luma square with its 16 x 16 chroma squares.
A group is an aligned G x G luma square (G = 8, 16 or 32) with its chroma.
Sample positions outside the picture belong to no unit, and such units
are neither sent nor counted.

Both input streams arrive in target coding order. CTBs come in raster
order, the regions of a 64 x 64 CTB in z-order, and regions wholly
outside the picture are skipped. Any reordering of the source's
macroblocks or coding tree blocks into this order is done upstream. This
order makes every QP-predictor neighbour of a group arrive before it
(section 2.6).

Within a region the canonical order is group by group in z-order, and
within a group the luma units, then Cb, then Cr, each in z-order. Within
a unit the 16 coefficients go row by row, top to bottom. Every transform
block (TB) and coding unit (CU) lies wholly inside the picture. A TB lies
inside one CU, and a CU may be smaller or larger than a group. For an
AVC source a CU is one macroblock or an aligned square of macroblocks
with one QP and one prediction mode.

2.2 Group luma QP
-----------------

The QP map gives, for each luma unit, the source's QP'Y (QPY plus 12),
QP'Cb and QP'Cr, each from 0 to 63. The target luma QP'Y of a group is
the rounded mean of QP'Y over the group's n in-picture luma units
(1 <= n <= 64)::

    qp_group = (sum + n / 2) / n        integer division

The source QP is the same in every unit of one CU, so every group inside
a CU gets the CU's QP.

2.3 Chroma QPs
--------------

Three 76-entry tables (Cb, Cr and joint Cb-Cr) map a luma QP' to a
target chroma QP' from 0 to 75. The signed picture offsets
``cb_offset``, ``cr_offset`` and ``joint_offset`` are added before the
lookup for an HEVC target and after it for a VVC target, as the two
standards do::

    HEVC   qp'c = table[min(max(qp_group + offset, 0), 69)]
    VVC    qp'c = min(max(table[qp_group] + offset, 0), 75)

The tables are loaded by software. The table for an HEVC target holds
HEVC's fixed mapping, and those for a VVC target hold the sequence's
chroma QP mapping tables, all in QP' units (plus 12).

The component code of a chroma TB selects Cb, Cr or joint. A joint TB
carries the joint Cb-Cr residual of a VVC target. It takes the Cb
units' place in the buffer and in the output order, is dequantized as Cb
with the Cb weights, and is requantized with the joint QP and the Cb
reciprocals. The Cr TB of the same area is still sent, with zero levels.
With an AVC source, the joint TB's chroma DC block and AC blocks carry
coef_comp 3 and follow the Cb rules of sections 2.4 and 2.5.

2.4 Dequantization
------------------

The source QP qs of a coefficient is the QP map's QP'Y, QP'Cb or QP'Cr
(QP'Cb for a joint TB) of the luma unit at the top left of its unit's
luma area. The source weight w is the source scaling-list entry at the
coefficient's position (section 4.2), from 1 to 255. The dequantized
value d is::

    x = c * w * k                      c: 16-bit signed level
    if qs / 6 >= b: d = clip16(x << (qs / 6 - b))
    else:           d = clip16((x + r) >> (b - qs / 6))
    r = 1 << (b - qs / 6 - 1) if rounding, else 0

The source constants are listed in the next table.

=================================  =====================  =======  ========
Coefficient                        k                      b        rounding
=================================  =====================  =======  ========
HEVC, TB of size N                 levelScale[qs % 6]     lg N+5   yes
AVC 4x4 TB                         norm4[qs % 6][class4]  4        yes
AVC 8x8 TB                         norm8[qs % 6][class8]  6        yes
AVC Intra16x16 luma DC position    norm4[qs % 6][0]       6        yes
AVC chroma DC position             norm4[qs % 6][0]       5        no
=================================  =====================  =======  ========

The constant tables are as follows::

    levelScale = 40 45 51 57 64 72
    norm4[m]   = {10 16 13} {11 18 14} {13 20 16} {14 23 18} {16 25 20} {18 29 23}
    norm8[m]   = {20 18 32 19 25 24} {22 19 35 21 28 26} {26 23 42 24 33 31}
                 {28 25 45 26 35 33} {32 28 51 30 40 38} {36 32 58 34 46 43}

For a position at row i and column j of an AVC TB, class4 is 0 when i
and j are both even, 1 when both are odd, and 2 otherwise. class8 is 0
when i % 4 = 0 and j % 4 = 0, 1 when i and j are both odd, 2 when
i % 4 = 2 and j % 4 = 2, 3 when one of i, j is 0 modulo 4 and the other
odd, 4 when one is 0 and the other 2 modulo 4, and 5 otherwise. A DC
position is position (0, 0) of a unit whose TB is an AVC Intra16x16 luma
block or any AVC chroma block. These rules reproduce the scaling of
H.264 clause 8.5.12 and H.265 clause 8.6.4.2.

2.5 AVC DC blocks
-----------------

An AVC Intra16x16 macroblock sends its 16 luma DC levels as one 4x4 DC
block, and every AVC chroma block of a macroblock sends its 4 DC levels
as one 2x2 DC block. The coefficient writer applies the inverse Hadamard
transform, ``f = H c H``, with::

    H4 = {1 1 1 1} {1 1 -1 -1} {1 -1 -1 1} {1 -1 1 -1}
    H2 = {1 1} {1 -1}

Each f is clipped by clip16 and becomes the level c at position (0, 0)
of the unit in row i, column j of the DC block's area. Levels sent at
position (0, 0) of the AC blocks of such a macroblock are ignored. The
DC block of a macroblock arrives before its AC blocks, and the TBs of
one macroblock arrive together (interface, section 2.1). The writer
therefore holds the transformed DC values of one macroblock only (16
luma, 4 Cb and 4 Cr), and each DC block overwrites those of its
component.

2.6 Requantization
------------------

The target weight of a position, from 8 to 255, is stored as its
reciprocal (section 2.8). With the target QP qt of the coefficient's
component (section 2.3) and the TB size N::

    Q  = quantScale[qt % 6]                     HEVC source
    Q  = avc4[class4][qt % 6] or avc8[class8][qt % 6]   AVC source
    T  = R * Q
    S  = 34 + qt / 6 - lg N
    o  = 171 for an intra TB, 85 for an inter TB
    m  = (|d| * T + (o << (S - 9))) >> S
    level = clip16(sign(d) * m)

DC positions of AVC blocks use class 0 of ``avc4``. The target is HEVC
or VVC with the same rule. The constants are listed below. The AVC
tables equal ``quantScale`` times the ratio of the AVC basis norms to
HEVC's at that position, rounded, so that an AVC level and an HEVC level
of the same step requantize alike.

==========  ====================================================
Table       Values, qt % 6 = 0 to 5
==========  ====================================================
quantScale  26214 23302 20560 18396 16384 14564
avc4[0]     13107 11651 10280 9198 8192 7282
avc4[1]     8192 7282 6425 5749 5120 4551
avc4[2]     10362 9211 8127 7272 6476 5757
avc8[0]     13107 11651 10280 9198 8192 7282
avc8[1]     14797 13153 11605 10384 9248 8221
avc8[2]     8192 7282 6425 5749 5120 4551
avc8[3]     13926 12379 10923 9773 8704 7737
avc8[4]     10362 9211 8127 7272 6476 5757
avc8[5]     11010 9787 8635 7726 6881 6117
==========  ====================================================

The offset o is one third (171/512) of the quantization step for intra
TBs and one sixth (85/512) for inter TBs.

2.7 QP predictor and delta QP
-----------------------------

An effective group is a group, or a CU when the CU is larger than the
group. For each effective group, after its last level has been
requantized, the block emits one delta QP and one coded flag. The group
is coded when any of its target levels is nonzero.

The predictor follows H.265 clause 8.6.1 and H.266 clause 8.7.1, in QP'
units, for a picture of one slice and one tile. With (xq, yq) the
top-left luma sample of the effective group::

    prev   = slice_qp at the first group of a picture, and at the first
             group of each CTB row when ctb_row_reset is set;
             otherwise the decoder QP of the last CU of the previous
             effective group
    a      = decoder QP at (xq - 1, yq), or prev when that is outside the
             picture or in another CTB
    b      = decoder QP at (xq, yq - 1), likewise
    pred   = decoder QP at (0, yq - 1)          VVC target, xq = 0 and yq
                                                a multiple of C above 0
    pred   = (a + b + 1) >> 1                   otherwise
    delta  = ((qp - pred + 32) % 64) - 32       HEVC target
    delta  = ((qp - pred + 38) % 76) - 38       VVC target

Here ``%`` takes the non-negative remainder. The decoder QP of each CU
is the QP that the target decoder assigns. In an uncoded effective group
every CU gets pred. In a coded one, the CUs in z-order before the first
CU with a nonzero level get pred, and that CU and all after it get qp.
The block keeps the decoder QP of every 8 x 8 luma block of the current
CTB for a and b. With a VVC target it also keeps the decoder QP of the
bottom-left 8 x 8 luma block of the first CTB of each row until the
first effective group of the next row.

2.8 Reciprocals
---------------

The reciprocal of a target weight w is::

    R = min(65535, (2^19 + w / 2) / w)          8 <= w <= 255

A write of a target weight below 8 is refused with SLVERR. R = 32768 for
the flat weight 16, so that S above matches the HEVC quantizer's shift
with the usual 2^15 scale of the reciprocal.

3. Units and data flow
======================

The units are listed below in data-flow order. N is the lane count,
``N_LANES``, from 4 to 6. The default is set from the first synthesis
(section 7).

=====================  =====================================================
Unit                   Function
=====================  =====================================================
qrm_coef_writer        Packs each TB's beats into unit rows and writes them to
                       the fill half of the coefficient buffer. Records TB and
                       CU sizes, prediction mode and DC marks in the TB map.
                       Applies the AVC inverse Hadamard transforms.
qrm_qpmap_writer       Writes QP-map words into the map of the current CTB.
                       Yields its SRAM port to weight-fetch reads.
qrm_group_mapper       Adds each group's QP'Y words as they arrive and forms
                       the rounded mean by a serial divider.
qrm_chroma_mapper      Index clip, lookup in the three 76-entry tables and the
                       VVC offset, in three register stages alongside the
                       weight-fetch reads.
qrm_group_params       Per beat: source and target QP, shift and scale
                       selects that feed every lane.
qrm_coef_reader        Drains a complete region whose group QPs are formed,
                       in canonical order, two unit rows per cycle, with the
                       weight fetch alongside.
qrm_weight_fetch       Maps each unit to weight, reciprocal and QP-map
                       addresses and captures the words beside the macros.
qrm_beat_former        Forms beats of at most N coefficients from the unit
                       queue. A beat never crosses a TB or a group.
qrm_requant            N lanes behind one pipeline enable.
qrm_lane               Dequantizes and requantizes one coefficient per cycle.
qrm_output_stage       Two-entry level buffer at the east pins and the coded
                       flags of each 8 x 8 block.
qrm_predictor          Delta QP and coded flag of each effective group, from a
                       two-entry buffer at the east pins.
qrm_axi_slave          AXI4-Lite protocol registers in the AXI clock.
qrm_config             Register file, tables, matrix loading, picture
                       control and the configuration-busy flag.
qrm_serial_divider     Serial divider for reciprocals and group means.
qrm_sram_256x64 and    SRAM wrappers.
qrm_sram_256x32
qrm_clock_gate         Clock gate wrapper (test enable from scan_en).
qrm_reset_sync         Two-stage reset synchronizer.
=====================  =====================================================

3.1 Requantizer pipeline
------------------------

A beat enters the requantizer's input register from the beat former and
leaves its output register L cycles later. L counts the cycles in which
the pipeline advances. The whole requantizer advances together, or holds
together through its clock gates while the output buffer is full, so L
is the same for every coefficient. L is 5, within the limit of 13. The
stages are listed below.

=====  ==============================================================
Stage  Work
=====  ==============================================================
1      c times w rows and carry-save tree, source and target scale
       lookups, shift amounts
2      c times w add, times k with a row for the rounding bit and the
       range bound, R times Q rows and tree
3      Add, shift to d, range test and clip on the recoded digits of d,
       R times Q add and alignment of T
4      d times the aligned T with the deadzone offset row, tree, low 44
       bits reduced to carry pairs
5      High add with the low carry, clip, into the output register
=====  ==============================================================

The multipliers use radix-4 recoded partial products, a carry-save tree
and a parallel-prefix adder (Tisserand, Algorithms and Number Systems for
Hardware Computer Arithmetic, part 2). The sign extension of the partial
products is folded into constant bits of the rows, and the tree is told
which bits are constant, because synthesis keeps every module apart.

Three alignments keep the clip tests short. The last two bits of the
dequantizer's shift scale k in stage 1, so that stage 3 only shifts by a
multiple of 4. Stage 2 adds the bound of d's range to the rounded
product, so that stage 3 tests the range as a run of zero bits, from the
carry-save form and without waiting for the add except for the lowest
bit of the run. Stage 3 shifts T left by 44 - S, so that the level is
always bits 62 to 44 of the final sum and the offset always sits at
bit 35.

The output register closes the last logic stage, and no stage is a bare
register. Stage balance is measured as the worst arrival at each stage's
registers at SS, and the latest and earliest must lie within 178.6 ps
(20% of 893 ps).

The weight read lies ahead of the requantizer. A beat of 5 or 6
coefficients can straddle two units and three rows, so the reader and the
weight fetch work a unit at a time, two rows per cycle, into a three-unit
queue from which the beat former takes N coefficients per cycle. This
keeps every SRAM at one access per cycle for every N.

3.2 Throughput
--------------

The 8Kp60 4:2:0 sample rate is 7680 x 4320 x 1.5 x 60 = 2.99 G samples/s.
At four lanes and 1.12 GHz the peak is 4.48 G/s, which leaves a third of
the cycles for stalls. With a third of the cycles kept for stalls, N lanes
give 2N/3 coefficients per cycle, and the 2.99 G/s at 1.12 GHz need 2.67,
so N must be 4. The reader fetches 8 coefficients per cycle and
the beat former sends N, so only short TB segments at the ends of TBs and
the region start cost cycles. The locked throughput goal is 2670
coefficients per 1000 cycles.

4. Memories
===========

Nine single-port SRAMs sit behind the wrappers. Their Liberty is typical
only, so they carry a 10% derate and every figure that rests on them is an
estimate.

==============  ================  =======  ===========================================
Instance        Macro             Words    Content
==============  ================  =======  ===========================================
u_qpmap0, 1     fakeram7_256x32   256x32   QP words of one CTB, ping-pong
u_src_weight    fakeram_256x64    256x64   Source weights, 8 bits
u_recip0, 1     fakeram_256x64    256x64   Reciprocals, 16 bits, even and odd rows
u_coef0 to 3    fakeram_256x64    256x64   Coefficient rows, 4 x 16 bits
==============  ================  =======  ===========================================

4.1 QP map
----------

Word z of a map holds the unit at z-index z of the CTB: bits 5:0 QP'Y,
11:6 QP'Cb, 17:12 QP'Cr, upper bits zero. A 32 x 32 CTB uses words 0 to
63. The QP-map writer fills the free map, and the weight fetch reads one
word per unit. On a collision in one map the read wins and the write
waits in a two-word holding queue, with qpmap_ready low.

4.2 Scaling-list slots
----------------------

Matrices sit in 24 slots, ``slot = 6 * size + id``, with size 0 to 3 for
4x4 to 32x32 and id 0 to 5 for intra Y, Cb, Cr and inter Y, Cb, Cr. For
size 3, ids 0 and 3 are used. A 4x4 slot holds the 4x4 matrix. Larger
slots hold the 8x8 base matrix, which a TB of size N upsamples by N/8,
and slots of size 2 and 3 also hold a DC value that replaces position
(0, 0). An AVC source uses sizes 0 and 1 only.

In the source-weight SRAM, slot s takes words 8s to 8s+7. Word
``8s + 2q + h`` holds rows 2h and 2h+1 of quadrant q (0 top left, 1 top
right, 2 bottom left, 3 bottom right): byte 4r + j is the entry at row
r, column j of those two rows. The DC value of slot s is byte 0 of word
192 + s.

In the reciprocal SRAMs, base row r goes to SRAM r % 2. Word
``8s + 2(r / 2) + h`` holds columns 4h to 4h+3 of that row, column j in
bits 16j+15:16j. The DC reciprocal of slot s is bits 15:0 of word 192 + s
in SRAM 1.

4.3 Coefficient buffer
----------------------

Banks 0 and 1 hold one region and banks 2 and 3 the other. A region with
chroma is 96 units: luma unit u (z-index 0 to 63) is unit u, Cb unit v is
64 + v and Cr unit v is 80 + v. Row k of unit u is word ``2u + k / 2`` of
bank ``k % 2`` of the half. The writer fills one half while the reader
drains the other, so they never meet on a bank.

5. Clocks, resets and modes
===========================

5.1 Clocks
----------

The two clocks are listed below. The SDC names each after its port.

============  =========  =================================================
Port          Period     Notes
============  =========  =================================================
clk           893 ps     Core clock, 1.12 GHz
s_axi_aclk    1786 ps    The core clock divided by two outside the block,
                         rising with every other rising edge of clk
============  =========  =================================================

The clocks are synchronous. Paths between them are timed as single-cycle
paths of the core clock, and they carry no synchronizer. Only the AXI4-Lite
protocol registers are clocked by s_axi_aclk. A request crosses to the
core as a toggle with its address and data held, and the answer returns
as a toggle with the response held.

5.2 Resets
----------

============== ============ ===========================================
Port           Min. length  Effect of this reset alone
============== ============ ===========================================
rst_n          9 clk        Clears the core: picture control, pipelines,
                            buffers, registers and tables. The AXI side
                            holds AWREADY, WREADY and ARREADY low, and a
                            transfer already accepted is answered with
                            SLVERR. SRAM contents are kept but must be
                            written again before the next picture.
s_axi_aresetn  9 clk        Clears the AXI4-Lite protocol registers. The
                            core and a running picture go on. A write
                            already passed to the core completes there,
                            its response is dropped.
============== ============ ===========================================

Each reset port is asserted low and may change at any time. It passes a
two-stage synchronizer of flops without asynchronous clear in each clock
that it reaches, so that assertion and release are both synchronous. All
other flops use the synchronized resets synchronously and map to scan
flops. Every clock-gate enable is ORed with its domain's reset, so a
reset reaches the flops behind a closed gate. The SRAM gates are the
exception: their enable is the macro's access enable alone, since a
macro has no reset of its own and needs an edge only for an access. The requantizer lanes take
the core reset one cycle later, from a distribution register after the
synchronizer. That register is a scan flop, and placement clones it like
the lanes' other feeders to keep each copy within the fanout limit. The
minimum length covers three core cycles of synchronizer, the lanes'
distribution register, two AXI cycles for the other domain's view and one
gated edge. No port accepts a transfer while the logic behind it is in
reset, and the AXI4-Lite port also waits while the core's reset is seen.
The stream ports run on through s_axi_aresetn.

5.3 Modes
---------

In ``func`` scan_en and scan_mode are 0. In ``shift`` both are 1 and
both clocks run at 200 MHz (5 ns) from the tester. Every clock gate takes
scan_en as its test enable. Scan is full except for the reset
synchronizers, in sixteen chains stitched after global placement. Each
chain takes a vertical slice of the flops, and along it the flops of one
clock gate follow each other, so that few scan hops cross between the
subtrees of different gates. No chain mixes the two clocks.

6. Floorplan and clocking
=========================

The outline is a 1.5:1 rectangle at 54% utilization, standard cells and
macros over the core area, derived from the synthesized netlist of the
RTL freeze as it stands at floorplan (flops swapped to scan flops, the
mapper's buffers removed, LEF footprints). The sums are listed below.

==========================================  ==============
Item                                        Value
==========================================  ==============
Standard cells at floorplan                 9,494 um2
SRAMs (seven 256 x 64, two 256 x 32)        5,618 um2
Core needed at 54%                          27,985 um2
Core, 503 rows of 0.27 um                   205.848 x 135.81 um
Die, with 2.16 um margins                   210.168 x 140.13 um
Utilization at floorplan                    54.06%
==========================================  ==============

The outline does not change with later RTL. The port fixes and the
three-unit coefficient queue raise utilization at floorplan to 55.74%.

Data flows
west to east. The four coefficient banks stand in two facing pairs along
the north edge of the west half, and the source weights, the two
reciprocal SRAMs and the two QP maps in a row along the south edge. Each
macro's pins lie on one 42 um edge on M4, so pairs face each other across
a channel of at least 10 um, one R0 and one MY, and no macro is rotated.
The lanes run as strips from the reader in the west-center to the output
stage at the east edge.

Signals route on M2 to M7. The grid has M1 and M2 rails, M5 to M7 straps
and M8 and M9 meshes that carry only power, with the supply pins on M9.

The RTL places unit clock gates for each lane, the coefficient datapath,
the weight fetch, the mapper and the tables, and synthesis infers finer
gates from stage valids and register write enables. Every flop is behind
at most one gate on the clock tree. A floorplan step moves each finer gate
that sits behind a unit gate to the unit gate's clock input and enables it
with the AND of both enables. A gate's latch is open while its clock is
low, so the moved gate passes exactly the edges that the pair passed. Unit
gates left without loads are removed (the coefficient datapath, the
weight fetch and the writer's collect gate). Between pictures only the
AXI4-Lite port, the configuration registers and the buffer bookkeeping are
clocked. Each SRAM wrapper clocks its macro through a gate of its own,
whose enable is the macro's access enable (ce_in), so the macro sees a
rising edge in exactly the cycles in which it reads or writes. The QP
maps take clk, and their access enables include the mapper gate's
enable, so every macro sits behind one gate. That gate
sits beside the macro's clock pin and hangs on the register tree at a
point early enough for the macro to be clocked at the mean arrival of the
registers within 40 um of it. BUFx4f cells between the gate and the pin
make up the rest of that delay, so they stop with the gate.

The tree builder balances each gate's branch against the latest branch
with chains of copies of its root buffer (BUFx12f) ahead of the gates,
where they run at idle. A step after the tree keeps the last buffer of
each chain, which drives the gates, and replaces its inner buffers with
BUFx2 RVT cells of the same total delay, which take about a fifth of the
energy each. The last buffers and the single delay buffers then go down
to BUFx4f, or else BUFx6f, where the mean clock arrival at their loads
moves by 8 ps at most. Each SRAM macro's clock pin, which takes 25 fF, is
driven by a BUFx6f beside it, behind the SRAM's gate. These rules, and
the 20 ps enable rule below, are judged at SS on placement estimates. Delay behind the gates would stop at idle, but a gate with
its balancing delay behind it sees its clock earlier than the registers
that launch its enable by that delay, and at least 40 of 274 gates could
not pay it in enable setup on run10's tree. At idle the clock runs on the
tree up to the gates' clock pins, on the chains and on the ungated
registers. Where an SRAM gate's enable would be left with less than
20 ps of setup slack by the chain behind it, the part of the chain that
the enable cannot pay goes ahead of the gate. A scripted step after the
tree balances the s_axi_aclk tree to the clk tree at the crossing
registers. Another step delays a gate that clocks mostly port registers
when they arrive more than half a buffer (8 ps) ahead of the mean of all
port registers, with BUFx4f buffers at its clock pin, because the
builder left the output stage's level buffer about 70 ps early on run6.
Each scan input has three BUFx2 at its pin, so that its hold does not
rest on the repair's estimate. The clocks share no tree, so a path
between clk and s_axi_aclk takes the whole of both insertion delays
into its hold check, and global routing's estimate of them came out
about 13 ps optimistic on those paths (run8b, run9). Hold repair at
global routing therefore takes 20 ps of uncertainty on the crossings in
place of 8 ps; sign-off and the views keep 8 ps. The scan paths have about 400 ps of setup
slack in func and 5 ns in shift.

The targets of the clock tree at SS are listed below.

=========================================  ========  ==========================
Figure                                     Target    Derivation
=========================================  ========  ==========================
Insertion delay of clk, register mean      350 ps    Three H-tree levels over
                                                     the 206 um core, one gate
                                                     and two leaf levels, each
                                                     about 40 ps with its wire
Port-register skew of clk, from the mean   34.6 ps   5% of the period
                                                     (44.65 ps) less 10 ps
                                                     for repair and the ECO
=========================================  ========  ==========================

With one level of gates the branches need little balancing delay. Run4,
with up to three gates in series, had a mean insertion delay of 470 to
500 ps and 181 delay buffers, which no gate stopped at idle. On run9 the
builder's 60 delay buffers ahead of the gates and the 46 buffers ahead of
the SRAM clock pins drew 0.80 mW of the 2.79 mW of idle power, which is
why the first are now slow cells and the second sit behind gates.

Idle power is the standard-cell power at TT, clock tree included, of the
bench's idle run (configuration written, then both clocks running with no
stream or AXI traffic), against the standard-cell power of the workload
run between its start and end figures. The SRAMs are left out of both.
It must stay within 15%.

7. Size and timing budget
=========================

The planned size is about 71,000 logic cells at four lanes, the least
lane count that meets the throughput (section 3.2). The first synthesis
at four lanes gave 122,084 logic cells (132,651 with buffers and ties).
The flow now maps for area with LVT cells only, the coefficient writer
holds one macroblock of DC values, and the lanes are cut for that mapping,
which gives 71,241 logic cells at the RTL freeze (about 6,700 in each lane
and 11,200 in the writer). The ceiling of the synthesized size is 100,000
cells.

The budget of a core stage at SS is listed below.

==================================  ======
Item                                ps
==================================  ======
Period                              893
Setup uncertainty                   27
OCV, 5% of the period               45
Scan flop clock-to-output, setup    105
Logic and wire                      716
==================================  ======

An SRAM's clock-to-output is 218 ps, 240 ps with the derate, so read data
goes straight into capture flops beside the macro. Stream inputs arrive
400 ps into the cycle and outputs must leave 450 ps before its end, so
both sides have one register at the pin. The SRAM inputs need 50 ps of
hold.

The SRAM views are typical only, and their hold requirement of 50 ps
stands for every corner. Hold repair at global routing therefore takes
18 ps of hold uncertainty at the SRAM clock pins, 10 ps more than
sign-off, so that the inputs keep a routed margin if a macro's own
requirement at SS or FF is up to 20% larger. The worst SRAM paths of
run10's routed database, as measured by checks/sram_paths.tcl, are
listed below (read and write at SS).

==================================  ==========  ==========  ==========  ==========
SRAM                                Read        Write       Hold, SS    Hold, FF
==================================  ==========  ==========  ==========  ==========
Source weights (weight read)        547.1 ps    191.4 ps    70.3 ps     15.5 ps
Reciprocals 0 and 1                 530.8 ps    169.9 ps    103.5 ps    15.2 ps
QP maps 0 and 1                     539.1 ps    257.6 ps    106.2 ps    20.4 ps
Coefficient banks 0 to 3            446.5 ps    200.2 ps    90.5 ps     18.7 ps
==================================  ==========  ==========  ==========  ==========
