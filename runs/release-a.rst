release-a: the first release rebuild, stopped in its ECO stage
===============================================================

``make signoff`` ran in a fresh clone of commit 5059f52, the candidate for release 1.0,
with the flow at 8 threads, from 18:01 UTC on 2026-12-21, with nothing beside it on the
machine of ``rebuild-l3c`` (15 cores at 2.0 GHz, 47 GB). It was not restarted and ended by
itself at 21:38, with ``FAIL make signoff: final views signoff own-checks``: the ECO stage
stopped, and every later part failed for want of its database. Release 1.0 was not made,
and ``signoff run --release`` was not run.

What stopped the ECO stage
--------------------------

The V1 corner search on ``6_final.gds`` found two corners (283,173 router cuts, 162,691
cell cuts), two of the three that ``rebuild-l3c`` had::

   V1 corner at _122350__clone1/CLK: net clknet_leaf_4_fab_clk, 18.4 nm
   V1 corner at _118749__clone1/CLK: net clknet_leaf_43_core_clk, 20.6 nm
   V1 blocked around 78 pin cuts of the rerouted nets

The reroute of the two clock nets stopped 18 minutes into its first iteration::

   [ERROR DRT-1231] Pin u_fifo_out.mem_q\[6\]\[25\]/SE does not have access point

The stage then ran again with that pin's net to be routed again as well, as written, but
stopped before routing::

   Error: eco_fix.tcl, 227 ECO_EXTRA_PINS: no connected pin u_fifo_out.mem_q[6][25]/SE

The script read the list of pins as a Tcl list, which drops the backslashes of the
router's escaped brackets, and then looked the pin up by a name that is not in the
database. The retry had never run before on a real stop: ``rebuild-l3c`` and ``eco-l3c``
met no DRT-1231. Commit a1d6143 splits the list on white space and finds each pin by its
instance (escaped or plain name) and terminal. It was tried in a session of its own on this run's
``6_final`` database: both spellings of the pin give its net (``net6391``, a scan enable
net), and a pin that does not exist still stops the stage.

Stages
------

Times and peak memory from the flow's logs (``Elapsed time`` lines) and
``build/signoff_times.txt``, against ``rebuild-l3c`` on the same machine.

.. list-table::
   :header-rows: 1

   * - stage
     - ``rebuild-l3c``
     - ``release-a``
     - peak memory
   * - synthesis
     - 7.3 min
     - 7.1 min
     - 0.9 GB
   * - floorplan, macros, taps, power grid
     - 3.8 min
     - 3.2 min
     - 1.2 GB
   * - placement with scan stitch
     - 16.3 min
     - 16.3 min
     - 1.9 GB
   * - clock tree, scan order, scan buffers, repair
     - 17.9 min (with CI beside it)
     - 14.5 min
     - 2.2 GB
   * - global route and repair
     - 22.6 min
     - 21.8 min
     - 3.1 GB
   * - detailed route, 8 threads
     - 99.1 min
     - 99.5 min
     - 28.9 GB
   * - fill, final report, GDS
     - 9.7 min
     - 8.4 min
     - 3.3 GB
   * - ``make final`` in all
     - 177.3 min
     - 171.5 min
     - 28.9 GB
   * - ECO stage
     - 58.9 min (failed its V1 check)
     - 38.9 min (stopped, DRT-1231)
     - 29.1 GB
   * - ``make views``, sign-off run, own checks
     - 71.3 min
     - 7 min (each failed at once: no ``7_eco.odb``)
     - 1.6 GB
   * - ``make signoff`` in all
     - 5 h 7 min
     - 3 h 37 min
     - 29.1 GB

The routed database did not repeat
----------------------------------

The metrics of every stage through global routing are equal to those of ``rebuild-l3c``
(every figure in ``3_3_place_gp.json`` to ``5_1_grt.json`` but times and memory), with the
same 8,687 hold buffers at the clock tree stage, and the detailed router's log is the same
up to its track assignment, whose second pass ended with 38,926 vertical and 66,484
horizontal wires against 38,881 and 66,489 in ``rebuild-l3c``. From there the routing
differs: the first iteration left 20,717 violations against 20,958, and the final report
gives setup +32.6 against +32.5 ps and hold +9.3 against +9.1 ps (the flow's own figures,
before the ECO stage).

This record first read that as a router that does not repeat itself from the same
database. That was wrong: the two global-route databases are not the same. Their DEFs
differ in the order in which the supply nets list 16 cells' terminals, and running the
router again from each database repeated that run's own track assignment exactly
(``release-b`` gives the comparison and the change that followed).

This bears on ``[[rebuilt]]``: the hand-off SDCs hold the mean clock arrivals of the
routed database to 0.1 ps, and the comparison of an SDC with its committed copy is
exact, so a rebuild whose routing differs fails it. Whether it does here is recorded
under ``release-a-eco`` below.

release-a-eco
-------------

The rest of ``make signoff`` as separate commands in the same clone, checked out at commit a1d6143 (the
mended retry), on the database of ``release-a``, from 21:59 UTC, alone on the machine
(a shell script of the ECO stage's commands as ``make eco-fix`` writes them, with the pin of ``release-a``'s stop given to the first attempt, then ``make views``,
``signoff run signoff/crimper_bpp.toml -j 8 --out build/signoff/full`` and ``make
own-checks``, each timed as ``make signoff`` times them)::

   Nets of pins without access: net6391
   V1 blocked around 120 pin cuts of the rerouted nets
   Nets rerouted: clknet_leaf_43_core_clk clknet_leaf_4_fab_clk net6391
   Number of violations = 26, 19, 19, 0
   V1 corners under 23 nm between router and cell cuts in .../7_eco.gds: 0 (283169 router cuts, 162691 cell cuts)

.. list-table::
   :header-rows: 1

   * - part
     - time
     - peak memory
   * - ECO stage, three nets rerouted, GDS, V1 corner search
     - 65.0 min
     - 30.8 GB
   * - ``make views``
     - 6.7 min
     - 1.6 GB
   * - sign-off run
     - 33.8 min
     - 10.1 GB
   * - own checks
     - 15.6 min
     - 1.6 GB

Verdict of the sign-off run::

   FAIL  rebuilt      1 of 9 items passed
         fail views/crimper_bpp_func_ff.lib: 819 entries differ from build/views/crimper_bpp_func_ff.lib:
              crimper_bpp/fab_clk/timing/cell_rise/values (95.04848 against 96.34702), ...
         fail views/crimper_bpp_func_ss.lib: 955 entries differ ...:
              crimper_bpp/rpt_ready/timing/fall_constraint/values (144.62802 against 146.34476),
              crimper_bpp/rpt_valid/capacitance (13.9326 against 13.7548), ...
         (and so on for the other four Liberty views)
         fail views/crimper_bpp_func.sdc: differs from build/views/crimper_bpp_func.sdc
         fail views/crimper_bpp_shift.sdc: differs from build/views/crimper_bpp_shift.sdc
   PASS  record       19 of 19 items passed
   SIGNOFF FAIL crimper_bpp (not signed off): 28 passed; failed: rebuilt; not applicable:
   lock, frozen, antenna, levels, faults

Every check passed but ``rebuilt``, whose LEF item passed: the committed LEF is equal to the
built one, since its pins and outline come from the floorplan and its obstructions cover
every layer. The Liberty views differ from the committed ones (those of ``eco-l3c``) in
800 to 960 entries each beyond the sign-off's allowance of 1% or 0.5 ps, by up to 12.9 ps
at SS; the SDCs differ in the mean clock arrivals (core clock at SS 224.2 against 223.5
ps, TT 173.9 against 173.3, FF 147.8 against 147.3) and the port delays counted from them.
Pin capacitances of the ports move with the routing too. As long as a rebuild's routing
differs, no commit's committed views can be shown equal to a fresh rebuild's.

Figures of the database (sign-off run)::

   setup, func:   +43.4 ps at SS, +162.4 at TT, +216.5 at FF; shift +72.3 at SS
   hold, func:    +41.1 ps at SS, +27.8 at TT, +8.3 at FF
   power 63.42 mW (memories 38.88), IR drop 1.435% (9.04 mV)
   cell area 12,729.5 um2, 90,126 placed cells, utilization 57.9%, wire 413,030 um
   mean clock arrival, func, SS: core 224.2 ps, fabric 134.3 ps

Own checks (``make own-checks``, 15.6 minutes), all passing::

   PASS clock_report 195 s
   PASS vt_mix 8 s
   PASS critical_slack 276 s
   PASS cycle_bound 0 s
   PASS scan_shift 447 s
   PASS xcheck 2 s
   PASS floorplan 8 s

with core clock insertion 273.7 ps at SS and 188.1 ps at FF, skew 63.2 and 53.7 ps, SLVT
11.6% of cells, and 16 chains traced by the scan shift simulation. Slack of the named
groups, setup at SS / TT / FF and hold at SS / TT / FF, in ps:

.. list-table::
   :header-rows: 1

   * - group
     - setup
     - hold
   * - accumulator loop
     - +220.6 / +431.2 / +541.6
     - +61.5 / +40.8 / +26.9
   * - lane products
     - +296.1 / +511.5 / +621.5
     - +77.2 / +50.1 / +30.1
   * - lane fan-in
     - +201.3 / +422.1 / +542.5
     - +53.6 / +34.6 / +18.0

These are within 1.5 ps of the figures of ``eco-l3c`` that the README gives.

``signoff run --release`` was not run: with ``rebuilt`` failing it cannot pass, and the
views of ``release-a-eco`` were not committed, since no fresh clone would reproduce them
either (see ``release-b`` for why the routing differed).
