clean-l3b: make signoff at commit f29cfc7
=========================================

``make signoff`` ran in a second fresh clone, of commit f29cfc7, with an empty ``HOME``
and the flow at 8 threads. Synthesis through global routing ran unattended. Detailed
routing was then killed by the kernel while the sign-off and own checks of clean-l3
shared the machine::

   Out of memory: Killed process 27213 (openroad.bin) total-vm:29247976kB,
   anon-rss:28616368kB

``make signoff`` went on to fail every later part for want of a routed database. The
rest of its recipe was then started in the same checkout with nothing else running
beside the router: ``make final && make eco-fix``, ``make views``, ``signoff run
signoff/crimper_bpp.toml -j 8 --out build/signoff/full`` and ``make own-checks``. Before
the sign-off run the checkout moved to commit 031e85f, which changes only the run
records and runs/signoff.csv. The last two ran side by side, so the report cycle check
first found no bench log and was run again once the bench had passed.

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - detailed route
     - 52.7 min; 21,076, 2,451, 1,418, 30, 5, 5 and 0 violations
   * - final report (flow SDC)
     - worst setup slack +35.3 ps, TNS 0
   * - ECO
     - four scan enable nets over 272 ps (275.0 to 290.5 ps), 18 split buffers and 15
       scan port buffers; the router went 401, 51, 34 and 0 violations in 29.6 min
   * - views
     - every hand-off view written and checked (110 s)

This routing is not the one of clean-l3, so the ECO picked four nets instead of three.
The sign-off run took 20 minutes::

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS crimper_bpp: 28 passed; not applicable: lock, frozen, antenna, rebuilt,
   levels, faults

The lock check has nothing to compare from a clone's folder (see clean-l3).

.. list-table::
   :header-rows: 1

   * - figure
     - clean-l3
     - clean-l3b
   * - setup slack, func, SS / TT / FF
     - +34.5 / +156.2 / +219.7 ps
     - +32.7 / +155.2 / +219.9 ps
   * - setup slack, shift, SS
     - +48.5 ps
     - +43.6 ps
   * - hold slack, func, SS / FF
     - +36.6 / +5.9 ps
     - +34.9 / +6.1 ps
   * - placed cells, cell area, utilization
     - 91,400, 12,787 um2, 58.5%
     - 91,404, 12,787 um2, 58.5%
   * - wire length
     - 406,317 um
     - 406,376 um
   * - power, IR drop
     - 61.9 mW, 1.09%
     - 61.9 mW, 1.09% (6.9 mV)
   * - DRC
     - 0 beyond stock
     - 0 beyond stock (40,054 stock markers)
   * - core clock insertion, SS / FF (own check)
     - 328.7 / 203.8 ps
     - 331.5 / 206.1 ps
   * - core clock skew, SS / FF (own check)
     - 73.1 / 51.1 ps
     - 75.8 / 53.7 ps
   * - SLVT share
     - 10.2%
     - 10.2%
   * - accumulator loop, setup SS / hold FF
     - +216.2 / +27.1 ps
     - +213.9 / +27.0 ps
   * - lane products, setup SS / hold FF
     - +288.0 / +30.2 ps
     - +289.0 / +28.3 ps
   * - lane fan-in, setup SS / hold FF
     - +201.2 / +17.2 ps
     - +200.1 / +18.5 ps

Every own check passed: clock report, critical slack, report cycles (3,283 of 3,422),
SLVT share, scan shift through the 16 chains (309 s), the four-state reset simulation
and the floorplan check.

The clock tree has little room left: insertion is 18.5 ps under its 350 ps cap and skew
4.2 ps under its 80 ps cap at SS. What this run does not show: one ``make signoff``
that finished without being restarted. The stages that ran after the restart are the
same targets that ``make signoff`` calls, on the same checkout.
