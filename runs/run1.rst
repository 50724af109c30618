.. ============================================================
.. run1.rst
.. First run of the area-mapped block past the clock tree
.. ============================================================

======================================================
First run of the area-mapped block past the clock tree
======================================================

1. Setup
========

Run run1 is ``make gds`` on commit b7f80a7 with six threads: area
mapping with LVT cells, the writer with one macroblock of DC values, the
lane of L = 6, and the outline derived from this netlist (214.272 x
142.83 um, 53.95% at floorplan). It was started twice before: the first
outline counted the mapper's buffers and the placed-design check read
52.92% against 54 +/- 1%, so the outline was derived again at floorplan.

2. Placement
============

All thirteen rules of the placed-design check pass::

    PASS  utilization        53.95% of the core at floorplan, target 54%
    PASS  outline            die 214.27 x 142.83 um, 1.500:1
    PASS  scan_chains        16 chains of 110 to 631 flops, 9565 of 9565 scan flops, broken: none

After detailed placement the hook repairs setup (58 s) and clones the
flops that feed the lanes::

    before   18 flops feed the lanes,  15 over 24, worst  211 loads, WNS 0.0 ps, through the clone sites 62.6 ps
    cloned   51 flops feed the lanes,   0 over 24, worst   24 loads, WNS -24.6 ps, through the clone sites -24.6 ps
    after    51 flops feed the lanes,   0 over 24, worst   24 loads, WNS -3.0 ps, through the clone sites 27.5 ps

3. Clock tree
=============

Every SRAM clock pin was brought within 20 ps of the mean arrival of the
registers within 40 um, and the AXI tree was balanced to the core tree
at the crossing registers in two rounds::

    AXI balance round 0: core 525.3 ps, AXI 145.0 ps at the crossing registers
    AXI balance round 2: core 525.3 ps, AXI 524.3 ps at the crossing registers

Repair after the tree, with the SDC read again, inserted 9,032 hold
buffers for 5,361 endpoints, about a tenth of the cells. Where they sit
has not been broken down yet. The figures at each stage are listed
below.

========================  ==================  ==============  ============
Figure                    after placement     after the tree  global route
========================  ==================  ==============  ============
WNS at SS (ps)            -81.1, repaired     -13.2           -0.5
                          to +0.01
TNS at SS (ps)            -13,767, repaired   -74.6           -1.9
                          to 0
Worst hold (ps)           not timed           +2.4            +8.3
Overflow                  not run             not run         0
========================  ==================  ==============  ============

Global routing left no overflow and used 18.45% of the tracks, but
unevenly: 41.2% of M2, 26.4% of M3, 24.2% of M4, and 3.3%, 8.1% and
0.02% of M5, M6 and M7. Its repair closed setup to -0.5 ps::

    clk period_min = 893.51 fmax = 1119.18
    s_axi_aclk period_min = 1107.89 fmax = 902.62

4. Open
=======

Detailed routing was not started in this session. On the trial netlist
(runs/area-mapping.rst) its first pass took 40 minutes with six threads
and 29 GB of memory and left 21,470 violations, and the second pass had
not ended after 30 minutes, so it was stopped. The cause is not known
yet. The crowding of M2 against the nearly empty upper layers is the
first suspect, to be judged at global route with layer adjustments that
move demand upward. The ECO stage, GDS, the sign-off run and the
project's own checks on the routed block have not run.

The RTL changed after this run: the lanes were cut again to L = 5
because the stage-balance check read a 216 ps spread, and the outline
was derived again from that netlist. run1 is therefore a run on the RTL
before the freeze.
