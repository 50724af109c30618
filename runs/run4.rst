.. ============================================================
.. run4.rst
.. Frozen RTL with the held-open clock gates removed
.. ============================================================

================================================
Frozen RTL with the held-open clock gates removed
================================================

Run run4 is the flow of commit dc3928d on the frozen RTL (f01cda7), from
the floorplan on, with five threads to global routing and twelve after
it. The floorplan step removed the two clock gates whose enables synthesis
had tied high::

    [INFO FLW-0912] scan: 9105 flops swapped, 8 synchronizer flops kept, 181 clock gates joined to scan_en, 2 gates held open removed

The figures at each stage are listed below.

========================  ================  ==============  ============
Figure                    after placement   after the tree  global route
========================  ================  ==============  ============
WNS at SS (ps)            -0.01             -13.4           -0.26
TNS at SS (ps)            -0.01             -13.4           -0.46
Worst hold (ps)           not timed         -66.5           +9.5
Hold buffers              0                 455             1,303
Overflow                  not run           not run         0
========================  ================  ==============  ============

Hold repair after the tree stopped on one scan input (RSZ-0064), and
repair at global routing finished the work with 848 more buffers, against
10,242 in run3. Detailed routing took 81 minutes at twelve threads and
left no violation::

    [INFO DRT-0199]   Number of violations = 0.

The ECO stage read its own extraction (setup +14.73 ps, hold -22.66 ps at
FF), split three clock nets for slew, repaired hold and added two buffer
chains, and then crashed in its detailed routing of 2,786 touched nets
(signal 11) after OpenROAD reported broken connectivity on clock leaf
nets of the coefficient writer and on coef_count[0]::

    Error: checkConnectivity break, net clknet_1_0__leaf_u_coef_path\/u_writer\/_11007_
    Error: checkConnectivity break, net coef_count[0]
    make[1]: *** [/opt/orfs/flow/Makefile:839: run] Error 139

So run4 has no final database, GDS or sign-off yet. The routed and filled
database before the ECO (5_3_fillcell) is clean. The likely cause is the
wire destruction of the ECO, which also strips nets whose cells only
moved in legalization; the next step is to destroy only the nets of new
and resized cells and to reroute those, as the closing notes of the
sign-off command describe.
