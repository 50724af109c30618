.. ============================================================
.. integration.rst
.. Rivoli-QRM hard macro for chip integration
.. ============================================================

==============================
Rivoli-QRM integration notes
==============================

1. Design
=========

``rivoli_qrm`` is one flat hard macro on ASAP7, 210.168 x 140.13 um,
with nine SRAMs and about 71,000 logic cells. The chip places eight
copies, one per transcode pipe, each between the source decoder's
coefficient parser and the target encoder's entropy stage. Its function,
ports and registers are given in the specification and in the interface
document.

The block is signed off as release 1.1: ``make signoff`` on commit
7503841 from an empty build folder (run15, runs/run15.rst) gave SIGNOFF
PASS with the project's checks passing, and ``signoff run --release`` on
that build gave SIGNOFF PASS. Every figure below comes from run15 unless
its table names another run, and the views of section 2 were built from
run15's ``6_final.odb`` by that ``make signoff``. Each table names
its source, so that a new run only replaces the values in the tables.

2. Views
========

2.1 Contents
------------

``make handoff`` writes the views into ``build/handoff`` from the routed
database of ``RESULTS``. The views are listed below.

==============================  ===============================================
File                            Content
==============================  ===============================================
rivoli_qrm.gds                  Layout with fill, the GDS that sign-off reads
rivoli_qrm.lef                  Abstract: outline, pins, obstructions, supplies
rivoli_qrm.v                    Routed netlist without physical cells
rivoli_qrm_SS.spef              Parasitics for SS
rivoli_qrm_FF.spef              Parasitics for FF
rivoli_qrm_func_SS.lib          Timing model, functional mode, SS
rivoli_qrm_func_FF.lib          Timing model, functional mode, FF
rivoli_qrm_shift_SS.lib         Timing model, scan shift, SS
rivoli_qrm_shift_FF.lib         Timing model, scan shift, FF
rivoli_qrm_func.sdc             Functional mode constraints as signed off
rivoli_qrm_shift.sdc            Scan shift constraints as signed off
rivoli_qrm_common.sdc           Margins, port budgets and reset bounds of both
rivoli_qrm_clocks_SS.txt        Insertion delays and crossing window, SS
rivoli_qrm_clocks_FF.txt        Insertion delays and crossing window, FF
rivoli_qrm_stage_balance.txt    Stage balance of the lanes
rivoli_qrm_lane_fanout.txt      Loads of the flops that feed the lanes
MANIFEST.txt                    Source database, commit and checksum of each
==============================  ===============================================

The target runs a fixed sequence of OpenROAD sessions, each from its own
script in ``flow/scripts``. ``handoff_extract.tcl`` extracts the routed
database with OpenRCX and the platform's ``rcx_patterns.rules`` in a
session that writes no database, because extraction drops the router's
patch shapes from the wires in memory. The kit's rules hold one RC model,
so the SS and FF files carry the same values. ``handoff_lef.tcl`` writes
the abstract, and ``handoff.tcl`` writes each Liberty model in a session
of its own. ``handoff_clocks.tcl`` measures the clocks of section 3. The
stage-balance and fanout reports are those of ``make checks-sta`` on the
same database, each with a first line that names the run and the
database. Scratch copies of a run are built with, for example::

    make handoff RESULTS=/path/to/results HANDOFF=/path/to/handoff \
         CHECKS_OUT=/path/to/checks-sta HANDOFF_RUN="run4, second ECO (commit e056717)" \
         -o /path/to/results/6_final.gds

2.2 Abstract
------------

OpenROAD's ``write_abstract_lef -bloat_occupied_layers`` covers the whole
block on every layer, M8 and M9 included, which buries the M9 supply pins.
``handoff_lef.tcl`` therefore keeps the obstructions up to M7, replaces
the M8 one by the block's own 26 M8 straps, and removes the one on M9. It
then reads the file back and stops unless the outline equals the die,
every signal pin has a layer, M1 to M7 are obstructed and VDD and VSS
are on M9 alone.

2.3 Timing models
-----------------

The models are written by ``write_timing_model`` from the routed block
with the SPEF of their corner and the constraints of their mode. The
driving cell and port loads of the SDC are left out, because the writer
counts a clock port's driving cell into every arc and adds an output's
load to its table twice. The models are therefore characterized with
ideal input drive, and the chip's own drivers and loads apply on top.

The models have these limits, which chip timing must respect:

- They carry no on-chip variation, because the writer sets derates aside.
  Sign-off applies 5% (10% on the SRAMs) and counts port budgets from a
  register's clock pin, so the sign-off slack of a port is lower than the
  model's (table below).
- An output has one clock-to-output arc, from its latest path. Hold at
  the chip against a block output must not be taken from the model, since
  the earliest change can be up to 156 ps sooner at SS (s_axi_wready,
  run15).
  Use the netlist with SPEF for output hold, or the signed-off output
  hold budget of section 5.
- Setup and hold values are single numbers, so they do not follow the
  slew of the chip's driver or the load it puts on an output. With the
  SDC's BUFx2 drivers and 4 fF loads the model differs from the flat
  block by up to 23.3 ps at SS (coef_ready output setup, run15).
- rst_n and s_axi_aresetn are bounded inside by a maximum delay that
  ignores clock latency (section 4), which no setup arc can express.
  Their model arcs are not used.

2.4 Reload check
----------------

``make handoff-check`` loads the LEF and each functional Liberty model in
a fresh OpenROAD session around a generated top that wires every pin of
the abstract to a top port. Three sessions run for each corner:

- ``signed`` times the flat routed block with the hand-off SPEF and the
  SDC as signed off, and must reproduce every port path of the sign-off
  reports (``build/signoff/full/timing``) within 0.5 ps.
- ``flat`` times the same block with the budgets counted from each
  clock's mean register arrival instead of a register pin, without
  derates and with ideal drive, and writes those constraints for the top.
- ``model`` times the top under these constraints and compares the worst
  setup and hold slack of every port with the flat block. Every check
  must exist on both sides and agree within 8 ps. The largest gap of
  run15 is the output setup of coef_ready, 6.46 ps at FF and 4.39 ps at
  SS over 580 port checks. The model's pins must equal the routed
  block's in layer and rectangle.

The check fails on a missing file, a crash or an unparsed report line.
``make handoff-check-test`` shows it failing on a Liberty with the setup
arcs of coef_valid 20 ps later, on a LEF with coef_valid moved by one M4
track, and on a missing Liberty. The functional figures of run15 are listed below
(worst slack of each kind in ps, over all data ports, resets aside).

=====================  =======  =======  =========  =======  =======  =========
Check                  SS                           FF
---------------------  ---------------------------  ---------------------------
                       Model    Flat     Signed     Model    Flat     Signed
=====================  =======  =======  =========  =======  =======  =========
Input setup            87.1     87.1     5.7        253.5    253.5    210.0
Input hold             53.6     53.6     39.5       32.3     32.3     20.5
Output setup           182.8    182.1    169.8      293.5    290.6    287.0
Output hold            84.9     64.9     70.5       37.2     27.5     30.1
Largest port gap       4.4                          6.5
=====================  =======  =======  =========  =======  =======  =========

The signed column is the sign-off figure. The flat and model columns
count the budgets from each clock's mean arrival without derates, so at
SS the model's worst input setup is 81 ps above sign-off's and its worst
input hold 14 ps above. In shift the largest gap is 0.69 ps, and the
signed sessions reproduce every port path of the sign-off reports within
0.05 ps in both modes.

3. Clocks
=========

3.1 Relation
------------

The two clocks are listed below.

============  =========  ===============================================
Port          Period     Source
============  =========  ===============================================
clk           893 ps     Core clock, 1.12 GHz
s_axi_aclk    1786 ps    clk divided by two from the same source, rising
                         with every other rising edge of clk
============  =========  ===============================================

Paths between the clocks are single-cycle paths of the core clock and
carry no synchronizer, so the phase of s_axi_aclk at its pin against clk
at its pin is part of the timing. The window below is the range of that
phase within which every crossing path keeps its sign-off margins (27 ps
setup and 8 ps hold uncertainty included). It is read from the crossing
paths of the routed block with the flow constraints
(``rivoli_qrm_clocks_*.txt``, run15).

=======  ===============================================
Corner   s_axi_aclk pin edge against the clk pin edge
=======  ===============================================
SS       84.3 ps early to 36.2 ps late
FF       43.3 ps early to 14.2 ps late
Both     43.3 ps early to 14.2 ps late
=======  ===============================================

On run15 the window holds aligned edges at every corner. The chip tree
must bring the rising edge of s_axi_aclk to the block's pin between 43.3
ps before and 14.2 ps after the clk edge at its pin, with chip jitter
counted in the block's uncertainty. The late side is the hold of the
clk to s_axi_aclk crossing (the AXI4-Lite read data) at FF.

3.2 Insertion delays
--------------------

The chip tree must deliver the clock to the registers that talk to the
block at the block's mean register arrival, because the port budgets of
section 5 count from it. The delays from the edge at each clock pin to
the block's register clock pins are listed below, read from the routed
database of run15 with the flow constraints (5% derates, the BUFx2 driver
of the SDC at the pin). Early and late are the extremes over all
registers, and the mean is the mean arrival that the budgets use.

===========  ======  ========  ========  ========
Clock        Corner  Early     Mean      Late
===========  ======  ========  ========  ========
clk          SS      262.5 ps  341.2 ps  428.7 ps
s_axi_aclk   SS      334.6 ps  370.5 ps  406.2 ps
clk          FF      150.3 ps  196.3 ps  250.6 ps
s_axi_aclk   FF      191.6 ps  211.3 ps  229.1 ps
===========  ======  ========  ========  ========

The Liberty models carry the same tree as min and max clock tree path
arcs on each clock pin, without derates.

4. Resets
=========

Each reset port is asserted low, may change at any time, and passes a
two-stage synchronizer in each clock that it reaches. The resets are
listed below (specification, section 5.2).

==============  ===========  ==============================================
Port            Min. length  Effect of this reset alone
==============  ===========  ==============================================
rst_n           9 clk        Clears the core. The AXI4-Lite side holds its
                             readies low, and a transfer already accepted
                             is answered with SLVERR. SRAM contents are
                             kept but must be written again.
s_axi_aresetn   9 clk        Clears the AXI4-Lite protocol registers. The
                             core and a running picture go on.
==============  ===========  ==============================================

Both clocks must run while a reset is asserted, and each reset must stay
asserted for at least 9 clk cycles (8.04 ns), alone or together. They can
be asserted and released in any order. At power-up both are asserted
together, and software waits for the AXI4-Lite readies before the first
access, since no port accepts a transfer while the logic behind it is in
reset, and the AXI4-Lite port also waits while the core's reset is seen.
The stream ports run on through s_axi_aresetn. Inside the block each reset
reaches its synchronizers within 893 ps of its pin (a maximum delay that
ignores clock latency), so the chip needs no timing on the reset nets
beyond its own distribution.

5. Ports
========

5.1 Pins
--------

Pins are 0.024 um wide and 0.084 um deep at the edge. Their sides and
layers are listed below (LEF of run15, read back by a parse of the file).

===============================================  ======  =====  =====
Group                                            Side    Layer  Pins
===============================================  ======  =====  =====
Coefficient and QP-map streams, encoder readies  West    M4     138
Level and delta QP streams, decoder readies      East    M4     107
AXI4-Lite, clocks, resets, scan                  South   M5     158
VDD, VSS (19 straps each, 1.6 um)                Top     M9     2
===============================================  ======  =====  =====

The south pins lie between x = 99 um and 159 um.

5.2 Budgets
-----------

The budgets of the signed-off constraints (``rivoli_qrm_common.sdc``) are
listed below. Each counts from the mean register arrival of its clock, so
at the block's pins an input may arrive up to the budget plus the mean
insertion delay of section 3.2 after the clock edge at the clock pin, and
must hold until the mean insertion delay has passed. The two resets count
from the clock edge at the pin instead. Inputs are driven by
BUFx2_ASAP7_75t_R and outputs load 4 fF in sign-off.

===========================================  ==========  ======  =======  =======
Ports                                        Clock       Dir     Max      Min
===========================================  ==========  ======  =======  =======
coef_*, qpmap_*, level_ready, dqp_ready      clk         in      400 ps   0 ps
coef_ready, qpmap_ready, level_*, dqp_*      clk         out     450 ps   0 ps
s_axi_* inputs                               s_axi_aclk  in      715 ps   0 ps
s_axi_* outputs                              s_axi_aclk  out     715 ps   0 ps
scan_in[14:0], scan_out[14:0]                clk         in/out  400/450  0 ps
scan_in[15], scan_out[15]                    s_axi_aclk  in/out  400/450  0 ps
rst_n                                        clk         in      400 ps   no hold
s_axi_aresetn                                s_axi_aclk  in      715 ps   no hold
===========================================  ==========  ======  =======  =======

Every stream input and output has one register at its pin, except
level_ready and dqp_ready, which pop the two-entry output buffer in the
cycle they arrive (interface, section 1). Those two inputs cross the
block from the west edge to the output stage at the east edge and are
the longest input paths. The AXI4-Lite ports are registered in the
s_axi_aclk domain. coef_ready reaches its pin with a slew of 204 ps at
SS into 4 fF (run15), which the receiving cell must accept; qpmap_ready,
level_valid and dqp_valid reach theirs with 71 ps or less.

Note that ``rivoli_qrm_common.sdc`` sources ``/opt/signoff/sdc.tcl`` of
the installed sign-off command for ``at_mean_arrival``. Chip constraints
that do not have it express the budgets from the clock pins with the
mean insertion delays above.

6. Supplies and IR drop
=======================

VDD and VSS enter on the M9 straps only, 19 of 1.6 um each at a 10.8 um
pitch, over the M8 mesh, the M5 to M7 straps and the M1 and M2 rails. The
chip grid connects to every M9 strap.

The limit is 3% static drop per rail between the chip's supply and every
cell. Since the drops of the chip grid and of the block add, the limit is
shared out as follows.

===========================================  =========  =======================
Part                                         Share      run15 sign-off (static)
===========================================  =========  =======================
Block, from its M9 pins to every cell        1.5%       VDD 0.75% (5.22 mV),
                                                        VSS 0.65% (4.53 mV)
Chip grid, from the supply to the M9 pins    1.5%       not measured here
===========================================  =========  =======================

The block's figures are sign-off's static analysis at 0.7 V with ideal
supplies on the M9 pins and the workload's power. The worst point of VSS
is at the QP-map SRAM u_qp_path/u_qpmap1, and that of VDD at a delay
buffer of the coefficient bank 2 gate, at the top edge. They rest on the
SRAM power estimates of section 7, so they are estimates too. Sign-off itself
still holds the block to the whole 3%.

7. Power
========

Power is at TT on the bench's sustained workload (7.21 us, 3,802
coefficients per 1000 cycles) and on its idle run (configuration
written, both clocks running, no traffic), from the routed netlist of
run15 with its SPEF. It is listed below.

======================================  ==========  ==========================
Part                                    Power       Source
======================================  ==========  ==========================
Standard cells, workload                17.1 mW     idle power check
  of which clock tree                   6.3 mW
SRAMs, workload (estimate)              45.4 mW     sign-off total less cells
SRAMs, workload (estimate)              11.2 mW     idle power check
SRAMs at the specification's figures    34 mW       7 x 4 mW + 2 x 3 mW
Block, workload                         62.6 mW     sign-off power check
Standard cells, idle                    2.5 mW      idle power check, 14.77%
SRAMs, idle (estimate)                  1.2 mW      idle power check
======================================  ==========  ==========================

The SRAM figures are estimates, because the kit's SRAM views are
abstracts with typical Liberty only, and the two checks that read them
differ by a factor of four on the workload; why was not traced. For the
chip budget of eight copies the SRAM share should be taken as the
largest of the three workload figures.

8. Scan
=======

Scan is full except for the reset synchronizers, in sixteen chains
stitched by location and clock gate after global placement. In shift
mode scan_en and scan_mode are 1, and both clocks come from the tester
at 200 MHz (5 ns) and rise together. Every clock gate takes scan_en as its test enable.
scan_mode is not read inside the block. The chains are listed below
(scan shift check of run15).

==========  ==========  ==============  =========================
Chains      Clock       Length (flops)  Ports
==========  ==========  ==============  =========================
0 to 14     clk         652 to 667      scan_in[14:0], scan_out[14:0]
15          s_axi_aclk  110             scan_in[15], scan_out[15]
==========  ==========  ==============  =========================

A full shift takes 667 cycles. The scan ports keep the budgets of
section 5.2 in shift. The shift models time every port whose paths stay
constrained with scan_en and scan_mode at 1, and the hand-off check
compares them on the scan ports.

Note that the kit's clock gates carry a falling CLK to GCLK arc under the
condition ENA + !ENA * SE. With scan_en at 1 the OpenSTA of this flow
takes that condition as constant and disables the rising arc beside it,
so no register behind a gate is clocked. The views, the hand-off check
and sign-off read the sequential libraries without that condition. A
chip-level session that times shift with the kit's libraries as shipped
must do the same. The shift models of run15 time the scan ports.

9. Open items
=============

The items still open on run15 are listed below. The sign-off command
passes on run15; these are targets of the project's own checks and of the
closure.

======================  ===================================================
Item                    Figure on run15
======================  ===================================================
SRAM timing             paths through the SRAMs rest on their typical
                        views with a 10% derate; the worst SRAM hold is
                        +15.4 ps at FF into u_coef_path/g_bank[1]
Outline                 55.76% of the core at floorplan against the 54%
                        of the outline fixed at RTL freeze (CI of commit
                        7edfb46); the outline and the LEF stay as in
                        release 1.0
======================  ===================================================
