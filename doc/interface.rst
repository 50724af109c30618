.. ============================================================
.. interface.rst
.. Rivoli-QRM ports, streams and registers
.. ============================================================

====================
Rivoli-QRM interface
====================

1. Ports
========

N is the lane count ``N_LANES`` (4 by default). Inputs are on the west
edge and outputs on the east edge, except the AXI4-Lite, clock, reset
and scan ports, which are on the south edge. Every stream input and
output has one register at its pin, except level_ready and dqp_ready,
which pop the output buffer in the cycle they arrive.

The coefficient stream is listed below.

=================  =====  ==========  ===============================================
Port               Dir    Width       Meaning
=================  =====  ==========  ===============================================
coef_valid         in     1           Beat valid
coef_ready         out    1           Beat accepted when valid and ready are both 1
coef_data          in     16N         Levels, lane 0 in bits 15:0, signed
coef_count         in     3           Levels in the beat, 1 to N, from lane 0 up
coef_index         in     10          TB index of the beat's first level
coef_tb_x          in     3           TB origin in the region, in units of its component
coef_tb_y          in     3           As coef_tb_x, vertical
coef_tb_size       in     2           log2 TB size - 2 (4x4 to 32x32)
coef_cu_size       in     2           log2 luma CU size - 3 (8x8 to 64x64),
                                      AVC CUs as in specification section 2.1
coef_comp          in     2           0 Y, 1 Cb, 2 Cr, 3 joint Cb-Cr
coef_intra         in     1           1 for an intra CU
coef_kind          in     2           0 plain TB, 1 AVC luma DC block,
                                      2 AVC chroma DC block, 3 AVC AC block
coef_last          in     1           Last beat of the region
=================  =====  ==========  ===============================================

The QP-map stream is listed below.

=================  =====  ==========  ===============================================
Port               Dir    Width       Meaning
=================  =====  ==========  ===============================================
qpmap_valid        in     1           Word valid
qpmap_ready        out    1           Word accepted when valid and ready are both 1
qpmap_data         in     32          QP'Y in 5:0, QP'Cb in 11:6, QP'Cr in 17:12,
                                      upper bits 0
qpmap_unit         in     8           z-index of the luma unit in the CTB
qpmap_last         in     1           Last word of the CTB, not read
=================  =====  ==========  ===============================================

The output streams are listed below.

=================  =====  ==========  ===============================================
Port               Dir    Width       Meaning
=================  =====  ==========  ===============================================
level_valid        out    1           Beat valid
level_ready        in     1           Beat taken when valid and ready are both 1
level_data         out    16N         Target levels, lane 0 in bits 15:0, signed;
                                      lanes at and above level_count are 0
level_count        out    3           Levels in the beat
level_index        out    10          TB index of the beat's first level
level_tb_x         out    3           TB origin in the region, in units
level_tb_y         out    3           As level_tb_x, vertical
level_tb_size      out    2           log2 TB size - 2
level_comp         out    2           Component, as coef_comp
level_last         out    1           Last beat of a group
dqp_valid          out    1           Delta QP valid
dqp_ready          in     1           Taken when valid and ready are both 1
dqp_data           out    7           Delta QP in target syntax, signed
dqp_qp             out    7           QP'Y assigned to the effective group
dqp_coded          out    1           1 when the effective group has a nonzero level
=================  =====  ==========  ===============================================

The AXI4-Lite slave has 16-bit addresses and 32-bit data. Its ports
are s_axi_awvalid, s_axi_awready, s_axi_awaddr[15:0], s_axi_awprot[2:0],
s_axi_wvalid, s_axi_wready, s_axi_wdata[31:0], s_axi_wstrb[3:0],
s_axi_bvalid, s_axi_bready, s_axi_bresp[1:0], s_axi_arvalid,
s_axi_arready, s_axi_araddr[15:0], s_axi_arprot[2:0], s_axi_rvalid,
s_axi_rready, s_axi_rdata[31:0] and s_axi_rresp[1:0]. The protection
inputs are ignored.

The clock, reset and scan ports are listed below.

=================  =====  ==========  ===============================================
Port               Dir    Width       Meaning
=================  =====  ==========  ===============================================
clk                in     1           Core clock
rst_n              in     1           Core reset, low active
s_axi_aclk         in     1           AXI4-Lite clock, clk divided by two
s_axi_aresetn      in     1           AXI4-Lite reset, low active
scan_en            in     1           Scan shift enable, 0 in func
scan_mode          in     1           Scan mode, 0 in func, not read
scan_in            in     16          Chain inputs
scan_out           out    16          Chain outputs, 0 until the chains are stitched
=================  =====  ==========  ===============================================

2. Streams
==========

2.1 Coefficients
----------------

A TB's levels are numbered by the TB index: index = 16u + 4k + j for
row k, column j of the TB's unit u, units being numbered in z-order of
the TB. A beat carries coef_count levels of one TB with consecutive
indices, starting at coef_index. A TB's beats come in index order and
the TBs of a region are not interleaved. Their order within the region
is free for an HEVC source. For an AVC source the TBs of one macroblock
(luma, Cb and Cr) must arrive together, with no TB of another macroblock
between the macroblock's first and last TB. The macroblocks of a region
may come in any order, and so may the TBs inside a macroblock apart
from the DC block rule below. Every in-picture unit of the region is
covered by exactly one TB, all-zero TBs included. coef_last marks the
region's last beat.

An AVC luma DC block has coef_kind 1, the macroblock's origin in
coef_tb_x and coef_tb_y, coef_tb_size 2 and levels 0 to 15, level
4i + j at row i, column j of the DC array. An AVC chroma DC block has
coef_kind 2, the 8 x 8 chroma block's origin, coef_tb_size 1 and levels
0 to 3, level 2i + j at row i, column j. The AC blocks of such
macroblocks have coef_kind 3 and carry 16 levels, of which the first is
ignored. The DC block precedes its AC blocks.

The block holds the transformed DC values of one macroblock, and each
DC block replaces those of its component. If a macroblock's TBs are
interleaved with another's, or an AC block comes before its DC block,
each AC block takes the DC values last transformed for its component.
The output level at position (0, 0) of such an AC block, and every
delta QP that depends on it, is then unspecified. The block keeps
running and keeps its handshakes, and every beat still leaves in
canonical order.

2.2 QP map
----------

One word is sent for each in-picture luma unit of a CTB, in z-order,
with qpmap_last on the CTB's last word. The block finds the last word
from qpmap_unit and the picture size registers, so qpmap_last is not
read. The two streams are independent
and each must be able to advance while the other waits, since the block
may hold either ready low until the other stream has delivered data.

2.3 Levels and delta QPs
------------------------

Levels leave in canonical order (specification, section 2.1), one beat
per cycle at most. A beat holds up to N levels of one TB inside one
group. A segment of consecutive units that share a TB and a group is
cut into beats of N levels, the last beat taking the rest. level_index,
level_tb_x, level_tb_y, level_tb_size and level_comp repeat the TB's
values from the input.

One delta QP is sent for each effective group, once its last level beat
has left the requantizer. The level stream must not wait for the delta
QP stream. An encoder that codes a delta QP ahead of its levels buffers
the effective group's levels, up to 6,144 for a 64 x 64 CU. A delta QP
can be taken before the last two level beats of its group. dqp_data
holds the delta of specification section 2.7.
When dqp_coded is 0 the target encoder codes no delta and the group
takes the predicted QP, which is dqp_qp - dqp_data modulo 64 for an
HEVC target and modulo 76 for VVC.

level_valid and dqp_valid fall only after a handshake. A level beat
waits for level_ready in the two-entry buffer, and while the buffer is
full the requantizer holds. dqp_ready back-pressure holds the predictor
and, through it, the reader at the next effective group. While a delta
QP waits, the levels of at most five further effective groups leave.

3. Picture control
==================

The block is idle after reset. Software writes the picture registers,
the tables and the matrices, then writes CTRL.START. STATUS.RUN is then
1, and coef_ready and qpmap_ready may rise. When the last level beat and
the last delta QP of the picture's last region have been taken at the
ports, RUN returns to 0. A STATUS read whose address is taken one
clk cycle or more after the last of these handshakes returns RUN 0.

qpmap_ready is low from the cycle after the picture's last map word is
taken, and coef_ready from the cycle after the coef_last beat of the
picture's last region is taken. Both stay low until the next START, so a
source can present the next picture's first word and beat before that
START.

While RUN is 1, writes to the picture registers, tables, matrices and
CTRL are refused with SLVERR and change nothing. Reads are always
served. A target-weight write starts the serial divider and sets
STATUS.BUSY until its four reciprocals are written. A write that arrives
while BUSY is 1 waits until BUSY is 0. START is accepted while BUSY is 1,
and the reader starts no region until BUSY is 0.

4. Registers
============

The register map is listed below. Offsets are byte addresses, and every
access is a whole 32-bit word. A write with s_axi_wstrb other than 4'hF
is refused with SLVERR. An address outside the map returns DECERR,
whatever the strobes, and a read of a matrix or of a DC word returns
SLVERR.

=========  ===============  ====  ==========================================
Offset     Name             Acc.  Fields
=========  ===============  ====  ==========================================
0x0000     ID               RO    31:8 0x51524D, 7:0 N
0x0004     CTRL             WO    0 START (write 1)
0x0008     STATUS           RO    0 RUN, 1 BUSY
0x0010     PIC_SIZE         RW    13:0 width W, 29:16 height H
0x0014     PIC_CFG          RW    0 SRC_HEVC, 1 TGT_VVC, 3:2 GROUP,
                                  4 CTB64, 5 ROW_RESET
0x0018     SLICE_QP         RW    6:0 slice QP'Y
0x001C     CHROMA_OFFSET    RW    4:0 cb_offset, 12:8 cr_offset,
                                  20:16 joint_offset, each signed
0x0100     CB_TABLE         RW    19 words, entry 4k + j of word k in
                                  bits 8j+6:8j
0x0150     CR_TABLE         RW    As CB_TABLE
0x01A0     JOINT_TABLE      RW    As CB_TABLE
0x1000     SRC_WEIGHT       WO    Entry (r, c) of slot s at byte
                                  64s + 8r + c
0x1600     SRC_DC           WO    DC of slot s in bits 7:0 of word s
0x2000     TGT_WEIGHT       WO    As SRC_WEIGHT
0x2600     TGT_DC           WO    As SRC_DC
=========  ===============  ====  ==========================================

After a core reset every read-write register and table entry reads 0,
and STATUS reads 0. A write to ID or STATUS is refused with SLVERR, a
read of CTRL returns 0, and CTRL written with bit 0 clear does nothing.
Address bits 1:0 are ignored. Unused bits, such as bit 7 of each table
byte and bits 31:8 of a DC word, are ignored on write and read 0.

The field rules are listed below. A write that breaks one is refused
with SLVERR and changes nothing.

=================  ===========================================================
Field              Rule
=================  ===========================================================
W, H               Multiples of 8, 8 to 8192
GROUP              0 for G = 8, 1 for 16, 2 for 32
slice QP'Y         0 to 75
offsets            -12 to 12
table entries      0 to 75
source weights     1 to 255
target weights     8 to 255
=================  ===========================================================

Rules that join two registers are checked when START is written, so
that the registers can be written in any order. START is refused with
SLVERR, and the block stays idle, when W or H has not been written
since reset, when the source is AVC and W or H is not a multiple of 16, or when the target is HEVC and the slice QP'Y is
above 63.

A 4x4 slot uses rows 0 to 3 and columns 0 to 3. A source-weight SRAM word
holds two rows, so rows are written in pairs, the even row first. The
even row's word is held in the block, and the SRAM word is written with
the odd row. Each odd-row word is written with the last even-row word of
the same four columns. Each target-weight word is one row of four, and its four
reciprocals are written to the reciprocal SRAM of the row's parity.
Words of entries that no TB uses are written under the same rules and
change nothing that a TB reads.

5. Requests that meet
=====================

The outcomes where requests can meet on one address or resource are
listed below.

=============================================  ======================================
Case                                           Outcome
=============================================  ======================================
Read and write pending in the same cycle       The write is done first
Configuration write while RUN is 1             SLVERR, no change (DR-07, case 5)
START while RUN is 1                           SLVERR
Write while BUSY is 1                          Waits for BUSY 0, then done
QP-map write and weight-fetch read on one map  The read first, the write waits with
                                               qpmap_ready low
level_ready low with the buffer full           The requantizer holds, no beat lost
rst_n alone during a transfer                  SLVERR for an accepted transfer,
                                               readies low until the core is out
s_axi_aresetn alone during a transfer          Protocol state cleared; a write that
                                               reached the core completes, with no
                                               response
rst_n during picture traffic                   Every pipeline, buffer and output beat
                                               is dropped; no old beat appears after
=============================================  ======================================
