.. ============================================================
.. README.rst
.. Table of the implementation runs
.. ============================================================

==========
Runs table
==========

Every run of the flow that decided something is listed below, failed ones
too. Times are at SS with 5% derates and 27 ps of setup uncertainty, with
wires estimated from placement and ideal clocks, since no run has reached
the clock tree yet. Area is the synthesized cell area with the SRAMs.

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
