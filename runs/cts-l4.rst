cts-l4: first clock tree, stopped
=================================

The first clock tree on the placed four-lane design used the stock tree builder with the
memories' clock pins detached before the tree and hung on the register tree after it,
then the SDC read again with the tree built. The run was stopped before timing repair::

   cts final report_wns
   wns max -360.63
   cts final report_tns
   tns max -15413.80

Diagnosis
---------

* The tree builder treated the clock gates' branches as separate trees and balanced them
  coarsely against the free branches. Setup skew reached 381 ps.
* ``u_rst_core.sync_q`` saw 537 ps of clock latency, against the cap of 350 ps.
* The worst paths were the crossings' 0.8 ns bounds and the free ``scan_en`` paths, both
  moved by the unbalanced latencies.

The next clock tree is built on the three-lane design (the specification, section Clock
tree).
