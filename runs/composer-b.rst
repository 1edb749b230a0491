composer-b: the repaired composer with the mended scan reorder, signed off
==========================================================================

The clone of run composer-a, moved to commit fc38322 (the scan reorder that leaves
functional loads with their flop), ran the flow again from the clock tree stage on
composer-a's synthesis and placement, from 19:45 UTC on 2026-12-24, with
``FLOW_CORES`` = 14 and nothing else heavy on the machine. The RTL of fc38322 differs from
that of a47b634, which composer-a synthesized, by one comment in the packet unit. To keep
make from synthesizing again after the checkout, the synthesis and placement results
were given new dates, in their order, and the synthesis front end (``1_1``) was written
again from the new checkout. The views were committed from this run (693a4c1), and
``signoff run --record -j 8`` ran on its ECO database at commit 693a4c1, with ``make
own-checks`` beside it.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - clock tree
     - 396 s
     - 857 hold endpoints and 1,572 hold buffers, as in composer-a; chains of 617 to 692
   * - global routing
     - 585 s
     - no overflow, setup +0.33 ps, no hold miss at the flow's estimate
   * - detailed routing and final report
     - 2,527 s
     - 21,225 violations after the first iteration, 0 at the end, 408,351 um of wire;
       the router took 29.6 min and peaked at 29.95 GB at 14 threads (48 min and
       27.8 GB at 8 in composer-a)
   * - ECO stage
     - 1,428 s
     - 8 memory write-data pins below 2 ps after routing (worst -9.93 ps), 8 hold
       buffers; no V1 corner before or after; reroute peak 31.9 GB; no pin retry
   * - views
     - 254 s
     - passed

The ECO stage's check::

   ECO_CHECK func FF setup 209.0 hold 2.7 missing 0
   ECO_CHECK func SS setup 23.6 hold 23.7 missing 0
   ECO_CHECK shift FF setup 395.8 hold 2.7 missing 0
   ECO_CHECK shift SS setup 89.7 hold 23.7 missing 0
   PASS eco-check

Before the routing, ``signoff run --only equiv`` on the clock tree database passed (6 of
6), and the D input of ``g_lane[1].u_lane.rom_sample_neg_q[14]`` again came from
``value[5]``, through the net now named ``scan_out_3_loads``.

Sign-off
--------

``signoff run --record -j 8`` at commit 693a4c1, with ``make own-checks`` beside it;
its last check ended 1,543 s after the start::

   PASS  equiv        6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  rebuilt      9 of 9 items passed
   SIGNOFF PASS crimper_bpp: 29 passed; not applicable: frozen, antenna, levels,
         faults, record

The ``runs/signoff.csv`` that it wrote is committed with this record. A plain
``signoff run -j 6`` at commit 8b06b4a, beside a CI run, then gave ``SIGNOFF PASS
crimper_bpp: 30 passed; not applicable: frozen, antenna, levels, faults``, with
``record`` 28 of 28. Every own check
passed (clock report, Vt mix, critical slack, cycle bound, scan shift, X check,
floorplan).

.. list-table::
   :header-rows: 1

   * - figure
     - composer-b
     - release-f (release 1.0)
   * - setup, func, SS / TT / FF (ps)
     - +20.3 / +148.4 / +210.9
     - +41.5 / +159.6 / +216.0
   * - setup, shift, SS / TT / FF (ps)
     - +89.7 / +293.0 / +395.8
     - +69.9 / +279.3 / +395.3
   * - hold, both modes, SS / TT / FF (ps)
     - +23.7 / +12.5 / +2.7
     - +42.2 / +27.9 / +9.7
   * - core clock insertion, SS / FF (ps)
     - 266.2 / 176.9
     - 273.7 / 188.0
   * - core clock skew, SS / FF (ps)
     - 59.4 / 43.8
     - 63.4 / 53.5
   * - SLVT share
     - 14.2%
     - 11.6%
   * - power at SS, IR drop
     - 62.76 mW; VSS 1.33% (8.4 mV), VDD 1.24% (7.8 mV)
     - 63.42 mW; 1.43% (9.0 mV)
   * - cell area, wire
     - 12,201 um2, 408,350 um
     - 12,729.5 um2, 413,025 um
   * - cells named as hold buffers in the ECO database
     - 1,706, 124.6 um2
     - 8,856, 645.6 um2

The worst setup path at SS runs from ``rpt_ready`` to a clock gate's enable, and the
worst hold path at FF ends at a memory's write data (``wd_in[8]`` of
``g_sample[3]``), one of the pins that the ECO repaired. The named groups from the own
check ``critical_slack``, setup and hold at SS / TT / FF in ps:

.. list-table::
   :header-rows: 1

   * - group
     - setup
     - hold
   * - accumulator loop
     - +216.0 / +429.7 / +542.2
     - +64.4 / +42.9 / +28.0
   * - lane products
     - +281.0 / +506.5 / +625.5
     - +96.4 / +62.3 / +37.0
   * - lane fan-in
     - +190.4 / +419.3 / +542.9
     - +40.8 / +23.9 / +9.3

The hold buffers were counted by instance name (``hold*``) in the ECO database; the
DRC deck ran on its 61 sampled windows only. Not run: a fresh clone's ``make
signoff``, ``signoff run --release``, and further DRC draws.
