place-l4: trial placement at four lanes
=======================================

The four-lane netlist of synth-l4 was placed on the floorplan derived from it (core
195.7 x 163.1 um at 54% and 1.2:1) with scan flops swapped in, 16 chains stitched after
global placement, and the flow SDC.

First attempt
-------------

Detailed placement stopped::

   [ERROR DPL-0036] Detailed placement failed.

611 cells could not be legalized. The partial placement blockages over the memory pin
channels, which keep global placement from packing the channels, also bind the legalizer.
``flow/dpl_pre.tcl`` now turns them soft after global placement.

Swapping flops for scan flops by destroying and re-creating instances left stale objects
in the timer, and the exceptions were written out empty. The swap hook now clears the
timer and reads the SDC again. Buffers that placement added were not on VDD and VSS;
``global_connect`` now runs in the stitching hook, and the floorplan check caught it.

Second attempt
--------------

.. list-table::
   :header-rows: 1

   * - figure
     - after global placement and repair
     - after detailed placement
   * - WNS at SS
     - +29.9 ps
     - +34.3 ps
   * - TNS
     - 0
     - 0
   * - worst hold at FF
     - -10.8 ps
     -
   * - placement overflow
     - 35 tiles (0.03%)
     -
   * - global route estimate
     - no overflow; M2 44%, M3 32%, M4 21%
     -

The worst setup path starts at ``scan_en``, which the flow SDC leaves free, and runs
through 470 ps of buffers to the SE pins. The worst register path (+75 ps) is
``u_sequencer.lane_first`` fanning out to every lane's NCO phase clear. The accumulator
loop has +273 ps. Hold misses are on direct QN to SI scan links, for the repair after the
clock tree.

The placer put the reduction and the fourth lane east of the memory row, since the row
is packed from the west edge. A row spread over 85% of the width was worse on congestion
(224 overflowed tiles against 35) and on slack (+14 ps against +30 ps), so the packed row
stays.
