route-l3: clock tree, routing and GDS at three lanes
====================================================

The three-lane design went from placement through the clock tree, global and detailed
routing, fill and GDS with the scripts of commit 7463c30 (8 threads; global placement on
6). The clock tree and global route ran with the flow SDC from before 0111c64, whose
crossing bounds also caught the test inputs.

Clock tree
----------

The first tree on this design repeated the failure of cts-l4: the tree builder treats
each clock gate as a separate branch and balances gated against free branches coarsely.
The hooks now shape the tree before the builder sees it:

* Nested clock gates are flattened (the inner gate moves to its parent's clock with its
  enable ANDed with the parent's).
* Every gate is cloned by location until each copy drives at most 24 sinks within 20 um,
  as ``ICGx8DC_ASAP7_75t_L``, so the copies are the builder's leaves.
* After the tree a BUFx16f drives each clock pin (the port driver cost about 86 ps), the
  600 ungated core flops and each memory clock pin get their own leaf buffers on the
  gates' tree, and leaf groups that arrive more than 70 ps ahead of the latest sink get a
  trim buffer::

     Skew trim 0: sinks from 224.9 to 336.5 ps at the slow corner
     Skew trim 1: sinks from 249.2 to 336.5 ps at the slow corner
     Skew trim 2: sinks from 266.5 to 336.5 ps at the slow corner

Hold repair added 10,746 buffers (about 5% of the area), mostly on scan links between
different gate copies.

Timing through the stages
-------------------------

.. list-table::
   :header-rows: 1

   * - stage
     - WNS
     - TNS
     - hold
     - note
   * - placement
     - +3.9 ps
     - 0
     - -9.7 ps
     - ideal clocks
   * - clock tree
     - -143.4 ps
     - -10,587 ps
     - +18.4 ps
     - every miss starts at ``scan_en``, ``scan_mode`` or ``core_rst_n``
   * - global route
     - -152.5 ps
     - -4,474 ps
     - +19.7 ps
     - the same start points; re-timed with the flow SDC of 0111c64: -23.3 ps, all from
       ``scan_mode``; with the func SDC: +16.7 ps
   * - routed, extracted, func SDC
     - +40.8 ps at SS, +219.1 ps at FF
     - 0
     - +37.9 ps at SS, +2.3 ps at FF
     - router converged to 0 violations in 6 iterations

The misses before routing came from the flow SDC, not from the design: the test inputs
were timed against ``core_clk`` into the crossings' 0.8 ns bounds and, for ``scan_mode``,
into every clock-gate enable, while both sign-off modes hold them constant. Commits
0111c64 and 7c4751b correct the flow SDC.

Results on the routed database
------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
     - limit
   * - core clock insertion delay
     - 316.8 ps
     - 193.1 ps
     - 350 ps
   * - core clock skew over every sink
     - 71.9 ps
     - 45.8 ps
     - 80 ps
   * - accumulator loop, setup / hold
     - +222.8 / +63.3 ps
     - hold +27.5 ps
     -
   * - lane products, setup / hold
     - +326.8 / +73.7 ps
     - hold +22.2 ps
     -
   * - lane fan-in, setup / hold
     - +207.5 / +53.0 ps
     - hold +17.6 ps
     -
   * - SLVT share
     - 10.5%
     -
     - 25%

At SS the sinks arrive between 244.9 and 280.5 ps at the gates, 269.5 and 316.8 ps at
the registers and 257.1 and 312.5 ps at the memories. The figures come from
``scripts/clock_report.tcl``, ``scripts/critical_slack.tcl`` and ``scripts/vt_mix.py``
on the routed database with the flow's extraction.

Open after this run
-------------------

* 14 max-slew misses at FF on the SE pins of one ``scan_en`` net (a BUFx12f driving 66
  loads; 331 ps against 320 ps). Global-route estimates were below the routed RC. The fix
  is a split of that net by ECO, or a slew margin in the repair before routing.
* The flow's own drop analysis read 54 mV on VDD (8.6%) and 44 mV on VSS with the
  platform's default sources, against 3%. The sign-off ``ir`` check with the block's own
  supply pins decides.
* Nets that shared an instance's name lost their parasitics when the SPEF was read back
  (101 nets). ``flow/eco.tcl`` renames them; the hooks now make distinct names.

The routed run took 52.9 min in detailed routing (28.5 GB peak), 4 min for the final
report and about 1 min for the GDS.
