.. ============================================================
.. area-mapping.rst
.. Synthesis for size, and the first clock tree
.. ============================================================

==============================================
Synthesis for size, and the first clock tree
==============================================

1. Cause
========

The first synthesis gave 122,084 logic cells at four lanes, above the
sign-off ceiling of 100,000 (twice the planned 50,000) and 2.4 times the
plan. Each lane had about 17,000 logic cells and 1,650 buffers. The
lanes hold four multipliers (c x w, times k, R x Q and d x T), about 820
full adders and 950 partial-product bits, which come to about 7,000
cells in plain gates. The rest came from ABC's delay-driven script, which
duplicates logic and buffers to meet the clock in every module, and from
the coefficient writer's DC store of 96 values (record R3-1 of the design
review).

2. Synthesis runs
=================

Three ABC scripts were compared on the same RTL (commit 8189408) with the
flow's settings. The placed figures are after detailed placement at SS,
before any timing repair, in the old outline of 252.72 x 168.48 um.

========================  ==========  ==========  ==========  ===========
Run                       syn-delay   syn-nobuf   syn-area    syn-area-l
========================  ==========  ==========  ==========  ===========
ABC script                stock area  map, no     map -a      map -a
                          (map -B)    buffering
Cells allowed             LVT, RVT    LVT, RVT    LVT, RVT    LVT only
Logic cells               122,075     122,075     78,476      75,520
Lane logic cells (4)      67,916      67,916      31,079      31,207
Cell area (Liberty, um2)  21,085      19,798      15,694      15,188
Placed WNS (ps)           -61         not placed  -406        -118
Placed TNS (ps)           -1,187      not placed  -543,252    -18,699
========================  ==========  ==========  ==========  ===========

The area mapper ignores speed, and with both flavours allowed it picked
RVT cells as often as LVT, since their footprints are equal. With LVT
alone the placed design missed by 118 ps, in the writer's inverse
Hadamard (run with an intermediate writer) and in stages 1, 2, 5 and 6 of
the lanes (-84, -45, -21, -12 ps). Setup repair on the placed database of
syn-area (VT swaps and sizing) took WNS from -406 to -43 ps in 6,600
steps before it was stopped by hand.

The flow now maps with ``map -a`` and LVT cells only (flow/scripts/
abc_area.script), and repair may swap cells to SLVT within the 25% limit.
The writer holds one macroblock of DC values (R3-1), which took it from
13,838 to 10,686 cells when synthesized alone.

3. First clock tree (trial)
===========================

The syn-area-l placement was taken through the clock tree and global
route with the new hooks (run trial). The tree builder is given the
design with the SRAM clock pins taken off. Afterwards each SRAM takes the
nearest net of its own clock's tree that leaves room for buffers, and
buffers bring it to the mean arrival of the registers within 40 um::

    SRAM u_coef_path/g_bank\[1\].u_coef/u_macro   on clknet_leaf_2_clk    latency 389.5 ps, 64 registers around at 436.3 ps
    SRAM u_coef_path/g_bank\[1\].u_coef/u_macro   on ...sram_clock_net_18 latency 436.1 ps, 64 registers around at 436.3 ps
    AXI balance round 0: core 541.7 ps, AXI 139.1 ps at the crossing registers
    AXI balance round 1: core 541.7 ps, AXI 536.1 ps at the crossing registers

Two faults showed on the way and were fixed:

* The reset inputs took their budget from the mean register arrival,
  while their 893 ps bound ignores clock latency, so the AXI reset missed
  by 432 ps once the tree existed. They now count from the clock edge at
  the port.
* Hold repair worked on scan_en against the test enables of nested clock
  gates (-23 ps at FF). scan_en and scan_mode are static in both sign-off
  modes, so the flow's SDC leaves their hold out.

========================  ==============  ============
Figure                    after the tree  global route
========================  ==============  ============
WNS at SS (ps)            -51.7           -30.8
TNS at SS (ps)            -242            -33
Worst hold (ps)           -49.1           not read
Overflow                  not run         0
Routing use               not run         12.5%
========================  ==============  ============

The core tree's insertion delay is about 540 ps, because the builder
balances the gated branches with chains of BUFx12f delay buffers ahead of
the clock gates (up to eleven in one branch). That adds clock power that
no gate stops, which counts against the idle power target. It has not
been changed yet.
