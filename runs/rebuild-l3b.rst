rebuild-l3b: make signoff with the mended scan port buffers
===========================================================

``make signoff`` ran alone on the machine in a fresh clone of commit 2ee7976, with the flow
at 8 threads, from 09:14 UTC on 2026-12-21. It was not restarted and ended by itself with
a verdict. The commit carries every change of ``rebuild-l3`` and the fix of the backwards
``scan_in`` port buffers (7fe22f5). The machine that held the run was later replaced, so
its database and reports are gone; the figures below were read from its logs and reports
while the run's checkout still existed.

The verdict of its sign-off run (``signoff run signoff/crimper_bpp.toml -j 8 --out
build/signoff/full``, inside ``make signoff``)::

   FAIL  drc     one marker, V1.S.2 at (103.89, 48.77); 61 of 304 windows checked
   FAIL  record  power_mw: 63.42, recorded as 61.931; excepted_endpoints: 2828, recorded as 2830
   SIGNOFF FAIL

Every other check passed, structure and constrained among them, and so did every own
check (``make own-checks``: clock report, critical slack, report cycles, floorplan, scan
shift, SLVT share, four-state reset simulation). ``make views`` passed all its checks.

Stages
------

Times from the flow's logs and ``build/signoff_times.txt``. Only the largest process's
peak memory of each part was logged.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - peak memory
   * - synthesis
     - 4 min
     -
   * - floorplan, macros, taps, power grid
     - 2 min
     -
   * - placement with scan stitch
     - 9 min
     -
   * - clock tree, scan order, scan buffers, repair
     - 8 min
     -
   * - global route and repair
     - 12 min
     -
   * - detailed route (8 threads; 20,963 violations in the first iteration, 0 at the end)
     - 39 min of 46 for the route step
     - 28.5 GB
   * - fill, final report, GDS
     - 6 min
     -
   * - ``make final`` in all
     - 86.6 min
     - 28.5 GB
   * - ECO stage (nothing to fix)
     - 0.9 min
     -
   * - ``make views``
     - 4.5 min
     -
   * - sign-off run
     - 17.3 min
     - 10.1 GB
   * - own checks
     - 5.2 min
     -

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``rebuild-l3`` (commit ed018ca)
     - ``rebuild-l3b`` (commit 2ee7976)
   * - hold buffers at the clock tree stage (RSZ-0032)
     - 8,622
     - 8,687
   * - scan chains: lengths, port buffers
     - 15 broken at ``scan_in``
     - 617 (14 chains), 618, 692; 29 port buffers; shift simulation passes
   * - placed cells, cell area, utilization
     - 90,064, 12,725.0 um2, 57.9%
     - 90,126, 12,729.5 um2, 57.9%
   * - wire length
     - 413,040 um
     - 413,013 um
   * - core clock insertion, SS / FF (own check)
     - 273.8 / 188.3 ps
     - 274.5 / 188.8 ps
   * - core clock skew, SS / FF (own check)
     - 63.5 / 53.6 ps
     - 63.1 / 54.2 ps
   * - setup slack, func, SS / TT / FF
     - +43.8 / +162.1 / +217.9 ps
     - +44.7 / +162.8 / +217.0 ps
   * - setup slack, shift, SS
     - +70.1 ps
     - +68.6 ps
   * - hold slack, func, SS / TT / FF
     - +39.6 / +26.9 / +6.9 ps
     - +42.6 / +27.3 / +9.8 ps
   * - accumulator loop, setup and hold, SS / TT / FF
     - +225.3 / +434.2 / +543.8; +61.4 / +40.8 / +26.8 ps
     - +223.2 / +432.1 / +541.7; +61.1 / +40.6 / +26.6 ps
   * - lane products, setup and hold, SS / TT / FF
     - +300.0 / +513.9 / +623.7; +77.3 / +50.4 / +30.5 ps
     - +296.4 / +511.7 / +622.0; +77.8 / +50.4 / +30.4 ps
   * - lane fan-in, setup and hold, SS / TT / FF
     - +199.7 / +421.0 / +541.7; +53.6 / +34.7 / +18.3 ps
     - +197.9 / +419.4 / +540.2; +53.5 / +34.6 / +18.3 ps
   * - power (memories), IR drop
     - 63.4 mW (38.9), 1.44% (9.0 mV)
     - 63.42 mW (38.88), 1.435% (9.04 mV)
   * - mean clock arrival in the hand-off SDC, func: core / fabric
     -
     - 225.1 / 134.1 ps (shift 227.8 / 132.8)

The rebuild repeats ``rebuild-l3`` within a few ps, as expected from the small change
at the scan ports.

The V1 corner marker
--------------------

The one DRC marker, V1.S.2 at (103.89, 48.77), was read in the GDS and in the kit's
LEF. The router had put a ``VIA12`` on the M1 of the ``CLK`` pin of an
``ICGx8DC_ASAP7_75t_SL`` clock gate copy, 18.4 nm corner to corner from the V1 cut
inside the cell that belongs to the same pin. The router takes that cut as its own net's
and holds only the LEF's 18 nm V1 spacing to it; the deck wants 23 nm between cut
corners there. A search of the whole die (``flow/v1_corners.py``, every router V1 cut
against every cell V1 cut) found three such places, all at ``CLK`` pins of
``ICGx8DC_ASAP7_75t_SL`` copies:

.. list-table::
   :header-rows: 1

   * - instance
     - net
     - corner distance
   * - ``_148195__clone13``
     - ``clknet_leaf_74_core_clk``
     - 18.4 nm
   * - ``_122350__clone1``
     - ``clknet_leaf_4_fab_clk``
     - 18.4 nm
   * - ``_118749__clone1``
     - ``clknet_leaf_43_core_clk``
     - 20.6 nm

The deck checked 61 of the die's 304 windows of 10 um and met one of them. The search
also found 3,536 router-to-cell and 898 router-to-router pairs at 25.5 nm, which the
rule allows. It is seen to fail on this GDS (three places), so it fails on a bad input.

The ECO stage now runs the search on ``6_final.gds``, blocks V1 5 nm around each cell cut
that it names, reroutes those nets, removes the blockages, and runs the search again on
the ECO's GDS, which must find none. A reroute that stops with DRT-1231 (a pin without
access point) is started again with that pin's net rerouted too, at most three times.
The run ``rebuild-l3c`` is the first to use it. Two more drc runs on this database with
other window seeds were started and did not finish before the machine was replaced.

What this run does not show: the V1 corner fix, ``runs/signoff.csv`` and ``views/`` were
not renewed from it, since it did not sign off.
