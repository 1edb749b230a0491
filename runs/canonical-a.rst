Run canonical-a
===============

Commits 12ffc3c (stages up to global routing) and 363f846 (``make canonical``), two
clean clones side by side, ``FLOW_CORES`` = 8, on 2026-12-22.

What was run
------------

* Clone r1 ran ``make grt`` (synthesis to global routing): 3,769 s, peak 3.0 GB.
* Clone r2 ran the same, started an hour later beside r1's later steps.
* The flow's step log gives the first 20 hex digits of each stage's database hash. Both
  runs are equal through ``3_2_place_iop`` and differ from ``3_3_place_gp`` on
  (r1: c83c4f3fb4d6fd502e51, r2: 8a418e4cbc077771f78c), and at ``5_1_grt``
  (bc18c7c2f9f547d113d0 against 6255dff2f734634a23e3).
* ``make canonical`` (``flow/canonical_db.tcl``) on each: 24 to 28 s, peak 1.2 GB.
  The two canonical databases are equal byte for byte, and so are the DEF and guide files
  that each wrote (25,147,432 and 24,755,747 bytes).
* The script's first version failed its own round-trip check on r1's database: eight
  block properties lost (bus bit order, repair limits) and each net's guides read back in
  reverse order. Both are handled now, and the check passes.

What failed
-----------

* Detailed routing from the canonical database (r1, ``make final``) crashed in 38 s with
  signal 11 in ``dbMPin::getPinAccess`` called from the router's design reader.
  Clearing every master pin's pin access lists before the round trip (4,055 lists) did
  not stop the crash: a plain ``detailed_route`` on that database crashed the same way.
  The cause was not found.
* So ``route`` and ``final`` do not call ``canonical``; the target can be run on its own.
  Detailed routing, the ECO stage, the views, the sign-off run and the own checks were not
  run in this session.

What it shows
-------------

Two clean runs of one commit give global-route databases that differ in bytes but
become equal after the DEF round trip. Whether the router would repeat itself from such a
database is not shown, since it crashes on it.
