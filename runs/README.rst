.. ============================================================
.. README.rst
.. Table of the implementation runs
.. ============================================================

==========
Runs table
==========

Every run of the flow that decided something is listed below, failed ones
too. Times are at SS with 5% derates and 27 ps of setup uncertainty, with
wires estimated from placement (from global routing at that stage), ideal
clocks before the tree and propagated clocks after it. Hold is the worst
of SS and FF. Area is the synthesized cell area (Liberty) with the SRAMs.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - place-1
     - before dc3a5d6 (eb04582 or later)
     - Global placement
     - -126
     - -10,835
     - not run
     - not run
     - not run
     - 21,061
     - first-placement.rst
   * - place-2
     - dc3a5d6
     - Detailed placement
     - -61
     - -1,187
     - not run
     - not run
     - not run
     - 21,085
     - first-placement.rst
   * - place-2r
     - dc3a5d6
     - place-2 with setup repair in an OpenSTA session (``make placed-timing``)
     - +0.01
     - 0
     - not run
     - not run
     - not run
     - 21,085 plus 2 buffers and 116 resized cells
     - first-placement.rst
   * - syn-area
     - 8189408 with area mapping (not committed as such)
     - Detailed placement
     - -406
     - -543,252
     - not run
     - not run
     - not run
     - 15,694 plus 5,618
     - area-mapping.rst
   * - syn-area-l
     - 8189408 with an intermediate writer
     - Detailed placement
     - -118
     - -18,699
     - not run
     - not run
     - not run
     - 15,188 plus 5,618
     - area-mapping.rst
   * - trial
     - syn-area-l netlist, flow of aa1db8c
     - Global route (detailed route stopped after its first pass: 21,470 violations, 29 GB)
     - -30.8
     - -33
     - -49.1 after the tree
     - 0
     - not finished
     - 15,188 plus 5,618
     - area-mapping.rst
   * - run1
     - b7f80a7
     - Global route
     - -0.5
     - -1.9
     - +8.3
     - 0
     - not run
     - 15,188 plus 5,618
     - run1.rst
   * - run2
     - f01cda7 (RTL freeze)
     - Global route; detailed route stopped in its second iteration (16,475 violations)
     - +0.07
     - 0
     - +9.9
     - 0
     - not finished
     - 14,686 plus 5,618
     - run2.rst
   * - run3
     - f01cda7, flow of 09d020b
     - GDS without the ECO stage, then sign-off (FAIL: the writer's residue registers)
     - -135.5 at sign-off (+0.18 at global route)
     - -1,983 at sign-off
     - -537 at sign-off (+9.6 at global route)
     - 0
     - 0 (router and sign-off deck)
     - 14,686 plus 5,618
     - run3.rst
   * - run4
     - f01cda7, flow of dc3928d
     - Detailed route clean (0 violations); the ECO stage crashed in its routing
     - -0.26 at global route
     - -0.46 at global route
     - +9.5 at global route
     - 0
     - 0 (router)
     - 14,686 plus 5,618
     - run4.rst
   * - run4-eco2
     - f01cda7, flow of e056717
     - ECO with every net routed again, GDS and `make signoff`: SIGNOFF FAIL (21 checks passed; routing, drc, lvs, slack, electrical failed; clocks open)
     - -33.4 at sign-off
     - -69.5 at sign-off (3 endpoints)
     - -6.0 at sign-off
     - 0
     - 0 (router); 30,247 routing-rule and 24,386 DRC markers at sign-off
     - as run4, plus 475 ECO cells
     - run4.rst
   * - run4-eco3
     - f01cda7, flow of 4826869
     - ECO routing only the touched nets: stopped in detailed routing with DRT-1231
     - +14.7 before the ECO (sign-off)
     - 0 before the ECO
     - -3.0 before the ECO (sign-off)
     - 0
     - not reached
     - not reached
     - run4.rst
   * - run5
     - 7a0e64e (freeze plus the lanes' reset register), flow of faf3665
     - GDS without the ECO stage (0 router violations) and sign-off: SIGNOFF FAIL (21 checks passed; routing, drc, lvs and electrical passed apart from stale pending rows; slack and clocks open); idle power 15.99% failed
     - +1.31 at global route; +10.5 at sign-off
     - 0 at global route and at sign-off
     - +9.09 at global route; -2.2 at sign-off (2 endpoints)
     - 0
     - 0 (router and sign-off deck)
     - 14,687 plus 5,618
     - run5.rst
   * - run6
     - 7a0e64e, flow of d5adf89
     - GDS without the ECO, whose routing stopped on DRT-1231 and was cut short; sign-off: SIGNOFF OPEN (26 checks passed, slack open) once a stale pending row of clocks was removed
     - -20.6 at global route; -11.0 at sign-off (3 endpoints)
     - -117.3 at global route; -13.1 at sign-off
     - repaired at global route (1,903 buffers); -6.7 at sign-off (3 endpoints)
     - 0
     - 0 (router and sign-off deck)
     - 14,687 plus 5,618
     - run6.rst
   * - run6b
     - 7a0e64e, run6's placed database with a unit gate ahead of the root gates (not committed)
     - Clock tree, stopped during its repair: the crossing registers' clock came 97 ps later than run6's
     - not reached
     - not reached
     - not reached
     - not run
     - not run
     - 14,687 plus 5,618
     - run6.rst
   * - run6c
     - 7a0e64e, run6's placed database with the root buffer of ec1aaee
     - Global route; idle power 14.12% after the tree; not routed, because setup missed by 47.3 ps
     - -47.3 at global route
     - -1,065.5 at global route
     - repaired at global route (1,924 buffers)
     - 0
     - not run
     - 14,687 plus 5,618
     - run6.rst
   * - run7a
     - 7a0e64e, run6's placed database with the tree stage of 55a191e
     - Global route, stopped in hold repair on RSZ-3009 (a kept scan delay buffer)
     - +14.0 at global route, setup repair
     - not read
     - stopped
     - 0
     - not run
     - 14,687 plus 5,618
     - run8.rst
   * - run7b
     - 7a0e64e, run6's placed database, run7a with a BUFx6f tree (not committed as such)
     - Global route, stopped in hold repair on RSZ-3009; idle power 13.20% after the tree
     - +15.4 at global route, setup repair
     - not read
     - stopped
     - 0
     - not run
     - 14,687 plus 5,618
     - run8.rst
   * - run8a
     - 7a0e64e, run6's placed database with the tree stage of 6c148e6 (BUFx6f tree)
     - GDS without the ECO; sign-off of slack, clocks and electrical only: clocks failed (port skew 63.0 ps, clock slew 60.3 ps at TT), slack open (hold)
     - +7.8 at global route; +13.3 at sign-off
     - 0 at global route
     - repaired at global route (2,517 buffers); -4.8 at sign-off (9 endpoints)
     - 0
     - 0 (router)
     - 14,687 plus 5,618
     - run8.rst
   * - run8b
     - 7a0e64e, run6's placed database with the tree stage of e41d08a (BUFx12f tree)
     - GDS without the ECO; sign-off of slack, clocks and electrical only: clocks and electrical pass, slack open (hold on 2 crossing endpoints); idle power 16.34%
     - +0.55 at global route; +22.4 at sign-off
     - 0 at global route
     - repaired at global route (1,929 buffers); -3.4 at sign-off (2 endpoints, clk to s_axi_aclk)
     - 0
     - 0 (router)
     - 14,687 plus 5,618
     - run8.rst
   * - run9
     - 7a0e64e, run8b's tree database with global and detailed routing of e6702a4 (12 ps more hold margin on the clock crossings)
     - GDS without the ECO; full ``make signoff``: SIGNOFF PASS (28 checks); idle power 16.32% fails the project's own check
     - +7.48 at global route; +17.0 at sign-off
     - 0 at global route
     - repaired at global route (1,982 buffers); +1.48 at sign-off (FF)
     - 0
     - 0 (router, DRC, LVS)
     - 14,687 plus 5,618
     - run9.rst
   * - run10 trial
     - 92e0feb's RTL (SRAM gates), run10's tree database with the builder's balancing delay moved behind the gates (not committed as such)
     - Tree stage, stopped: at least 40 of 274 gate enables under 20 ps of setup slack (down to -184 ps)
     - not read
     - not read
     - not read
     - not run
     - not run
     - not read
     - run10.rst
   * - run10
     - 92e0feb, from an empty build folder at 14 threads; SRAM clocks behind their own gates, balancing chains in BUFx2 RVT cells
     - GDS without the ECO; full ``make signoff`` on fdf9446: SIGNOFF FAIL (equiv, rtl, slack, clocks); idle power 13.17% after the tree
     - +7.77 at global route; +19.7 at sign-off
     - 0 at global route
     - repaired at global route (1,426 buffers); -2.79 at sign-off (SS, 1 scan input)
     - 0
     - 0 (router, DRC, LVS)
     - not read (routed cell area 10,487 um2)
     - run10.rst
   * - run12 trial
     - 90ae29f's RTL with a 16 ps hold margin, from an empty build folder at 8 threads (not committed as such)
     - Stopped in global routing's hold repair
     - +10.08 after the setup repair at global route
     - 0 after the setup repair
     - 2,832 buffers without converging, one scan hop held at -35 ps against the margin
     - not read
     - not run
     - not read
     - run12.rst
   * - run12
     - c20941f, from an empty build folder at 14 threads; port fixes, three-unit coefficient queue, 16 ps hold margin
     - GDS without the ECO; ``signoff run --only`` on the layout checks: SIGNOFF FAIL (rtl, slack); idle power 13.95% routed
     - -14.04 at global route; +7.0 at sign-off
     - -21.53 at global route
     - repaired at global route (3,473 buffers); -1.43 at sign-off (SS, 1 input path)
     - 0
     - 0 (router, DRC, LVS)
     - not read
     - run12.rst
   * - run13
     - 65c9747 (run12's RTL), from an empty build folder at 14 threads; synthesis that keeps every register, 10 ps more input hold budget in the flow
     - GDS and full ``make signoff``: SIGNOFF FAIL (structure, fixed in the configuration of 162110e; clocks: port skew at SS, clock slew at TT)
     - +6.63 at global route; +6.25 at sign-off
     - 0 at global route
     - repaired at global route (2,906 buffers); +5.52 at sign-off (FF)
     - 0
     - 0 (router, DRC, LVS)
     - not read (routed cell area 11,257 um2)
     - run13.rst
   * - run14
     - 65c9747 (run12's RTL): run13's routed database through the ECO stage of 3416889 (port registers moved, clock leaf nets split, block routed again from its global routes)
     - GDS and full ``make signoff``: every check passes (clocks reported two stale pending rows, since removed); ``--release``: SIGNOFF PASS, 29 passed (commit a864269); its ECO repair and routing ran outside make
     - +6.81 after the ECO (flow's extraction); +5.72 at sign-off
     - 0
     - 22 ECO hold buffers; +3.49 at sign-off (FF)
     - 0
     - 0 (router, DRC, LVS)
     - not read (routed cell area 11,261 um2)
     - run14.rst
   * - run15
     - 7503841 (run12's RTL), from an empty build folder at 14 threads, every stage and the ECO stage under one ``make signoff``
     - GDS and full ``make signoff``: SIGNOFF PASS, 28 passed, every project check passes; ``--release``: SIGNOFF PASS, 29 passed (commit 0627d4f) (release 1.1)
     - +6.81 after the ECO (flow's extraction); +5.72 at sign-off
     - 0
     - 22 ECO hold buffers; +3.49 at sign-off (FF)
     - 0
     - 0 (router, DRC, LVS)
     - not read (routed cell area 11,261 um2); routed and ECO databases the same as run14's
     - run15.rst
