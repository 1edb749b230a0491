synth-l4: first synthesis and the lane count
=============================================

The first synthesis of the full RTL (commit 8b40135, LANES = 4) ran with the project's
Yosys script at 1.0 GHz against the SS libraries, before scan. It counted cells by unit so
that LANES could be set.

.. list-table::
   :header-rows: 1

   * - unit
     - copies
     - cells
     - flops
     - first estimate
   * - lane
     - 4
     - 63,181
     - 5,412
     - 40,000
   * - reduction
     - 1
     - 16,642
     - 1,941
     - 3,000
   * - Newton solver
     - 1
     - 8,324
     - 957
     - 4,000
   * - FIFOs
     - 2
     - 5,308
     - 1,152
     - with control below
   * - sequencer, capture, packet, report
     - 1 each
     - 7,379
     - 1,471
     - 2,000 (capture) and 4,000 (control)
   * - fabric side, flush, reset synchronizers, top
     -
     - 589
     - 133
     -
   * - memory wrappers
     - 9
     - 621
     - 297
     -
   * - total
     -
     - 102,044
     - 11,363
     - 53,000

Synthesis reported 16,416 um2 of standard cells and 104 clock gates, 96 of them inferred.
A synthesis at three lanes gave 83,852 cells and 14,114 um2.

Diagnosis
---------

* Every unit is over its estimate. The lanes' multipliers are mapped by the speed script,
  which makes each carry-propagate adder two to three times the size of an area mapping;
  an area run was no smaller.
* The two quarter-wave sine tables of each lane are logic, about 850 gates each.
* The reduction's weighting (f and f^2 times each lane's terms) alone is about 9,000 cells
  at four lanes, as the review's finding B3 expected.
* The solver is twice its estimate because its multiplier, divider and 48-bit adders are
  mapped for speed.

Decision
--------

The specification sets LANES to the value whose total comes nearest 53,000: three lanes (83,852)
against four (102,044). LANES is 3 from commit bfcf8be. The corrected estimates are in the
specification, section Size. Both counts stay below the sign-off size ceiling of 159,000
synthesized cells (1.5 times the limit of 106,000).
