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

The block is signed off: ``make signoff`` on run9's routed database
(runs/run9.rst), without the ECO stage, gave SIGNOFF PASS. Idle power
stays a listed miss of the project's own check (section 9). Every figure
below comes from run9 unless its table names another run, and the views
of section 2 were built from run9's ``6_final.odb`` by the same
``make signoff``. Each table names its source, so that a new run only
replaces the values in the tables.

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
  the earliest change can be up to 125 ps sooner at SS (s_axi_awready,
  run9).
  Use the netlist with SPEF for output hold, or the signed-off output
  hold budget of section 5.
- Setup and hold values are single numbers, so they do not follow the
  slew of the chip's driver. With a BUFx2 driver the model differs from
  the flat block by up to 17.6 ps at SS (coef_valid, run9).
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
  must exist on both sides and agree within 8 ps. The tolerance covers the
  lumped output wire of qpmap_ready (section 2.3), which sets the largest
  gap of run9 (3.5 ps at FF, 3.2 ps at SS, over 579 port checks). The model's pins must equal the routed block's in
  layer and rectangle.

The check fails on a missing file, a crash or an unparsed report line.
``make handoff-check-test`` shows it failing on a Liberty with the setup
arcs of coef_valid 20 ps later, on a LEF with coef_valid moved by one M4
track, and on a missing Liberty. The functional figures of run9 are listed below
(worst slack of each kind in ps, over all data ports, resets aside).

=====================  =======  =======  =========  =======  =======  =========
Check                  SS                           FF
---------------------  ---------------------------  ---------------------------
                       Model    Flat     Signed     Model    Flat     Signed
=====================  =======  =======  =========  =======  =======  =========
Input setup            91.3     91.3     21.5       236.9    236.9    190.8
Input hold             61.3     61.3     30.4       31.0     31.0     5.1
Output setup           165.0    164.2    154.3      266.5    265.7    262.1
Output hold            95.9     74.1     78.8       44.1     34.7     36.6
Largest port gap       3.2                          3.5
=====================  =======  =======  =========  =======  =======  =========

The signed column is the sign-off figure. The flat and model columns
count the budgets from each clock's mean arrival without derates, so at
SS the model's worst input setup is 70 ps above sign-off's and its worst
input hold 31 ps above. In shift the largest gap is 0.57 ps, and the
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
(``rivoli_qrm_clocks_*.txt``, run9).

=======  ===============================================
Corner   s_axi_aclk pin edge against the clk pin edge
=======  ===============================================
SS       77.9 ps early to 20.6 ps late
FF       29.6 ps early to 8.4 ps late
Both     29.6 ps early to 8.4 ps late
=======  ===============================================

On run9 the window holds aligned edges at every corner. The chip tree
must bring the rising edge of s_axi_aclk to the block's pin between 29.6
ps before and 8.4 ps after the clk edge at its pin, with chip jitter
counted in the block's uncertainty. The late side is the hold of the
clk to s_axi_aclk crossing (the AXI4-Lite read data) at FF. On run6 the
window was 23.1 to 2.4 ps early and did not hold aligned edges.

3.2 Insertion delays
--------------------

The chip tree must deliver the clock to the registers that talk to the
block at the block's mean register arrival, because the port budgets of
section 5 count from it. The delays from the edge at each clock pin to
the block's register clock pins are listed below, read from the routed
database of run9 with the flow constraints (5% derates, the BUFx2 driver
of the SDC at the pin). Early and late are the extremes over all
registers, and the mean is the mean arrival that the budgets use.

===========  ======  ========  ========  ========
Clock        Corner  Early     Mean      Late
===========  ======  ========  ========  ========
clk          SS      269.2 ps  345.4 ps  421.9 ps
s_axi_aclk   SS      342.6 ps  379.9 ps  414.1 ps
clk          FF      141.1 ps  201.1 ps  243.0 ps
s_axi_aclk   FF      196.2 ps  216.9 ps  235.0 ps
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
access, since no port accepts a transfer while the logic behind it, or
the other domain's reset, is seen in reset. Inside the block each reset
reaches its synchronizers within 893 ps of its pin (a maximum delay that
ignores clock latency), so the chip needs no timing on the reset nets
beyond its own distribution.

5. Ports
========

5.1 Pins
--------

Pins are 0.024 um wide and 0.084 um deep at the edge. Their sides and
layers are listed below (LEF of run9, read back by a parse of the file).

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
s_axi_aclk domain. qpmap_ready leaves its register over a long wire to
the east edge and reaches the pin with a slew of about 220 ps at SS into
4 fF, which the receiving cell must accept.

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

===========================================  =========  =====================
Part                                         Share      run9 sign-off (static)
===========================================  =========  =====================
Block, from its M9 pins to every cell        1.5%       VDD 1.15% (8.08 mV),
                                                        VSS 1.06% (7.39 mV)
Chip grid, from the supply to the M9 pins    1.5%       not measured here
===========================================  =========  =====================

The block's figures are sign-off's static analysis at 0.7 V with ideal
supplies on the M9 pins and the workload's power. The worst point of both
rails is at the QP-map SRAM u_qp_path/u_qpmap1. They rest on the SRAM
power estimates of section 7, so they are estimates too. Sign-off itself
still holds the block to the whole 3%.

7. Power
========

Power is at TT on the bench's sustained workload (7.24 us, 3,790
coefficients per 1000 cycles) and on its idle run (configuration
written, both clocks running, no traffic), from the routed netlist of
run9 with its SPEF. It is listed below.

======================================  ==========  ==========================
Part                                    Power       Source
======================================  ==========  ==========================
Standard cells, workload                17.1 mW     idle power check
  of which clock tree                   6.5 mW
SRAMs, workload (estimate)              62.8 mW     sign-off total less cells
SRAMs at the specification's figures    34 mW       7 x 4 mW + 2 x 3 mW
Block, workload                         79.9 mW     sign-off power check
Standard cells, idle                    2.8 mW      idle power check, 16.32%
SRAMs, idle (estimate)                  22.2 mW     idle power check
======================================  ==========  ==========================

The SRAM figures are estimates, because the kit's SRAM views are
abstracts with typical Liberty only. For the chip budget of eight copies
the SRAM share should be taken as the larger of the two estimates.

8. Scan
=======

Scan is full except for the reset synchronizers, in sixteen chains
stitched by location and clock gate after global placement. In shift
mode scan_en and scan_mode are 1, and both clocks come from the tester
at 200 MHz (5 ns) and rise together. Every clock gate takes scan_en as its test enable.
scan_mode is not read inside the block. The chains are listed below
(scan shift check of run9).

==========  ==========  ==============  =========================
Chains      Clock       Length (flops)  Ports
==========  ==========  ==============  =========================
0 to 14     clk         599 to 607      scan_in[14:0], scan_out[14:0]
15          s_axi_aclk  110             scan_in[15], scan_out[15]
==========  ==========  ==============  =========================

A full shift takes 607 cycles. The scan ports keep the budgets of
section 5.2 in shift. The shift models time every port whose paths stay
constrained with scan_en and scan_mode at 1, and the hand-off check
compares them on the scan ports.

Note that the kit's clock gates carry a falling CLK to GCLK arc under the
condition ENA + !ENA * SE. With scan_en at 1 the OpenSTA of this flow
takes that condition as constant and disables the rising arc beside it,
so no register behind a gate is clocked. The views, the hand-off check
and sign-off read the sequential libraries without that condition. A
chip-level session that times shift with the kit's libraries as shipped
must do the same. The shift models of run6 were written before this was
found and timed no scan port; those of run9 time them.

9. Open items
=============

The items still open on run9 are listed below. The sign-off command
passes on run9; these are targets of the project's own checks and of the
closure.

======================  ===================================================
Item                    Figure on run9
======================  ===================================================
Idle power              16.32% of the workload (2.785 of 17.066 mW),
                        limit 15%. ``make signoff`` exits with an error
                        on this check alone
Port-skew room of clk   39.3 ps at SS against 44.65 ps, 5.4 ps of room
                        where the closure asks for 10 ps
SRAM timing             paths through the SRAMs rest on their typical
                        views with a 10% derate; the worst hold, +1.48
                        ps at FF into u_recip1's write data, is one
======================  ===================================================
