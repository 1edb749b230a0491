Run canonical-b
===============

Commit 2422cac (the one-session ``canonical_db.tcl``) and commit 52e5bff (two sessions),
on the flow's own ``gcd`` design for the ASAP7 platform, ``NUM_CORES`` = 4, on
2026-12-22; then commit 942a60d on ``crimper_bpp``, in the clone of run release-d.

What was run
------------

* ``gcd`` from Verilog to ``5_1_grt`` in a folder outside the repository (about 2 min).
* The one-session script of 2422cac on that global-route database: its round-trip check
  failed, since ``gcd``'s instances carry source-line properties that it did not copy
  (128 differences); with that error turned into a message in a scratch copy, it wrote
  the canonical database.
* ``make 5_2_route`` from that database: signal 11 after 3.6 s in
  ``odb::dbMPin::getPinAccess``, called from ``drt::io::Parser::setAccessPoints`` in the
  router's ``readDesign``, the same trace as on ``crimper_bpp`` in run canonical-a. So the
  crash does not depend on the design: it follows from reading the DEF into the database
  whose chip was destroyed in the same session.
* The DEF and guides that script wrote, read in a new ``openroad`` session after the
  technology and cell LEFs, written as a database: ``make 5_2_route`` from it ended with
  rc 0 in 34 s.
* The two-session script of 52e5bff (steps ``write`` and ``read``) on the same
  global-route database: the round-trip check passes (6 block properties, 64 instances and
  nets with properties and 5 global connection rules restored; DEF, guides, 139 other
  attributes and 1,781 library lines equal), and ``make 5_2_route`` from its database
  ended with rc 0 in 47 s.
* The library part of the check, seen failing: the ``read`` step with
  ``ADDITIONAL_LEFS`` set to ``fakeram7_256x32``'s LEF reported the memory's master, pins
  and obstructions as new lines and wrote no database. (Its first attempt, with a
  different cell LEF as ``SC_LEF``, stopped earlier, in the DEF reader, on missing
  masters.)

On crimper_bpp
--------------

* ``make signoff`` in a fresh clone of 52e5bff (run release-d) stopped in the ``read``
  step: the library check found ``fakeram7_256x32/clk`` typed CLOCK in the global-route
  database and SIGNAL as its LEF gives it. The flow's databases carry CLOCK from
  ``2_1_floorplan`` on (read with ``getSigType`` in ``2_1_floorplan``,
  ``2_2_floorplan_macro``, ``3_3_place_gp``, ``4_1_cts`` and ``5_1_grt``). So the check
  failed on a real difference, which the one-session script could not have seen.
* 942a60d saves every master terminal's signal type in the ``write`` step and sets the
  saved type after the LEFs in the ``read`` step. On the same global-route database the
  ``read`` step then retyped one terminal (``fakeram7_256x32/clk``), restored 6 soft
  blockages, 8 block properties and 2 global connection rules, and its check passed;
  the two steps took 22 s.

What it shows
-------------

The router's crash came from the one-session round trip, not from the design or from the
canonical DEF. ``route`` and ``final`` call ``canonical`` again, with the read step in a
new session. Whether two clean runs of ``crimper_bpp`` now route alike is left to the
runs that follow (release-d and the release run).
