release-f: release 1.0, a fresh clone's unattended make signoff and the release bars
====================================================================================

A fresh clone of commit 3c1d30a ran ``make signoff`` from 01:06 UTC on 2026-12-23,
``FLOW_CORES`` = 8, unattended and alone on the machine, and then ``signoff run
signoff/crimper_bpp.toml -j 8 --release``. The clone lay beside the repository's own
checkout, so the ``lock`` check ran too. Nothing was restarted or run by another command
in between. Commit 3c1d30a is release 1.0.

What it gave
------------

* ``make signoff`` ended by itself after 7,436 s (2 h 4 min) with ``PASS make signoff``:
  ``SIGNOFF PASS crimper_bpp: 30 passed; not applicable: frozen, antenna, levels,
  faults``, ``rebuilt`` 9 of 9 (the committed LEF, six timing models and two hand-off
  SDCs equal the built ones), and every own check passing (clock report, Vt mix,
  critical slack, cycle bound, scan shift, X check, floorplan).
* ``signoff run --release -j 8`` on the same database, from 03:10 UTC: 983 s,
  ``SIGNOFF PASS crimper_bpp: 30 passed; not applicable: frozen, antenna, levels,
  faults``. The configuration freezes nothing, the kit has no antenna rules, no memory
  is a hardened block, and no fault list is given, so those four have nothing to judge.
* ``signoff run --record -j 6`` on the same database afterwards, from 03:28 UTC beside
  a detailed routing trial: 1,484 s, ``SIGNOFF PASS crimper_bpp: 29 passed; not
  applicable: frozen, antenna, levels, faults, record``. The ``runs/signoff.csv`` that it
  wrote is equal to the committed one of release-d.
* The databases from the canonical global-route one on are equal in bytes to those of
  release-d and release-e (SHA-256, first 20 hex digits): canonical ``5_1_grt``
  763e23e121f804885230, ``5_2_route`` d8b7a8b3737eb19bf21f, ``6_final``
  6c2b1de2907992c2d39b, ``7_eco`` a0b84ebc4dd0d6d0cf99. The placement databases differ
  from release-d's from ``3_3_place_gp`` on, as in release-e, and the raw global-route
  database with them; the canonical form removes the difference before the router.
* Detailed routing repeated release-d: track assignment 38,895 and 66,144 wires, 20,880
  violations after the first iteration, 0 at the end, 413,026 um of wire. The V1 corner
  search found the same two corners on ``6_final``; the ECO stage rerouted their nets
  without a pin retry and found none on ``7_eco``.

Stage times and memory
----------------------

From the flow's step logs and ``build/signoff_times.txt``:

.. list-table::
   :header-rows: 1

   * - part
     - time (s)
     - peak memory (MB)
   * - synthesis (``1_1`` to ``1_synth``)
     - 234
     - 919
   * - floorplan (``2_1`` to ``2_4``)
     - 121
     - 1,130
   * - placement (``3_1`` to ``3_5``)
     - 521
     - 1,880
   * - clock tree (``4_1_cts``)
     - 437
     - 2,118
   * - global routing (``5_1_grt``)
     - 515
     - 2,986
   * - detailed routing (``5_2_route``)
     - 2,185
     - 28,500
   * - fill, final report and merge (``5_3`` to ``6_report``)
     - 293
     - 3,228
   * - ``make final`` in all, ``make canonical`` included
     - 4,349
     - 28,500
   * - ``make eco-fix`` (V1 corner search, reroute, GDS)
     - 1,353
     - 29,638
   * - ``make views``
     - 231
     - 1,551
   * - ``signoff run`` (``-j 8``)
     - 1,015
     - 9,825
   * - ``make own-checks``
     - 489
     - 1,580
   * - ``make signoff`` in all
     - 7,436
     - 29,638

The peaks are those of the largest process, as GNU ``time`` and the router's log give
them. Detailed routing took 2.0 GB after pin access, 3.8 GB after track assignment,
25.2 GB at the end of its first iteration and 28.5 GB at its peak in the second.

Figures
-------

From the ``--record`` run and the own checks of ``make signoff``, equal to release-d's::

   setup, func:   +41.5 ps at SS, +159.6 at TT, +216.0 at FF; shift +69.9 at SS
   hold, func:    +42.2 ps at SS, +27.9 at TT, +9.7 at FF
   core clock insertion 273.7 ps at SS, 188.0 ps at FF; skew 63.4 and 53.5 ps
   power 63.42 mW (memories 38.9), IR drop 1.43% (9.0 mV); SLVT 11.6% of cells
   cell area 12,729.5 um2, 90,126 placed cells, utilization 57.9%, wire 413,025 um
   mean clock arrival, func: core 224.3 / 174.1 / 148.1 ps, fabric 134.3 / 104.3 / 88.7 ps at SS / TT / FF
   mutants 29 of 30 and 19 of 20 killed; lines and branches 100%
   scan: 16 chains of 617 to 692, 9,948 of 9,952 flops; shift simulation passes
   hold buffers: 8,687 inserted at the clock tree stage (its log); 8,856 cells named as
   hold buffers, 645.6 um2, in 7_eco.odb

Slack of the named groups, setup and hold at SS / TT / FF, in ps, from the own check
``critical_slack``:

.. list-table::
   :header-rows: 1

   * - group
     - setup
     - hold
   * - accumulator loop
     - +220.2 / +430.5 / +541.0
     - +61.4 / +40.8 / +26.8
   * - lane products
     - +301.0 / +515.2 / +624.5
     - +76.5 / +49.6 / +29.9
   * - lane fan-in
     - +198.2 / +419.8 / +540.7
     - +53.6 / +34.8 / +16.9

The layout picture (``doc/images/crimper_bpp_release_f.png``, by ``flow/image.tcl`` from
``7_eco.odb``) is equal in bytes to release-d's.

What was not checked
--------------------

* The sign-off deck ran on 61 of the die's 304 windows of 10 um, and its 41,132 markers
  in the 17 rules that stock blocks break too are not judged; the memories are black
  boxes there. The ECO stage's V1 corner search covers the whole die for that one rule.
* Memory timing, the clock figures that include the memories' clock pins, and power
  rest on the typical-only ``fakeram7_256x32`` view and are estimates.
* The ECO stage's pin retry did not run, since no pin lacked access.
