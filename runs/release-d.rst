release-d: the flow with the canonical global-route database, from a fresh clone
===============================================================================

A fresh clone of commit 52e5bff ran ``make signoff`` from 18:34 UTC on 2026-12-22,
``FLOW_CORES`` = 8, alone on the machine. Synthesis to global routing ended after
2,178 s; the ``read`` step of ``make canonical`` then stopped the run, since its library
check found the memories' ``clk`` terminal typed CLOCK in the database and SIGNAL in its
LEF (run record canonical-b). With that fixed (commit 942a60d, checked out in the same
clone; the stages up to ``5_1_grt`` do not change with it), the parts of ``make signoff``
after ``flow-clean`` ran on the kept stages from 19:18: ``make final``, ``make
eco-fix``, ``make views``, ``signoff run``, ``make own-checks``, each under GNU
``time``. From 20:07 to 20:46 a second clone of 942a60d (r2) ran ``make canonical``
beside it at ``nice`` 10, for the comparison below.

Stage times and memory
----------------------

.. list-table::
   :header-rows: 1

   * - part
     - time (s)
     - peak memory (MB)
   * - synthesis (``1_2_yosys``, ``1_synth``)
     - 252
     - 919
   * - floorplan (``2_1`` to ``2_4``)
     - 116
     - 1,131
   * - placement (``3_1`` to ``3_5``)
     - 550
     - 1,879
   * - clock tree (``4_1_cts``)
     - 423
     - 2,119
   * - global routing (``5_1_grt``)
     - 582
     - 2,983
   * - ``make canonical`` (both steps, after the fix)
     - 22
     -
   * - detailed routing (``5_2_route``)
     - 2,407
     - 28,419
   * - fill, final report and merge (``5_3`` to ``6_report``)
     - 285
     - 3,226
   * - ``make final`` in all, canonical included
     - 2,707
     - 29,101
   * - ``make eco-fix`` (V1 corner search, reroute, GDS)
     - 1,355
     - 30,506
   * - ``make views``
     - 238
     - 1,589
   * - ``signoff run`` (``-j 8``)
     - 1,107
     - 10,061
   * - ``make own-checks``
     - 477
     - 1,618

Where the detailed router's memory goes, from its log: 2.0 GB after pin access (5 min
18 s; the canonical database carries no access points, so the router computes them for
all 590 unique instances), 2.2 GB after reading the 810,679 guides, 3.5 GB after track
assignment, then 9.2, 16.1 and 20.5 GB at 10, 20 and 30% of the first iteration, and
25.3 GB at its end with 20,880 violations; the peak, 28.4 GB, falls in the first
iterations, and the end is 0 violations after 33 min 39 s of routing. So the memory is
taken by the routing workers of the first iterations, not by the design, the guides or
pin access. Whether it is held by the allocator after the workers end (the figure
stays at 25 to 27 GB in the later iterations, whose workers are few) was not tested.

Equal databases from two runs
-----------------------------

Stage database hashes (first 20 hex digits, from the flow's step log) of release-d and r2:

.. list-table::
   :header-rows: 1

   * - database
     - release-d
     - r2
   * - ``1_synth``
     - ad375ef076f768c087c8
     - ad375ef076f768c087c8
   * - ``3_3_place_gp``
     - 21628a90e973549fdfeb
     - 21628a90e973549fdfeb
   * - ``4_1_cts``
     - 34a36e7fc4733742bb33
     - 34a36e7fc4733742bb33
   * - ``5_1_grt`` as global routing wrote it (``5_1_grt_raw``)
     - 4c624f05c535ab9d8208
     - 4c624f05c535ab9d8208
   * - ``5_1_grt`` canonical
     - 6ca895d4a752e1a306f6
     - 6ca895d4a752e1a306f6

Every stage is equal this time, also before the round trip, unlike the runs of
canonical-a, whose databases differed from global placement on; why the earlier runs
differed was not found. Detailed routing was not run in r2 (two routers do not fit the
machine's memory). Its track assignment in release-d: 38,895 vertical and 66,144
horizontal wires; the ECO stage's reroute repeated those counts. The router, run twice
from one database, repeated its track assignment in release-b.

Results
-------

* The terminal sort ahead of the router found nothing to sort (the canonical database
  is in order); the ECO stage's sort reconnected the supply nets' 189,334 terminals.
* Detailed routing ended with 0 violations. The V1 corner search found 2 corners on
  ``6_final`` (clock pins of ``_122350__clone1`` at 18.4 nm and ``_118749__clone1`` at
  20.6 nm); the ECO stage rerouted their nets without a pin retry, and the search found
  none on ``7_eco``.
* ``make views`` passed. ``signoff run`` passed every check but ``rebuilt``, which
  compared the views with the committed ones of release-b (0 of 9 equal): SIGNOFF FAIL
  on that item alone. The views were then committed (9e08cef) and ``signoff run
  --record`` was run on the same database at that commit (below).
* Every own check passed: clock report, Vt mix, critical slack, cycle bound, scan shift
  (16 chains of 617 to 692), X check and floorplan.
* 8,687 hold buffers at the clock tree stage, as in release-a.

The ``--record`` run
--------------------

``signoff run signoff/crimper_bpp.toml -j 8 --record --out build/signoff/record`` in the
clone at 9e08cef, on the same database, from 20:58 UTC: 968 s, peak 10.1 GB,
``SIGNOFF PASS crimper_bpp: 28 passed; not applicable: lock, frozen, antenna, levels,
faults, record``, ``rebuilt`` included (9 of 9). ``lock`` is not applicable in the
clone, which has no locked files beside it to compare. It wrote ``runs/signoff.csv``.

Figures of the database (the ``--record`` run and the own checks)::

   setup, func:   +41.5 ps at SS, +159.6 at TT, +216.0 at FF; shift +69.9 at SS
   hold, func:    +42.2 ps at SS, +27.9 at TT, +9.7 at FF
   core clock insertion 273.7 ps at SS, 188.0 ps at FF; skew 63.4 and 53.5 ps
   power 63.42 mW (memories 38.9), IR drop 1.43% (9.0 mV); SLVT 11.6% of cells
   cell area 12,729.5 um2, 90,126 placed cells, utilization 57.9%, wire 413,025 um
   mean clock arrival, func: core 224.3 / 174.1 / 148.1 ps, fabric 134.3 / 104.3 / 88.7 ps at SS / TT / FF
   mutants 29 of 30 and 19 of 20 killed; lines and branches 100%

Slack of the named groups, setup at SS / TT / FF and hold at SS / TT / FF, in ps:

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

What it leaves open
-------------------

Release 1.0 needs a fresh clone of a commit with these views to run ``make signoff``
unattended to SIGNOFF PASS, ``rebuilt`` included, and then ``signoff run --release``.
release-d itself does not count: it was restarted after the ``read`` step's stop, on
its kept stages. That the router gives equal routing from equal canonical databases
rests on release-b's repeated track assignment and on r2's equal databases; only the
release run shows it in full.

Models in arc order
-------------------

After run release-e (its record), ``make views`` ran again in this clone at commit
4ef053e, on the same database, with the timing models' ``timing()`` groups put in
order: 212 s, PASS; the six models were committed (7eb1fa1), the LEF and SDCs were
unchanged. ``signoff run --record -j 6`` at 7eb1fa1, from 23:48 UTC beside release-e's
last parts: 1,308 s, ``SIGNOFF PASS crimper_bpp: 28 passed`` (``rebuilt`` 9 of 9), with
``runs/signoff.csv`` unchanged.
