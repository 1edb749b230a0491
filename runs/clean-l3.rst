clean-l3: make signoff from a clean checkout
============================================

``make signoff`` ran in a fresh clone of commit 3188052 with an empty ``HOME`` and the
flow at 8 threads. Synthesis, floorplan, placement, the clock tree, global and detailed
routing, fill and the final report ran unattended in 1 h 34 min. The ECO stage then
stopped on its own guard, and every later part failed for want of ``7_eco``::

   Scan enable net net6132: 40 loads, driver BUFx5_ASAP7_75t_L
   Error: eco_fix.tcl, 78 scan enable net net6132 has 40 loads

The stage found its scan enable net through one fixed instance and expected the 66-load
net of route-l3. The clean rebuild buffers ``scan_en`` differently, so the net was not
there.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - worst setup slack (flow report)
     - note
   * - synthesis
     - 4.4 min
     -
     - 83,119 cells
   * - floorplan
     - 1.8 min
     -
     -
   * - placement
     - 8.3 min
     - +75.5 ps
     - ideal clocks
   * - clock tree
     - 9.2 min
     - -79.5 ps after the tree's own repair
     - 10,642 hold buffers; misses start at ``scan_en``
   * - global route
     - 12.8 min
     - -20.3 ps
     - 0 overflow; misses from ``scan_en`` into the input FIFO's SE pins
   * - detailed route
     - 46.4 min
     - 
     - 0 violations
   * - fill, final report
     - 5.7 min
     - +23.3 ps
     - TNS 0

The misses before routing all start at ``scan_en``, which the flow SDC leaves free so that
shift paths get hold repair. Both sign-off modes hold it constant.

Sign-off on 6_final
-------------------

A copy of the configuration that points at ``6_final`` (kept in the build folder, not
committed) ran the layout checks that finish first. Only the electrical check failed, on
the item that the ECO exists for::

   fail port_buffers: 14 ports meet logic with no buffer or pad between: scan_out[0], ...

Placement, structure, grid, equiv, crossings, parasitics, macros, slack, corners and lvs
passed. The run was stopped before drc, ir, power, gatesim and the timing groups, to free
the cores for the ECO.

The ECO stage
-------------

Commits f2b78fa and f29cfc7 make the stage find its nets by measurement. It reads the
flow's ``6_final.spef``, takes every net that drives SE pins, and splits each one whose
worst pin slew at either corner is above 85% of the limit (272 ps of 320) into groups of
at most 24 loads by location, each behind a BUFx6f at the group's centre. It stops if a
scan enable net has no parasitics in the SPEF, and it was seen to stop so in a session
that read none. The scan port buffers are unchanged.

A first version extracted the parasitics inside the ECO session. That reorders the
routed wires, and the router's first pass then took every net as broken::

   Completing 100% with 2138205 violations.

Reading the flow's SPEF instead (f29cfc7) selects the same nets.

.. list-table::
   :header-rows: 1

   * - scan enable net
     - worst slew
     - loads
     - groups
   * - net6186
     - 276.7 ps
     - 74
     - 4
   * - net6190
     - 277.2 ps
     - 28
     - 2
   * - net6386
     - 288.5 ps
     - 134
     - 8

With the 15 scan port buffers that makes 29 cells, legalized with every other cell
locked (largest move 9.4 um). The router went 255, 56, 44 and 0 violations, in 35 min
of detailed routing at 6 threads.

Results
-------

``make views``, ``signoff run signoff/crimper_bpp.toml -j 6`` and ``make own-checks``
then ran in the same checkout at commit f29cfc7. Every check passed except the record,
whose figures came from signoff-l3-eco::

   fail excepted_endpoints: 2830, recorded as 2840 (within 0.02)

Counts of endpoints must match exactly, and the clean rebuild has ten fewer endpoints
under an exception. A whole run with ``--record`` on the same database (24 min at
``-j 6``) renewed runs/signoff.csv and gave::

   SIGNOFF PASS crimper_bpp: 27 passed; not applicable: lock, frozen, antenna, rebuilt,
   levels, faults, record

The lock check had nothing to compare from the clone's folder. Run on its own in the
working checkout at commit 031e85f it passes (2 of 2 items).

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-l3-eco (stage by stage)
     - clean-l3
   * - setup slack, func, SS
     - +40.7 ps
     - +34.5 ps
   * - setup slack, shift, SS
     - +177.5 ps
     - +48.5 ps
   * - hold slack, FF
     - +3.9 ps
     - +5.9 ps
   * - placed cells, cell area
     - 91,337, 12,784 um2
     - 91,400, 12,787 um2
   * - wire length
     - 406,970 um
     - 406,317 um
   * - power, IR drop
     - 61.5 mW, 1.14%
     - 61.9 mW, 1.09% (6.9 mV)
   * - DRC
     - 0 beyond stock
     - 0 beyond stock (39,963 stock markers)
   * - core clock insertion, SS / FF (own check)
     - 311.8 / 188.1 ps
     - 328.7 / 203.8 ps
   * - core clock skew, SS / FF (own check)
     - 70.6 / 44.6 ps
     - 73.1 / 51.1 ps
   * - SLVT share
     - 10.5%
     - 10.2%
   * - accumulator loop, setup SS / hold FF
     - +222.8 / +27.5 ps
     - +216.2 / +27.1 ps
   * - lane products, setup SS / hold FF
     - +326.8 / +22.2 ps
     - +288.0 / +30.2 ps
   * - lane fan-in, setup SS / hold FF
     - +207.5 / +17.6 ps
     - +201.2 / +17.2 ps

The shift-mode setup slack fell from +177.5 to +48.5 ps. Its worst path now runs from
``core_rst_n`` to a lane clock gate's enable
(``g_lane[2].u_lane.u_clock_gate.u_icg_clone59/ENA``) under the 0.8 ns bound on the
reset input. Read again in OpenROAD with the shift SDC and the SS parasitics of
``make views``, it carries 678 ps, 126 ps of it in one long net::

       9   12.0   49.3  125.8  616.0 v load_slew6380/Y (BUFx3_ASAP7_75t_L)
                  58.9   11.3  678.1 v g_lane[2].u_lane.u_clock_gate.u_icg_clone59/ENA
                               47.7   slack (MET)

The own checks all passed: clock report, critical slack, report cycles (3,283 of 3,422),
SLVT share, scan shift through the 16 chains (315 s), the four-state reset simulation and
the floorplan check.

What this run does not show: one uninterrupted ``make signoff``. The flow up to
``6_final`` came from ``make signoff`` at 3188052, whose flow inputs are the same as
f29cfc7's except ``flow/eco_fix.tcl``. The ECO, views, sign-off run and own checks were
started as separate commands with the same targets, the ECO at 6 threads instead of 8.
