Run canonical-c: the routing layer range through the canonical round trip
=========================================================================

What was read
-------------

Every ``dbBlock`` method that takes no argument was called on release-e's global-route
database as global routing wrote it (``5_1_grt_raw.odb``) and on its canonical form
(``5_1_grt.odb``, equal in bytes to release-f's), commit 3c1d30a, on 2026-12-23. Objects
were compared by count and scalars by value. They differ in three things:

.. list-table::
   :header-rows: 1

   * - attribute
     - as global routing wrote it
     - canonical form
   * - signal routing layers (``getMinRoutingLayer``, ``getMaxRoutingLayer``)
     - 2, 7 (M2 to M7)
     - 2, 10 (M2 to Pad)
   * - clock routing layers (``getMinLayerForClock``, ``getMaxLayerForClock``)
     - 4, 7 (M4 to M7)
     - -1, -2 (none set)
   * - the block's access points (``getAccessPoints``)
     - 15,473
     - none

DEF carries none of the three, and the round-trip check of ``canonical_db.tcl`` compared
none of them, so the check's "nothing lost" did not cover them.

Which step reads them: ``detailed_route`` stops with DRT-0509 or DRT-0510 when given
``-bottom_routing_layer`` or ``-top_routing_layer`` and says to use
``set_routing_layers`` instead (read from the command's Tcl body), and
``set_routing_layers`` writes the block's range (``flow/grt_pre.tcl`` sets signal M2 to
M7 and clock M4 to M7 before global routing). The routed database of release-f holds
2 and 10, its final database too, and its ECO database 2 and 7, since the ECO stage
sources the global-route hook before its reroute. So the router of every run from the
canonical database on (release-d, release-e, release-f and the trials of run record
drt-memory before drt-layers) ran with the signal range up to
Pad, and the ECO reroute with M2 to M7. The guides hold no M8, M9 or Pad segment, and
release-f's router and ECO logs give 0 um of wire on M8, M9 and Pad.

The block's access points, which the flow's ``pin_access`` step writes before global
routing (268 s in release-e), are not restored: the router computes its pin access again
from the canonical database in every run (its log: 54,957 instance groups, then
``Complete pin access``, about 4.5 minutes). Whether any other step reads them was not
looked into.

The fix
-------

Commit 85440fe saves the four layer numbers in the ``write`` step, sets them again in
the ``read`` step, and adds a line ``routing_layers signal MIN MAX clock MIN MAX`` to the
private state that the check compares.

* Seen failing: a copy of the new script without the four setter lines, run as the flow's
  ``canonical`` target runs it on release-e's ``5_1_grt_raw.odb`` in a scratch folder,
  stopped with::

    canonical_db: private state lost: routing_layers signal 2 7 clock 4 7
    canonical_db: private state new: routing_layers signal 2 10 clock -1 -2
    Error: canonical_bad.tcl, 372 canonical_db: the round trip through DEF changed the database (2 differences)

* The script of 85440fe on the same database passed (routing layers 2 7 4 7 restored;
  DEF, guides, 17 other attributes and 5,360 library lines equal). Its canonical database
  (sha256 165dbec2d6c285b171b3...) equals in bytes release-e's canonical database with the
  four numbers set by ``odb`` in a session of its own, which the trial ``drt-layers``
  routed (run record drt-memory): through half of the router's first iteration it gave
  the same violation counts as release-e and release-f (0, 0, 3,251, 3,251, 3,251) and
  the same memory within the spread between those two runs.

In the flow
-----------

A fresh clone of 85440fe ran ``make signoff`` (run release-g): its canonical database is
the one above (165dbec2d6c285b171b3), its ``read`` step restored the range ``2 7 4 7``,
and the router gave the same violation counts as release-f after every tenth of every
iteration. The DEF written from its routed, final and ECO databases equals release-f's,
so with the range up to Pad the router had put no wire above M7 and the fix changes no
routed shape of this block; ``make signoff`` and ``--release`` passed.

What was not run: a design whose router would use M8 or M9 with the range up to Pad;
a search for other attributes that neither DEF nor the check carries, beyond the block's
own getters read above.
