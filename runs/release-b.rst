release-b: the routing repeats from the same database; terminal order fixed ahead of the router
================================================================================================

``release-a`` and ``rebuild-l3c`` ran the same flow on one machine and parted at the
detailed router's track assignment. This record finds where their databases differ,
shows that the router repeats its track assignment from the same database, fixes the
difference ahead of the router (commit db67e10), and routes ``release-a``'s global-route
database again with it, through every later stage of ``make signoff`` (run
``release-b``). Its views are the committed ones from then on.

Where the two databases part
----------------------------

Each stage's database of the two runs (clones of 5059f52 and 8f5b192, whose flow files
are the same up to the ECO stage) was compared byte for byte, and written as DEF by
``write_def`` and compared as text:

.. list-table::
   :header-rows: 1

   * - database
     - bytes
     - DEF
   * - ``1_synth`` to ``3_2_place_iop``
     - equal
     - not written (bytes equal)
   * - ``3_3_place_gp``, ``3_4_place_resized``, ``3_5_place_dp``
     - differ
     - equal
   * - ``4_1_cts``, ``5_1_grt``
     - differ
     - differ in the supply nets only
   * - ``route.guide`` (global routing's guides)
     - equal
     -

In ``5_1_grt`` the nets VDD and VSS list the same 135,816 and 136,401 terminals, but 16
of them, at positions 1,265 to 1,280, in another order: nine clock-gate enable drivers
(``_090012__enable`` to ``_090017__enable``, ``_104415__enable`` to ``_104417__enable``)
and seven repair buffers (``max_cap6506``, ``max_cap6507``, ``load_slew6508``,
``wire6509`` to ``wire6512``), all of the clock tree stage. Every component, every
signal net and every guide is equal. Which command of the clock tree stage puts the 16
in another order was not traced. The bytes of the placement databases differ where
their DEFs do not; what differs there was not found.

The router repeats from the same database
-----------------------------------------

Two copies of the detailed routing stage (``do-5_2_route``, 8 threads, the flow of each
run's own clone), one from each run's ``5_1_grt``, ran side by side from 01:08 UTC on
2026-12-22. Each repeated the track assignment of its own run exactly::

   from rebuild-l3c's 5_1_grt: Done with 38881 vertical wires in 7 frboxes and 66489 horizontal wires in 6 frboxes.
   from release-a's 5_1_grt:   Done with 38926 vertical wires in 7 frboxes and 66484 horizontal wires in 6 frboxes.

Both were stopped in their first iteration, since two routers do not fit the machine's
memory at once (each grows past 20 GB there); the copy from ``rebuild-l3c``'s database
had then met the same 3,248 violations at 30 and 40% of the die as ``rebuild-l3c``. So
track assignment repeats from one database at a fixed thread count; the later
iterations of the two copies were not compared in full.

The change
----------

``flow/net_order.tcl`` (commit db67e10) puts the terminals of the supply nets, and of
every signal net without wiring, in order of instance and terminal name. It runs ahead
of detailed routing (``PRE_DETAIL_ROUTE_TCL``, ``flow/drt_pre.tcl``) and ahead of the ECO
stage's reroute, where the routed nets keep their order. On the two ``5_1_grt``
databases it reconnects 475,749 terminals of 84,945 nets in 9 to 12 seconds, and the two
sorted databases write equal DEFs. Whether the two then route alike was not run, for
the memory reason above; a fresh clone's ``make signoff`` of a commit whose views are
those of ``release-b`` shows it, since its ``[[rebuilt]]`` check compares them.

release-b
---------

The stages of ``make signoff`` from detailed routing on, in the clone of ``release-a``,
checked out at commit db67e10, on ``release-a``'s ``5_1_grt`` (its routed and later
databases moved aside), from 01:25 UTC on 2026-12-22, with the two router copies above
beside it until 01:44: ``make final``, ``make eco-fix``, ``make views``, ``signoff run
signoff/crimper_bpp.toml -j 8 --out build/signoff/full`` and ``make own-checks``, each
timed as ``make signoff`` times them.

The terminal sort ran first (``Net terminal order: 84945 nets sorted, 475749 terminals
reconnected``, 9 s). The router's iterations left 21,079, 2,411, 1,475, 49, 4, 3, 3 and 0
violations (``release-a``: 20,717 in the first). The V1 corner search on ``6_final.gds``
found three corners, the two of ``release-a`` and a third on the same core clock net::

   V1 corner at _122350__clone1/CLK: net clknet_leaf_4_fab_clk, 18.4 nm
   V1 corner at _118749__clone1/CLK: net clknet_leaf_43_core_clk, 20.6 nm
   V1 corner at _118750__clone2/CLK: net clknet_leaf_43_core_clk, 18.4 nm
   V1 blocked around 78 pin cuts of the rerouted nets
   Net terminal order: 2 nets sorted, 189334 terminals reconnected
   Number of violations = 22, 20, 20, 0
   V1 corners under 23 nm between router and cell cuts in .../7_eco.gds: 0 (283215 router cuts, 162691 cell cuts)

The ECO stage met no pin without access point, so its retry did not run.

.. list-table::
   :header-rows: 1

   * - part
     - time
     - peak memory
   * - detailed route, 8 threads (the first 19 minutes with the two router copies beside it)
     - 93.7 min
     - 29.6 GB
   * - fill, final report, GDS
     - 9.0 min
     - 3.3 GB
   * - ``make final`` in all (from detailed routing)
     - 102.7 min
     - 29.6 GB
   * - ECO stage, two nets rerouted, GDS, V1 corner search
     - 53.2 min
     - 31.4 GB
   * - ``make views``
     - 5.4 min
     - 1.6 GB
   * - sign-off run
     - 29.6 min
     - 10.1 GB
   * - own checks (beside the ``--record`` run from its second minute)
     - 18.2 min
     - 1.6 GB

Verdicts
--------

The sign-off run (``--out build/signoff/full``) failed ``rebuilt`` only, as it had to: the
committed views were still those of ``eco-l3c``. ``make views-commit VIEWS_RUN=release-b``
then copied this run's views into ``views/`` and wrote the integration tables, and
``signoff run signoff/crimper_bpp.toml -j 8 --record --out build/signoff/record`` on the
same database passed::

   PASS  rebuilt      9 of 9 items passed
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS crimper_bpp: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

``lock`` is not applicable in the clone, which has no locked files beside it to compare.
Every own check passed::

   PASS clock_report 206 s
   PASS vt_mix 8 s
   PASS critical_slack 354 s
   PASS cycle_bound 0 s
   PASS scan_shift 512 s
   PASS xcheck 2 s
   PASS floorplan 8 s

Figures of the database (the ``--record`` run and the own checks)::

   setup, func:   +42.9 ps at SS, +161.6 at TT, +215.2 at FF; shift +71.8 at SS
   hold, func:    +42.0 ps at SS, +27.8 at TT, +9.9 at FF
   core clock insertion 272.7 ps at SS, 187.1 ps at FF; skew 63.3 and 53.5 ps
   power 63.42 mW (memories 38.9), IR drop 1.44% (9.0 mV); SLVT 11.6% of cells
   cell area 12,729.5 um2, 90,126 placed cells, utilization 57.9%, wire 413,040 um
   hold cells in the routed database 8,856 (645.6 um2); 8,687 added at the clock tree stage
   mean clock arrival, func: core 223.2 / 173.1 / 147.2 ps, fabric 132.8 / 102.9 / 87.2 ps at SS / TT / FF

Slack of the named groups, setup at SS / TT / FF and hold at SS / TT / FF, in ps:

.. list-table::
   :header-rows: 1

   * - group
     - setup
     - hold
   * - accumulator loop
     - +226.0 / +435.0 / +544.8
     - +62.5 / +41.5 / +27.3
   * - lane products
     - +292.8 / +510.6 / +621.7
     - +76.9 / +49.8 / +29.9
   * - lane fan-in
     - +198.8 / +420.1 / +540.7
     - +53.4 / +34.6 / +16.8

release-c: a fresh clone of the commit with these views
-------------------------------------------------------

``make signoff`` in a fresh clone of commit 3cf1d15 (the views of ``release-b``) started
at 05:22 UTC on 2026-12-22, alone but for ``make ci`` in its first 40 minutes. It needs
about five hours, so it cannot end within the session that started it, and it is not the
release run. Its databases were compared with ``release-a``'s as they came:
``1_synth`` to ``3_2_place_iop`` are equal in bytes, ``3_3_place_gp`` to ``3_place``
differ in bytes (120 of 44,005,118 in ``3_3_place_gp``), and ``5_1_grt`` written as DEF
differs from both ``release-a``'s and ``rebuild-l3c``'s in the same 16 cells' supply
terminals, in a third order. Sorted by ``flow/net_order.tcl``, it writes a DEF equal to
that of ``release-a``'s sorted ``5_1_grt``, the database that ``release-b`` routed, and
its global routing guides are equal to ``release-a``'s in bytes. Yet its detailed
routing, after the same sort, ended track assignment with 38,835 vertical and 66,304
horizontal wires, against 38,822 and 66,276 in ``release-b``: the sort is not enough, the
two databases still differ in something that their DEFs do not show, and a fresh
clone's views will not equal these. What that is was not found.

What this run is not
--------------------

``release-b`` is not a fresh clone's ``make signoff``: it reran the stages from detailed
routing in a clone whose earlier stages ran at commit 5059f52 (from there to db67e10 the
flow changed only in the ECO stage's script and in the router's new hook). It is the source of the committed views, not the
release. Release 1.0 is the first commit with these views whose fresh clone runs ``make
signoff`` to SIGNOFF PASS, ``rebuilt`` included, followed by ``signoff run --release``;
neither had run when this record was written.
