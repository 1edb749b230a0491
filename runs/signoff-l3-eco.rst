signoff-l3-eco: sign-off run after the ECO
==========================================

``signoff run signoff/crimper_bpp.toml -j 14 --record`` on ``7_eco`` of eco-l3 (the
configuration of commit 591aad0 with the electrical pending rows removed) took 13
minutes::

   SIGNOFF PASS crimper_bpp: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
   faults, record

A run started just before on the same database failed only because its pending rows no
longer matched a failure::

   fail pending/slew/func/FF: nothing fails under the pending row
   crimper_bpp:electrical:slew/func/FF: remove the row

The rows were removed and the run made again.

.. list-table::
   :header-rows: 1

   * - figure
     - before the ECO (signoff-l3)
     - after the ECO
   * - electrical
     - 10 of 13 items
     - 13 of 13 items
   * - setup slack, func, SS
     - +40.4 ps
     - +40.7 ps
   * - hold slack, func, FF
     - +2.3 ps
     - +3.9 ps
   * - core clock latency and skew (sign-off, registers)
     - 267.7 ps, 41.9 ps
     - 263.5 ps, 40.7 ps
   * - placed cells, cell area
     - 91,318, 12,782 um2
     - 91,337, 12,784 um2
   * - power, IR drop
     - 61.5 mW, 1.14%
     - 61.5 mW, 1.14%
   * - DRC
     - 0 beyond stock (39,868 stock markers)
     - 0 beyond stock (39,864 stock markers)

``make own-checks`` on the same database: clock insertion 311.8 ps at SS and 188.1 ps at
FF, skew 70.6 ps and 44.6 ps over every sink; SLVT 10.5%; the accumulator loop +222.8 ps
setup at SS and +27.5 ps hold at FF; report cycles 3,283 against 3,422; the scan shift
through all 16 chains, the four-state reset simulation and the floorplan check pass.
``make views`` wrote and checked every hand-off view from ``7_eco``.

What this run does not show: that ``make signoff`` from a clean checkout reproduces the
database (it was built stage by stage), and figures that rest on the typical-only memory
views are estimates. runs/signoff.csv holds this run's figures.
