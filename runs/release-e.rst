release-e: a fresh clone's unattended make signoff, equal to release-d but for the order of two models' arcs
=========================================================================================================

A fresh clone of commit 435f26d, which holds the views of release-d, ran ``make signoff``
from 21:55 UTC on 2026-12-22, ``FLOW_CORES`` = 8, unattended and alone, then ``signoff run
--release``. The clone lay beside the repository's own checkout, so the ``lock`` check
ran too.

What it gave
------------

* ``make signoff`` ended by itself after 7,687 s (2 h 8 min), peak 30.4 GB: ``make final``
  4,518 s (peak 29.0 GB; detailed routing 2,432 s at 28.4 GB), ``make eco-fix`` 1,434 s
  (30.4 GB), ``make views`` 200 s, ``signoff run`` 997 s, ``make own-checks`` 538 s.
* Stage databases: equal to release-d's through ``3_2_place_iop``; from ``3_3_place_gp``
  to the raw ``5_1_grt`` they differ in bytes (``5_1_grt``: cf4a34d4bb8a220d5543 against
  4c624f05c535ab9d8208), as in canonical-a. The canonical global-route database is equal
  to release-d's (6ca895d4a752e1a306f6), and so is all that follows: detailed routing
  (track assignment 38,895 and 66,144 wires, 20,880 violations after the first
  iteration, 5_2_route f0d512a2b1fd2d6b2b27), ``6_final`` (270fb20b96d8ee26621b), the same
  two V1 corners, and the ECO stage's ``7_eco.odb`` (6a686f04814be71997a3), each equal in
  bytes.
* ``signoff run``: every check passed but ``rebuilt`` (29 passed; SIGNOFF FAIL). Seven of
  the nine committed views were equal to the built ones; the shift-mode SS and TT models
  differ in 18 entries, all of one kind: ``core_rst_n`` has setup and hold arcs against
  ``fab_clk`` and against ``core_clk``, and ``write_timing_model`` listed the two clocks'
  ``timing()`` groups the other way round, with the same values. So the difference lies
  in the model writer's order, from one database, not in the design.
* Every own check passed (clock report, Vt mix, critical slack, cycle bound, scan shift,
  X check, floorplan).
* ``signoff run --release -j 8`` on the same database, from 00:03 UTC on 2026-12-23:
  1,144 s, ``SIGNOFF FAIL crimper_bpp (not signed off): 29 passed; failed: rebuilt``, with
  the same 18 entries; no other check failed under the release bars.

The change that followed
------------------------

``flow/views/liberty_order.tcl`` (commit 4ef053e), called by ``flow/views/model.tcl``, puts
the ``timing()`` groups of each Liberty group in order of their text, where they stood;
it fails on text whose groups do not balance. Applied to the committed and the built
models of release-e, all six pairs are equal. ``make views`` at 4ef053e on release-d's
database wrote the same six ordered models, and they are the committed ones since commit
7eb1fa1. A test (``tests/test_liberty_order.py``, in ``make model-test``) checks that
either order gives one text, that nothing else moves, and that unbalanced text fails.

Whether ``write_timing_model`` orders other views' groups differently in other runs is
not known beyond these two runs; the LEF and both hand-off SDCs were equal.
