release-g: make signoff with the routing layer range kept in the canonical database
====================================================================================

A fresh clone of commit 85440fe (``canonical_db.tcl`` keeps the block's routing layer
range, run record canonical-c) ran ``make signoff`` from 09:18 UTC on 2026-12-23,
``FLOW_CORES`` = 8, unattended and alone on the machine but for ``openroad`` sessions of
about 3 GB that wrote DEF files from this run's and release-f's databases for the
comparison below, after its detailed routing had ended. Then ``signoff run
signoff/crimper_bpp.toml -j 8 --release`` and ``signoff run --record -j 8`` ran on the
same database. Release 1.0 stays commit 3c1d30a (run release-f); this run shows that the
corrected flow rebuilds the same block.

What it gave
------------

* ``make signoff`` ended by itself after 7,047 s (1 h 57 min) with ``PASS make signoff``:
  ``SIGNOFF PASS crimper_bpp: 30 passed; not applicable: frozen, antenna, levels,
  faults``, ``rebuilt`` 9 of 9, and every own check passing (clock report, Vt mix,
  critical slack, cycle bound, scan shift, X check, floorplan). The own checks' reports
  of clock and slack at SS, TT and FF equal release-f's line for line, but for the
  clone's path.
* ``signoff run --release -j 8``, from 11:15 UTC: ``SIGNOFF PASS crimper_bpp: 30 passed;
  not applicable: frozen, antenna, levels, faults``, with the recorded figures of
  release-f (setup 0.041548 ns, hold 0.009671 ns, power 63.419 mW, wire 4.1302e+05 um,
  42,086 timed endpoints).
* ``signoff run --record -j 8`` afterwards, from 11:31 UTC, alone: 882 s, ``SIGNOFF PASS
  crimper_bpp: 29 passed; not applicable: frozen, antenna, levels, faults, record``. The
  ``runs/signoff.csv`` that it wrote in the clone equals the committed one.
* The canonical global-route database (SHA-256 165dbec2d6c285b171b3) holds signal layers
  2 to 7 and clock layers 4 to 7, and equals in bytes the database that the trial
  ``drt-layers`` routed (run record drt-memory). The databases after it differ in bytes
  from release-f's by those numbers, but the DEF written from the routed, final and ECO
  databases of the two runs is equal byte for byte; the ECO database (a0b84ebc4dd0d6d0cf99)
  equals release-f's in bytes, since the ECO stage sets the range itself. The router
  gave the same violation counts after every tenth of every iteration (20,880 after the
  first, 0 at the end) and 413,026 um of wire.
* Views: the LEF, the netlist, the six timing models, the six arrival tables and the two
  hand-off SDCs equal release-f's in bytes; the GDS equals it in every record but the
  two date records, and the SPEF files but for their ``*DATE`` line.

So keeping the layer range changes no routed shape here: the router put no wire above
M7 with the range up to Pad either.

Stage times and memory
----------------------

From the flow's step logs and ``build/signoff_times.txt``:

.. list-table::
   :header-rows: 1

   * - part
     - time (s)
     - peak memory (MB)
   * - synthesis (``1_1`` to ``1_synth``)
     - 181
     - 919
   * - floorplan (``2_1`` to ``2_4``)
     - 92
     - 1,131
   * - placement (``3_1`` to ``3_5``)
     - 452
     - 1,880
   * - clock tree (``4_1_cts``)
     - 367
     - 2,118
   * - global routing (``5_1_grt``)
     - 571
     - 2,985
   * - detailed routing (``5_2_route``)
     - 2,305
     - 28,171
   * - fill, final report and merge (``5_3`` to ``6_report``)
     - 274
     - 3,066
   * - ``make final`` in all, ``make canonical`` included
     - 4,288
     - 28,171
   * - ``make eco-fix`` (V1 corner search, reroute, GDS)
     - 1,304
     - 29,770
   * - ``make views``
     - 179
     - 1,551
   * - ``signoff run`` (``-j 8``)
     - 873
     - 9,823
   * - ``make own-checks``
     - 403
     - 1,580
   * - ``make signoff`` in all
     - 7,047
     - 29,770

The peaks are the router's own where it routes, and otherwise the largest process as GNU
``time`` gives it. Detailed routing took 1.9 GB after pin access, 3.4 GB after track
assignment, 25.5 GB at the end of its first iteration and 28.2 GB at its peak, against
2.0, 3.8, 25.2 and 28.5 GB in release-f: the spread between two runs, not a saving
(run record drt-memory).
