Crimper-BPP runs
================

One line per run of the flow. Slacks are at SS (setup) and FF (hold) from the flow's own
reports, in ps, with estimated parasitics before routing. Area is standard-cell area
without macros. A run that decided something has a record beside this file.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area um2
     - record
   * - synth-l4
     - 8b40135
     - synthesis, four lanes
     -
     -
     -
     -
     -
     - 16,416
     - `synth-l4`_
   * - place-l4
     - 8b40135
     - detailed placement, four lanes
     - +34.3
     - 0
     - -10.8
     - 0 (global route estimate)
     -
     - 16,339 (synthesized)
     - `place-l4`_
   * - cts-l4
     - 8b40135
     - clock tree, four lanes, stopped before repair
     - -360.6
     - -15,414
     -
     -
     -
     -
     - `cts-l4`_
   * - synth-l3, place-l3
     - c32ec43
     - global placement, three lanes (``make ci-place LANES=3``)
     - +21.6
     - 0
     - -10.2
     -
     -
     - 11,668 (synthesized, flops at scan size)
     - `synth-l3`_
   * - place-l3b
     - 7463c30
     - detailed placement, three lanes, clock-tree hooks in
     - +3.9
     - 0
     - -9.7
     -
     -
     - 11,548 (53.5%)
     - `route-l3`_
   * - cts-l3
     - 7463c30
     - clock tree and repair (flow SDC before 0111c64)
     - -143.4
     - -10,587
     - +18.4
     -
     -
     -
     - `route-l3`_
   * - grt-l3
     - 7463c30
     - global route (flow SDC before 0111c64; -23.3 and -209 re-timed after it)
     - -152.5
     - -4,474
     - +19.7
     - 0
     -
     - 12,914 (58.5%)
     - `route-l3`_
   * - route-l3
     - 7463c30
     - detailed route, fill, GDS; func SDC on the extracted layout
     - +40.8 (SS)
     - 0
     - +2.3 (FF)
     - 0
     - 0
     - 12,914 (58%)
     - `route-l3`_
   * - signoff-l3
     - 7c4751b
     - whole sign-off run on route-l3: 26 checks pass, rtl and electrical fail
     - +40.4 (SS)
     - 0
     - +2.3 (FF)
     - 0
     - 0 beyond stock
     - 12,782 (58.5%)
     - `signoff-l3`_
   * - signoff-rtl
     - 8c1f5be
     - ``signoff run --only rtl`` on route-l3 with the ``[[retimed]]`` entry: passes
     -
     -
     -
     -
     -
     -
     - `signoff-l3`_
   * - eco-l3
     - 591aad0
     - ECO on route-l3: scan port buffers, scan_en split, rerouted (``7_eco``)
     -
     -
     -
     -
     - 0
     -
     - `eco-l3`_
   * - signoff-l3-eco
     - 591aad0
     - whole sign-off run on eco-l3: SIGNOFF PASS
     - +40.7 (SS)
     - 0
     - +3.9 (FF)
     - 0
     - 0 beyond stock
     - 12,784 (58.5%)
     - `signoff-l3-eco`_
   * - clean-l3
     - 3188052, f29cfc7
     - ``make signoff`` in a clean clone to 6_final; ECO, views, whole sign-off and own
       checks at f29cfc7; ``--record`` run: SIGNOFF PASS
     - +34.5 (SS)
     - 0
     - +5.9 (FF)
     - 0
     - 0 beyond stock
     - 12,787 (58.5%)
     - `clean-l3`_
   * - clean-l3b
     - f29cfc7, 031e85f
     - ``make signoff`` in a clean clone; restarted at detailed routing after the machine
       ran out of memory; whole sign-off: SIGNOFF PASS
     - +32.7 (SS)
     - 0
     - +6.1 (FF)
     - 0
     - 0 beyond stock
     - 12,787 (58.5%)
     - `clean-l3b`_
   * - cts-order
     - 23eb7b3 with uncommitted changes
     - clock tree on clean-l3's placement, four variants; the last (D) kept and taken
       through global route
     - +0.4
     - 0
     - +17.0 (clock tree)
     - 0
     -
     - 12,557
     - `cts-order`_
   * - floor-l3
     - 23eb7b3 and changes
     - placement, packed and spread memory rows on the 1.2:1 die
     - +51.1 and +73.9 (SS)
     - 0
     -
     - 95 and 187 tiles (placer's estimate)
     -
     - 11,565 and 11,571
     - `floor-l3`_
   * - rebuild-l3
     - ed018ca, 7fe22f5
     - ``make signoff`` in a clean clone, unattended, to views; sign-off at 7fe22f5 on the
       same database: SIGNOFF FAIL (structure, constrained, record; backwards ``scan_in``
       buffers)
     - +43.8 (SS)
     - 0
     - +6.9 (FF)
     - 0
     - 0 beyond stock
     - 12,725 (57.9%)
     - `rebuild-l3`_
   * - rebuild-l3b
     - 2ee7976
     - ``make signoff`` in a clean clone, unattended: SIGNOFF FAIL (drc: one V1 corner
       marker; record)
     - +44.7 (SS)
     - 0
     - +9.8 (FF)
     - 0
     - 1 (V1.S.2)
     - 12,730 (57.9%)
     - `rebuild-l3b`_
   * - rebuild-l3c
     - 8f5b192
     - ``make signoff`` in a clean clone, unattended: ECO stage left one V1 corner;
       SIGNOFF FAIL (record, rebuilt)
     - +43.5 (SS)
     - 0
     - +9.7 (FF)
     - 0
     - 0 in the sampled windows; 1 V1 corner by the ECO's search
     - 12,730 (57.9%)
     - `rebuild-l3c`_
   * - eco-l3c
     - ea5d5fc
     - ECO stage on rebuild-l3c's routed database, views, ``--record`` sign-off run:
       SIGNOFF PASS
     - +43.3 (SS)
     - 0
     - +9.7 (FF)
     - 0
     - 0 beyond stock; no V1 corner
     - 12,730 (57.9%)
     - `rebuild-l3c`_
   * - release-a
     - 5059f52
     - ``make signoff`` in a clean clone, unattended and alone: the ECO stage stopped
       (DRT-1231, then the retry found no pin); views, sign-off and own checks failed
       for want of its database
     - +32.6 (SS)
     - 0
     - +9.3 (FF)
     - 0
     - not run
     - 12,730 (57.9%)
     - `release-a`_
   * - release-a-eco
     - a1d6143
     - ECO stage on release-a's routed database with the pin retry, views, sign-off run,
       own checks, outside ``make signoff``: SIGNOFF FAIL (rebuilt only: the views differ from the
       committed ones); every own check passes
     - +43.4 (SS)
     - 0
     - +8.3 (FF)
     - 0
     - 0 beyond stock; no V1 corner
     - 12,730 (57.9%)
     - `release-a`_
   * - router-repeat
     - 8f5b192, 5059f52
     - detailed routing again from the global-route databases of rebuild-l3c and
       release-a, side by side, stopped in the first iteration: each repeated its own
       run's track assignment
     -
     -
     -
     -
     -
     -
     - `release-b`_
   * - release-b
     - db67e10
     - the stages of ``make signoff`` from detailed routing on, on release-a's global-route
       database, with the nets' terminals sorted: SIGNOFF FAIL (rebuilt only, against the
       views of eco-l3c); its views committed, ``--record`` SIGNOFF PASS; every own check
       passes
     - +42.9 (SS)
     - 0
     - +9.9 (FF)
     - 0
     - 0 beyond stock; no V1 corner
     - 12,730 (57.9%)
     - `release-b`_
   * - release-c
     - 3cf1d15
     - ``make signoff`` in a clean clone, started with too little of its session left to
       end; compared through global routing: after the terminal sort its database
       writes the DEF that release-b routed
     -
     -
     -
     -
     -
     -
     - `release-b`_
   * - canonical-a
     - 12ffc3c, 363f846
     - two clean clones to global routing, then the DEF round trip: raw databases differ
       from global placement on, canonical ones equal in bytes; detailed routing crashed
       on the canonical database
     -
     -
     -
     -
     -
     -
     - `canonical-a`_
   * - canonical-b
     - 2422cac, 52e5bff, 942a60d
     - the flow's gcd design: the one-session round trip reproduced the router's crash, a
       new session for the read step routes; on crimper_bpp the library check found the
       memories' clk typed CLOCK by the flow
     -
     -
     -
     -
     -
     -
     - `canonical-b`_
   * - release-d
     - 52e5bff, 942a60d
     - ``make signoff`` in a clean clone, alone, through global routing; then, with the
       signal-type fix, the parts after ``flow-clean`` on the kept stages: SIGNOFF FAIL
       (rebuilt only, against release-b's views); its views committed (9e08cef),
       ``--record`` SIGNOFF PASS, again at 7eb1fa1 with the models in arc order; every own
       check passes
     - +41.5 (SS)
     - 0
     - +9.7 (FF)
     - 0
     - 0 beyond stock; no V1 corner
     - 12,730 (57.9%)
     - `release-d`_
   * - release-e
     - 435f26d
     - ``make signoff`` in a clean clone, unattended and alone, 2 h 8 min: canonical, routed
       and ECO databases equal to release-d's; SIGNOFF FAIL on rebuilt alone (two shift
       models list one input's arcs in the other order); every own check passes
     - +41.5 (SS)
     - 0
     - +9.7 (FF)
     - 0
     - 0 beyond stock; no V1 corner
     - 12,730 (57.9%)
     - `release-e`_
   * - r2
     - 942a60d
     - ``make canonical`` in a second clean clone, beside release-d's ECO stage: every
       stage database and the canonical global-route database equal to release-d's
     -
     -
     -
     -
     -
     -
     - `release-d`_
   * - release-f
     - 3c1d30a
     - release 1.0: ``make signoff`` in a clean clone, unattended and alone, 2 h 4 min,
       SIGNOFF PASS with ``rebuilt`` and every own check; ``--release`` PASS; canonical,
       routed and ECO databases equal to release-d's
     - +41.5 (SS)
     - 0
     - +9.7 (FF)
     - 0
     - 0 beyond stock; no V1 corner
     - 12,730 (57.9%)
     - `release-f`_
   * - release-g
     - 85440fe
     - ``make signoff`` in a clean clone, unattended and alone, 1 h 57 min, with the
       routing layer range kept in the canonical database: SIGNOFF PASS with ``rebuilt``
       and every own check; ``--release`` PASS; routed, final and ECO databases write
       release-f's DEF, ECO database equal in bytes
     - +41.5 (SS)
     - 0
     - +9.7 (FF)
     - 0
     - 0 beyond stock; no V1 corner
     - 12,730 (57.9%)
     - `release-g`_
   * - drt-memory
     - 3c1d30a
     - detailed routing alone, from release-e's canonical global-route database, under
       jemalloc: routed database equal to release-f's, peak 25.6 GB against 28.5 GB,
       2,599 s against 2,185 s, not adopted; a trial with two glibc arenas was stopped
       in pin access
     -
     -
     -
     -
     - 0 (router)
     -
     - `drt-memory`_
   * - drt-t4
     - 3c1d30a
     - detailed routing of the same database at 4 threads, two iterations: equal
       violation counts, peak 27.2 GB against 28.5 GB at 8 threads, each iteration
       more than twice as long; the router's four batches a die set the peak
     -
     -
     -
     -
     - 2,402 (router, after two iterations)
     -
     - `drt-memory`_
   * - drt-t14
     - 3c1d30a
     - detailed routing of the same database at 14 threads: routed database equal to
       release-f's, 20 min 8 s against 30 min 52 s, peak 30.1 GB against 28.5 GB; not
       adopted
     -
     -
     -
     -
     - 0 (router)
     -
     - `drt-memory`_
   * - drt-layers
     - 3c1d30a
     - detailed routing of release-e's canonical global-route database with the block's
       routing layers set back to M2-M7 (clock M4-M7), equal in bytes to what 85440fe
       writes; stopped at half of the first iteration: same violation counts and memory
       as release-e and release-f
     -
     -
     -
     -
     - 3,251 (router, at 30% of the first iteration)
     -
     - `drt-memory`_, `canonical-c`_
   * - drt-tracks
     - 3c1d30a
     - as drt-layers, with no tracks above M7; stopped at half of the first iteration:
       about 4% less memory at each mark
     -
     -
     -
     -
     - 3,263 (router, at 30% of the first iteration)
     -
     - `drt-memory`_
   * - drt-grid
     - 3c1d30a
     - as drt-tracks, with M5-M7 tracks on the 36 nm grid: 20 port nets found no path;
       memory as in drt-tracks until then
     -
     -
     -
     -
     - (failed)
     -
     - `drt-memory`_
   * - canonical-c
     - 3c1d30a, 85440fe
     - release-e's raw and canonical global-route databases compared attribute by
       attribute: routing layer range and access points lost; the extended check seen
       failing without the restore and passing with it
     -
     -
     -
     -
     -
     -
     - `canonical-c`_
   * - p1
     - 3c1d30a
     - global placement again from release-f's database before it: placement, order
       and identifiers equal to release-d's and release-f's, 54 to 139 bytes of internal
       identifiers differ
     -
     -
     -
     -
     -
     -
     - `place-bytes`_
   * - drc-draws
     - 85440fe
     - the sign-off drc check alone on release-g's GDS with seeds 2 to 24: every draw
       passes, 258 of the 304 windows checked in all; the flow's deck on the whole die
       with its metal and via rules alone: markers only in stock rules; with every rule
       it did not finish
     -
     -
     -
     -
     - 0 beyond stock in every draw
     -
     - `drc-draws`_
   * - hold-margin
     - 0167ef4
     - release 1.0's flow again to the final database: hold slack of the 8,009
       endpoints behind hold buffers at the clock tree stage and routed, by class; the
       hold margin set to 7.04 ps from it; the ECO's hold repair tried at 15 ps and its
       check seen failing
     - +42.7
     -
     - +9.7
     -
     -
     - 12,862 at global routing
     - `hold-margin`_
   * - hold-a
     - 821404c
     - the flow with the 7.04 ps hold margin from the clock tree stage to the ECO
       stage, on hold-margin's placement: 1,673 hold buffers in the routed database
       (8,856 before), none needed after routing; ECO check corrected for shift;
       sign-off slack passed
     - +35.7
     -
     - +2.6
     -
     -
     - 12,338 at global routing
     - `hold-a`_
   * - composer-a
     - a47b634
     - the repaired message composer from synthesis to sign-off: no overflow, 0 DRC
       after routing, 10 hold buffers at memory pins in the ECO; sign-off failed
       equivalence, because the scan reorder moved a functional load of lane 1 with
       chain 3's tail
     - +24.4
     -
     - +2.6
     - 0
     - 0
     - 12,201
     - `composer-a`_
   * - composer-b
     - fc38322
     - the mended scan reorder, from the clock tree stage on composer-a's placement at
       14 threads: 8 hold buffers at memory pins in the ECO; SIGNOFF PASS with every own
       check at 693a4c1
     - +20.3
     -
     - +2.7
     - 0
     - 0
     - 12,201
     - `composer-b`_
   * - clean-a
     - 88bdcf0
     - a fresh clone's unattended make signoff at 8 threads: databases from global routing
       on and views equal in bytes to composer-b's; SIGNOFF PASS with every own check
     - +20.3
     -
     - +2.7
     - 0
     - 0
     - 12,201
     - `clean-a`_

The flow scripts of the four-lane runs were those committed in c32ec43, then still being
written. The four-lane runs were trials for the sizing decision and the floorplan.

.. _synth-l4: synth-l4.rst
.. _place-l4: place-l4.rst
.. _cts-l4: cts-l4.rst
.. _synth-l3: synth-l3.rst
.. _route-l3: route-l3.rst
.. _signoff-l3: signoff-l3.rst
.. _eco-l3: eco-l3.rst
.. _signoff-l3-eco: signoff-l3-eco.rst
.. _clean-l3: clean-l3.rst
.. _clean-l3b: clean-l3b.rst
.. _floor-l3: floor-l3.rst
.. _cts-order: cts-order.rst
.. _rebuild-l3: rebuild-l3.rst
.. _rebuild-l3b: rebuild-l3b.rst
.. _rebuild-l3c: rebuild-l3c.rst
.. _release-a: release-a.rst
.. _release-b: release-b.rst
.. _canonical-a: canonical-a.rst
.. _canonical-b: canonical-b.rst
.. _release-d: release-d.rst
.. _release-e: release-e.rst
.. _release-f: release-f.rst
.. _drt-memory: drt-memory.rst
.. _place-bytes: place-bytes.rst
.. _canonical-c: canonical-c.rst
.. _release-g: release-g.rst
.. _drc-draws: drc-draws.rst
.. _hold-margin: hold-margin.rst
.. _hold-a: hold-a.rst
.. _composer-a: composer-a.rst
.. _composer-b: composer-b.rst
.. _clean-a: clean-a.rst

RTL freeze
----------

The RTL was frozen at commit bfcf8be (LANES = 3). The only change since is the message
composer of commit a47b634, for a failing case in which ERRORs were dropped while the
output FIFO had room (Crimper-BPP design review, section Review of the message
composer, rows M1 and M2), and a comment in it in ff6b355.
It added 269 synthesized cells (83,388 in run composer-a against release 1.0's 83,119),
and the outline stays. The three-lane synthesis of ``synth-l3`` gives 10,954 um2 of standard cells
before scan and 11,668 um2 with every flop at its scan size. With the nine memories
(3,160 um2) at 54% utilization and 1.2:1 on the die, that is a die of 186.948 x 155.790 um
(core 182.628 x 151.470 um), which ``flow/config.mk`` fixes since run ``floor-l3``. From
commit 7c4751b to then, the ratio was applied to the core, which gave a core of 181.548 x
151.470 um and a die of 185.868 x 155.790 um. An RTL change
from here needs a reason from a report, a review or a failing test.
