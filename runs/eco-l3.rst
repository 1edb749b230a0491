eco-l3: scan port buffers and the scan_en split
===============================================

The first whole sign-off run (signoff-l3) failed the electrical check on two counts::

   fail slew/func/FF: 14 pins over; worst u_sequencer.rmem_addr[6]/SE 0.331 ns (at most 0.32)
   fail port_buffers: 14 ports meet logic with no buffer or pad between: scan_out[0], ...

Both are fixed by ``flow/eco_fix.tcl`` (``make eco-fix``), a stage on the routed database
of route-l3 that writes ``7_eco.odb``, ``7_eco.v`` and ``7_eco.gds`` and leaves
``6_final`` as it is (commit 591aad0).

* Port buffers. The chains are stitched after the flow buffers the ports, so 14
  ``scan_out`` ports sat on the last chain flop's QN net, which also drives functional
  logic. Each ``scan_out`` port on a shared net (15, with ``scan_out[7]``, whose buffer
  had a second load) gets a BUFx4f at the port. Every ``scan_in`` port and both test
  inputs already drove one buffer of their own.
* Scan enable. The 66 SE loads of one ``scan_en`` net, driven by a BUFx12f, were split by
  location into four groups of 16 to 17 behind a BUFx6f each.
* 19 cells were added and legalized with every other cell locked (largest move 9.7 um).
  The 34 touched nets were rerouted: the router went 75, 43, 38, 3, 2, 2, 0 violations.
  The stage took 35 minutes, 34 of them in detailed routing.

The sign-off run after it (signoff-l3-eco) passes the electrical check, and the pending
rows for it were removed.
