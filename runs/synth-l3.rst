synth-l3: three-lane synthesis and placement
============================================

After the lane count was set to 3 (synth-l4), the flow ran through global placement with
``make ci-place LANES=3`` at commit c32ec43: synthesis, the outline derived from it,
floorplan, power grid, scan swap, global placement with chain stitching, and the
placement checks.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - synthesized cells
     - 83,852 (lanes 47,961, reduction 14,356, solver 8,472, FIFOs 5,308)
   * - standard-cell area at scan size
     - 11,668 um2 (9,948 flops)
   * - core
     - 181.548 x 151.470 um, 53.9% with the nine memories
   * - WNS, TNS at SS after global placement and repair
     - +21.6 ps, 0
   * - worst hold at FF
     - -10.2 ps (scan links, for the repair after the clock tree)
   * - placement checks
     - constraints, endpoints, 9 macros and 2 supply nets pass; floorplan and scan
       targets pass
   * - run time, 6 threads
     - 11 min 39 s

The placed design meets setup at SS (+21.6 ps) with scan flops, clock gates, OCV and
uncertainty in, so no RTL change was needed for placement timing.
