floor-l3: the 1.2:1 die, the memory row and the reset path into the clock gates
================================================================================

The three-lane synthesis results of the current design were floorplanned and placed from
commit 23eb7b3 with the changes of this run (uncommitted at the time) in two build
folders at 3 and 2 threads. Placement ended at ``3_place.odb``. Neither the clock tree
nor routing was run. Timing below is at SS with parasitics estimated from placement and
ideal clocks, read in ``scripts/timing_session.tcl`` sessions by short report scripts
that were not kept. The routed reference is run ``clean-l3`` (same scripts, old
outline).

Outline
-------

``flow/outline.tcl`` applied the 1.2 ratio to the core and added the margin afterwards,
so the die that integration receives was 185.868 x 155.790 um, 1.193:1. The script now
takes the core height from the area at 1.2:1, in whole rows, makes the die 1.2 times as
wide as it is high, and takes the core width as the die width less the margin, in whole
sites. Run on ``1_synth.odb`` with ``CORE_AREA`` and ``DIE_AREA`` cleared, it gives
exactly the figures that ``flow/config.mk`` now fixes::

   core                   182.628 x 151.470 um
   utilization               53.6 %
   CORE_AREA = 2.160 2.160 184.788 153.630
   DIE_AREA  = 0.000 0.000 186.948 155.790
   die                    186.948 x 155.790 um, 1.2000:1, 29124.6 um2

``scripts/check_floorplan.py`` held only the core ratio, within 1%, which the old outline
passed. It now holds the die to 1.2:1 within half a site and the die area to the limit
in the sign-off limits file (29,125 um2). It failed on the placed database of
``clean-l3`` and on a copy of this run's database with a 190.800 x 159.000 um die, and
passed on this run's placement::

   FAIL outline: die is 185.868 x 155.790 um (1.1931:1), not 1.2:1
   FAIL outline: die is 30337.2 um2, over 29125 um2
   PASS floorplan and scan targets

.. list-table::
   :header-rows: 1

   * - figure
     - before (``clean-l3``)
     - after (``floor-l3``)
   * - die
     - 185.868 x 155.790 um, 1.1931:1, 28,956 um2
     - 186.948 x 155.790 um, 1.2000:1, 29,125 um2
   * - core
     - 181.548 x 151.470 um
     - 182.628 x 151.470 um
   * - utilization after placement (floorplan check)
     - 53.5%
     - 53.2%

Memory row
----------

``flow/macro_place.tcl`` can now spread the row with the reference memory centred on the
core's centre line (``MEMORY_ROW_SPAN`` above 0). At 1.0, three lanes put three memories
west of the reference memory with 20.952 um between units, and five east of it with
1.674 um between units. At 0 the row is packed from the west edge as before; the
rewritten script gave the same nine positions as the old one on this outline. The
floorplan check holds the reference memory to the centre line when the span is above 0,
and failed on the packed database when told that the row was spread::

   FAIL macros: reference memory is -41.936 um off the core's centre line

.. list-table::
   :header-rows: 1

   * - figure
     - ``clean-l3``, packed, old outline
     - packed
     - spread, reference centred
   * - setup WNS, functional constraints (TNS)
     - +112.4 ps (0)
     - +80.4 ps (0)
     - +90.5 ps (0)
   * - setup WNS, flow constraints (TNS)
     - +75.5 ps (0)
     - +51.1 ps (0)
     - +73.9 ps (0)
   * - HPWL after detailed placement
     - 309,625 um
     - 310,137 um
     - 321,404 um
   * - overflowed tiles, routability estimate of global placement
     - 76 (0.09%)
     - 95 (0.11%)
     - 187 (0.21%)
   * - mean congestion of the worst 0.5% of tiles
     - 0.976
     - 0.981
     - 0.999
   * - worst memory to read register
     - +701.2 ps
     - +701.1 ps
     - +700.0 ps
   * - worst sample read register to a lane
     - +734.0 ps
     - +726.7 ps
     - +731.7 ps
   * - worst reference read register to a lane
     - +640.6 ps
     - +610.0 ps
     - +741.8 ps
   * - longest net in the reference read cone (HPWL)
     - not measured
     - 55.6 um (``lane_ref[3]``)
     - 36.7 um (``lane_ref[9]``)

The worst functional paths are in lane 0's derotator (packed) and at the report's lane
register (spread). The worst paths under the flow constraints start at ``scan_en``. The
reference data crosses the sequencer's multiplexers to one 4-bit register per lane and
slot, and keeps over 600 ps of slack in both rows. The packed row on the old and the new
outline differs by 32 ps of WNS for a die 1.08 um wider, so the spread row's 10 and 23 ps
are within placement noise, while its extra wirelength and congestion are not. The row
stays packed.

Reset path into the clock gates
-------------------------------

In the routed ``clean-l3`` database, with the flow's ``6_final.spef`` and the shift
constraints, the paths from ``core_rst_n`` to lane 2's clock gate copies are the worst
under the 800 ps ``set_max_delay`` (+47.6 ps at ``u_icg_clone59``). The first one that
the report prints::

   _118177_/Y (INVx2) -> load_slew6384 -> wire6383 (BUFx3, 21 loads, 30.2 fF)
   wire6383/Y -> load_slew6380/A        wire 60.6 ps, slew 216.2 ps
   load_slew6380 -> load_slew6379 -> g_lane[2].u_lane.u_clock_gate.u_icg_clone67/ENA
   arrival 654.7 ps, slack 48.6 ps

The net ``g_lane[2].u_lane.gate_en`` has one load after placement, the lane's clock gate.
The clock tree's pre-hook clones the gate by location (86 copies in lane 2, from x = 80
to 180 um and y = 12 to 105 um) and hangs every copy on that net, and ``repair_design``
then buffers it as a chain. ``wire6383`` stands at (124, 105) um and drives 21 loads out to (162, 41) um,
the next link of the chain among them. The long net is therefore built in the clock tree
stage, not by placement. ``flow/cts_pre.tcl`` now groups the copies' enable pins by
location, at most 8 within 40 um, each group behind a BUFx6f at its centre, doubles the
span for each further level, and drives the last level from one buffer beside the
enable's driver.

In ``flow.sdc`` both resets carry the same 800 ps bound as in the sign-off modes, and
``scan_mode`` is a false path. The reset multiplexer and the enables are therefore
repaired against the reset bound with both of the multiplexer's inputs live, which
covers the shift mode's path.

We measured the fix on this run's packed placement. The clock tree's pre-hook, before
and after the change, was run on ``3_place.odb`` in a session of its own, without
building the tree, and the result was timed with the shift constraints. The new hook
was also sourced from inside a procedure, as the flow does, and added the same 84
buffers for the enables of 8 gates (555 copies in all):

.. list-table::
   :header-rows: 1

   * - database
     - worst path from ``core_rst_n``
     - slack
   * - ``floor-l3`` placement (no gate copies yet)
     - to ``u_capture.timebase[13]``, 456.6 ps
     - +313.9 ps
   * - same, after the old pre-hook
     - to ``g_lane[0]`` gate copy 4, 859.1 ps through five chained buffers
     - -138.6 ps
   * - same, after the new pre-hook
     - to ``g_lane[2]`` gate copy 70, 710.5 ps, 33.6 ps longest wire
     - +6.1 ps
   * - ``clean-l3`` routed, after the tree and its repair
     - to ``g_lane[2]`` gate copy 59, 655.6 ps
     - +47.6 ps

Of the rest, 134 ps is in the enable's own driver (``_118177_``, INVx1), sized at
placement for one load and now driving the root buffer and six inner gates' enable AND
gates. Sizing it is left to the timing repair after the tree, which was not run here.
The reset tree that placement builds is a chain as well (``place4852``, 28 loads, then
``place4847``, 42 loads), 140 ps from the reset multiplexer to the enable logic. It was
left as it is.

The same pre-hook ran ``repair_design`` before the flow applies its dont-use list, which
is done only after the hook, so the chain held cells of the barred ``*xp*`` class
(three ``HB1xp67`` in ``clean-l3``'s final netlist). The hook now applies the list first.

Not run or not checked
----------------------

* No clock tree, global route or sign-off on either row or on the new enable buffers. The
  enable fix is judged before the tree and its repair, with ideal clocks, so its routed
  figure is still to be seen.
* Congestion is only the global placer's routability estimate. Global routing was not
  run on either row.
* Only one spread row, over the whole width, was placed. A narrower one cannot be built
  with the reference memory centred: the five memories east of it need 94% of the width.
* Slew after the pre-hook, read in a fresh SS session: with the old hook 31 enable pins
  of the gate copies were over the 320 ps limit (up to 623 ps, ``u_capture.u_gate``),
  with the new one none is, but the enable net of ``u_newton.u_gate``, whose driver also
  feeds eleven inner gates' enable AND gates, is 15 ps over at the buffers' inputs. With
  both hooks 513 SE pins of the copies reach up to 1,154 ps, although the hook's
  ``repair_design`` reports no violation. Why it sees none was not found. The ECO stage
  splits the scan enable nets after routing.

Routed figure
-------------

In run ``rebuild-l3`` (commit ed018ca) the worst shift-mode path is still the reset bound
into a clock gate copy of lane 2, now through three ``BUFx6f`` levels of the enable tree.
Its arrival is 650 ps against 678 ps in ``clean-l3``, and the shift-mode setup slack at
SS is +70.1 ps against +43.6 ps in ``clean-l3b``. The enable's own ``INVx1`` driver
still takes 118 ps of it. The packed memory row and the 1.2:1 die routed with no
overflow and no DRC beyond stock.
