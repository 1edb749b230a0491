rebuild-l3c and eco-l3c: make signoff with the V1 corner ECO
=============================================================

``make signoff`` ran in a fresh clone of commit 8f5b192 (run ``rebuild-l3c``), with the
flow at 8 threads, from 11:28 UTC on 2026-12-21. It was not restarted and ended by itself.
For its first 33 minutes the CI test command ran beside it in another clean clone; from
then on it ran alone until its ECO stage had failed. This machine is slower than the one of
``rebuild-l3b``: the same stages took about twice as long (table below).

The run's ECO stage found the three V1 corners of ``rebuild-l3b`` again, rerouted their
three clock nets with V1 blocked around the three named cell cuts, and ended with no
routing violation, but its own check of the new GDS found one V1 corner left, so the
stage failed::

   V1 corners under 23 nm between router and cell cuts in .../7_eco.gds: 1 (283200 router cuts, 162691 cell cuts)
     cell cut (155.606, 109.458, 155.624, 109.476) router cut (155.628, 109.422, 155.646, 109.44) 18.4 nm
   FAIL V1 corners left after the ECO stage

The cut belongs to the ``CLK`` pin of ``_118750__clone2`` (``ICGx8DC_ASAP7_75t_SL``, MX),
on ``clknet_leaf_43_core_clk``, one of the three rerouted nets: routed again, the net put
a new via as close to the cut of another clock gate on it. ``make signoff`` went on
through the views and the sign-off run on that database, as it does after a failed part,
and its verdict is below.

Commit ea5d5fc blocks V1 around the pin cuts of every pin on each rerouted net (126 cuts
on the three nets), not only around the named one. Run ``eco-l3c`` is that ECO stage on
the ``6_final`` database of ``rebuild-l3c``, in a fresh clone of ea5d5fc with a copy of
the run's flow results, started at 15:27 beside the sign-off run of ``rebuild-l3c``.

Stages of rebuild-l3c
---------------------

Times and peak memory from the flow's logs (``Elapsed time`` lines) and
``build/signoff_times.txt``, against ``rebuild-l3b`` on the faster machine.

.. list-table::
   :header-rows: 1

   * - stage
     - ``rebuild-l3b``
     - ``rebuild-l3c``
     - peak memory
   * - synthesis
     - 4 min
     - 7.3 min
     - 0.9 GB
   * - floorplan, macros, taps, power grid
     - 2 min
     - 3.8 min
     - 1.2 GB
   * - placement with scan stitch
     - 9 min
     - 16.3 min
     - 1.9 GB
   * - clock tree, scan order, scan buffers, repair
     - 8 min
     - 17.9 min (with CI beside it)
     - 2.2 GB
   * - global route and repair
     - 12 min
     - 22.6 min
     - 3.1 GB
   * - detailed route, 8 threads
     - 46 min
     - 99.1 min
     - 28.7 GB
   * - fill, final report, GDS
     - 6 min
     - 9.7 min
     - 3.3 GB
   * - ``make final`` in all
     - 86.6 min
     - 177.3 min
     - 28.7 GB
   * - ECO stage, three nets rerouted, and GDS
     - 0.9 min (nothing to fix)
     - 58.9 min
     - 30.6 GB
   * - ``make views``
     - 4.5 min
     - 8.7 min
     - 1.6 GB
   * - sign-off run
     - 17.3 min
     - 43.7 min
     - 10.1 GB
   * - own checks
     - 5.2 min
     - 18.9 min
     - 1.6 GB
   * - ``make signoff`` in all
     - 1 h 55 min
     - 5 h 7 min
     - 30.6 GB

Detailed routing went through 20,958, 2,375, 1,659 (and so on) violations to 0; its first
iteration took 26 minutes and its second 33, at a peak of 28.7 GB, the same working set as
before (see ``rebuild-l3``). The ECO stage's reroute goes through the whole die again and
peaked higher, at 30.6 GB. The hold buffers at the clock tree stage were 8,687, as in
``rebuild-l3b``, but the first routing iteration left 20,958 violations against 20,963
there, and the mean core clock arrival in the hand-off SDC is 223.5 ps against 225.1, so
the two machines did not give the same routing from the same inputs.

Verdict of rebuild-l3c
----------------------

The sign-off run inside ``make signoff`` (``signoff run signoff/crimper_bpp.toml -j 8
--out build/signoff/full``, 43.7 minutes, peak 10.1 GB)::

   FAIL  rebuilt      0 of 9 items passed
         fail views/crimper_bpp_func_tt.lib: 1964 entries differ from build/views/crimper_bpp_func_tt.lib: ...
         fail views/crimper_bpp_func.sdc: differs from build/views/crimper_bpp_func.sdc
   FAIL  record       17 of 19 items passed
         fail excepted_endpoints: 2828, recorded as 2830 (within 0.02)
         fail power_mw: 63.418, recorded as 61.931 (within 1.24)
   SIGNOFF FAIL crimper_bpp (not signed off): 27 passed; failed: rebuilt, record; not
   applicable: lock, frozen, antenna, levels, faults

``rebuilt`` compares with the views of ``clean-l3b`` (old die) and ``record`` with the
figures of ``clean-l3``, so both were expected to fail on any rebuild; every other check
passed, drc among them on its 61 sampled windows of 10 um, which do not hold the V1 corner
that the ECO stage's search found.

Figures of its database (sign-off run and ``make own-checks``):

.. list-table::
   :header-rows: 1

   * - figure
     - ``rebuild-l3b``
     - ``rebuild-l3c``
   * - placed cells, cell area, utilization
     - 90,126, 12,729.5 um2, 57.9%
     - 90,126, 12,729.5 um2, 57.9%
   * - wire length
     - 413,013 um
     - 413,020 um, 863,055 vias
   * - core clock insertion, SS / FF (own check)
     - 274.5 / 188.8 ps
     - 272.8 / 187.0 ps
   * - core clock skew, SS / FF (own check)
     - 63.1 / 54.2 ps
     - 63.0 / 53.5 ps
   * - setup slack, func, SS / TT / FF
     - +44.7 / +162.8 / +217.0 ps
     - +43.5 / +162.0 / +216.1 ps
   * - setup slack, shift, SS
     - +68.6 ps
     - +71.6 ps
   * - hold slack, func, SS / TT / FF
     - +42.6 / +27.3 / +9.8 ps
     - +42.9 / +27.0 / +9.7 ps
   * - accumulator loop, setup and hold, SS / TT / FF
     - +223.2 / +432.1 / +541.7; +61.1 / +40.6 / +26.6 ps
     - +221.9 / +431.7 / +541.9; +61.4 / +40.9 / +26.8 ps
   * - lane products, setup and hold, SS / TT / FF
     - +296.4 / +511.7 / +622.0; +77.8 / +50.4 / +30.4 ps
     - +297.5 / +513.2 / +623.4; +77.4 / +50.3 / +30.3 ps
   * - lane fan-in, setup and hold, SS / TT / FF
     - +197.9 / +419.4 / +540.2; +53.5 / +34.6 / +18.3 ps
     - +200.6 / +421.8 / +542.5; +53.6 / +34.9 / +19.0 ps
   * - SLVT share
     - not kept
     - 11.6%
   * - power (memories), IR drop
     - 63.42 mW (38.88), 1.435% (9.04 mV)
     - 63.42 mW (38.88), 1.435% (9.04 mV)
   * - mean clock arrival in the hand-off SDC, func: core / fabric
     - 225.1 / 134.1 ps
     - 223.5 / 134.1 ps

Own checks of rebuild-l3c (``make own-checks``, 18.9 minutes)::

   PASS clock_report 213 s
   PASS vt_mix 7 s
   PASS critical_slack 343 s
   PASS cycle_bound 1 s
   PASS scan_shift 562 s
   PASS xcheck 2 s
   PASS floorplan 8 s

The scan shift simulation traced 16 chains with 9,952 flops and latches in the netlist.

eco-l3c
-------

``make eco-fix`` at commit ea5d5fc, 8 threads, in a fresh clone of that commit holding a
copy of the flow results of ``rebuild-l3c`` without its ECO outputs, from 15:27 UTC,
beside the sign-off run and the own checks of ``rebuild-l3c``. It took 69.7 minutes at a
peak of 30.1 GB. From its log::

   V1 corner at _122350__clone1/CLK: net clknet_leaf_4_fab_clk, 18.4 nm
   V1 corner at _148195__clone13/CLK: net clknet_leaf_74_core_clk, 18.4 nm
   V1 corner at _118749__clone1/CLK: net clknet_leaf_43_core_clk, 20.6 nm
   V1 corner nets: 3
   V1 blocked around 126 pin cuts of the rerouted nets
   Nets rerouted: clknet_leaf_43_core_clk clknet_leaf_4_fab_clk clknet_leaf_74_core_clk
   Number of violations = 33, 24, 24, 1, 0
   V1 corners under 23 nm between router and cell cuts in .../7_eco.gds: 0 (283200 router cuts, 162691 cell cuts)

No pin lost its access point, so the retry after DRT-1231 did not run. The same ECO
stage, started from ``6_final`` inside a fresh clone's ``make signoff``, has not been run.

Then, in the same clone, ``make views`` (6.9 minutes; every view check passed, and the
LEF, the hand-off SDCs and the SS and FF Liberty models are byte for byte those of
``rebuild-l3c``), ``make views-commit VIEWS_RUN=eco-l3c``, and ``signoff run
signoff/crimper_bpp.toml --record -j 8 --out build/signoff/record`` (33.2 minutes, peak
10.1 GB), with ``make own-checks`` beside it::

   PASS  rebuilt      9 of 9 items passed
   PASS  drc          3 of 3 items passed
   PASS  record       (not applicable: recording)
   SIGNOFF PASS crimper_bpp: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

   PASS clock_report 194 s
   PASS vt_mix 6 s
   PASS critical_slack 287 s
   PASS cycle_bound 0 s
   PASS scan_shift 508 s
   PASS xcheck 2 s
   PASS floorplan 8 s

``lock`` is not applicable because the clone has no copy of the locked limits beside it to
compare with; the limits file in the clone is the committed one. The committed views,
the generated integration tables and ``runs/signoff.csv`` come from this run. Against ``rebuild-l3c``
the func setup slack moved from +43.5 / +162.0 / +216.1 to +43.3 / +160.1 / +216.1 ps at
SS / TT / FF; hold slack, clock insertion and skew, the critical groups, power and IR drop
are the same to the digits shown in the table above, since only three clock nets were
rerouted.

What these runs do not show: a fresh clone's ``make signoff`` that passes. The ECO stage
of ea5d5fc ran outside ``make signoff``, and the views and figures were committed after the run that they
come from, so the release run of a commit that holds them is still to come.
