cts-order: scan order by leaf group, SLVT clock cells
=====================================================

The clock tree stage of clean-l3 added 10,642 hold buffers, about 11.6% of the placed
cells and 5% of the area::

   [INFO RSZ-0046] Found 8171 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 10642 hold buffers.

Of these, 9,266 stand in front of SI pins. The chains are stitched by location at global
placement, before the clock gates are cloned, so neighbours in a chain often hang on
different gate copies whose arrivals differ by up to 70 ps. In clean-l3, 5,737 scan links
got one hold buffer and 1,594 links got two to six.

All runs started from the placed database of clean-l3 (commit 23eb7b3) with uncommitted
changes to ``flow/cts_post.tcl`` and ``flow/config.mk``. They ran ``do-4_1_cts`` at 2 or 3
threads each, two at a time, within 6 threads, and took 10 to 13 minutes each.

Scan order
----------

Right before timing repair, when the tree is built and trimmed and the arrivals are
known, ``cts_post.tcl`` now traces each chain from its ``scan_in`` port and orders it
again. The flops and ports of each chain stay the same. The chain passes through one leaf
group at a time (the flops on one gate copy or leaf buffer), in the order of the
placement stitch. Of the next four groups it takes the one with the lowest cost in wire
plus 1 um for each ps by which the group's first flop is clocked after the flop before it.
The end rule for synchronizers is applied again, and ``scan_chains.txt`` is written again
in the same format. The chains at global placement are unchanged, so ``ci-place`` checks
the same thing as before.

With the scan order alone (run A, clock cells as in clean-l3) hold repair inserted 8,489
buffers::

   [INFO RSZ-0046] Found 7333 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 8489 hold buffers.

Links with two or more hold buffers fell from 1,594 to 397. Most of the remaining hold
buffers are one a link, and the reorder can't remove those. On a link within one gate copy
(run D, FF, estimated parasitics) the flop's clock to QN is 28.2 ps against 10 ps of
uncertainty and 4.9 ps of hold time, which leaves about 13 ps without a buffer, under the
margin of 20 ps::

   28.2  191.0 v g_lane[0].u_lane.prod_control_q[0]/QN (SDFHx1_ASAP7_75t_L)
   14.4  205.4 v hold8834/Y (BUFx2_ASAP7_75t_R)
         27.5   slack (MET)

A sample of 300 such links carried 24.0 to 36.3 ps of hold slack with their one buffer.

Insertion delay
---------------

On the latest sink of clean-l3 (``u_fifo_out.rd_ptr_seen_q[3]``, estimated parasitics,
SS) the insertion of 389.9 ps is built up as follows:

.. list-table::
   :header-rows: 1

   * - stage
     - cell
     - delay, ps
   * - port and port buffer
     - ``BUFx16f``
     - 37.4
   * - root, with the wire from the west edge
     - ``BUFx12f``
     - 68.5
   * - three levels of the tree
     - ``BUFx8``, ``BUFx8``, ``BUFx12f``
     - 130.4
   * - leaf of the tree, 14 loads and 67.5 fF
     - ``BUFx12f``
     - 83.4
   * - leaf buffer of the ungated flops, 86 ps input slew
     - ``BUFx12f``
     - 69.3

This sink is an ungated flop. The leaf buffers of the ungated flops are hung on the tree
after it was built, on the clock net of the nearest gate, so that some of the tree's leaf
nets carry several of them (up to eight in run B). The tree that the builder made for
the ungated flops also stayed on the root, because its dummy loads (``clkload*``) kept
its nets loaded.

Three changes were made, each in a run of its own on top of the one before:

* B: every clock cell is SLVT (tree buffers, port buffers, gate copies, leaf and trim
  buffers). This adds about 820 SLVT cells. Counted as cells whose names end in ``_SL``,
  the share goes from 10.2% to 11.4%.
* C: each leaf buffer of the ungated flops goes on the least loaded gate clock net within
  20 um of the nearest one.
* D: tree buffers whose nets drive only dummy loads are removed with them (54 buffers
  instead of 5).

The flow's own trim lines (clock wires on M5)::

   clean-l3  Skew trim 2: sinks from 267.6 to 349.4 ps at the slow corner
   B         Skew trim 1: sinks from 228.3 to 295.5 ps at the slow corner
   C         Skew trim 1: sinks from 223.1 to 287.1 ps at the slow corner
   D         Skew trim 1: sinks from 221.6 to 285.6 ps at the slow corner

Results
-------

Clock figures come from ``scripts/clock_report.tcl`` on each ``4_cts.odb`` with
``constraints/func.sdc`` and parasitics estimated from placement (the platform's clock
wire estimate, 51 ohm/um). The wrapper ``corner_sessions.py`` won't run the clock report
without a SPEF, so the report was started in ``openroad`` with the same session settings.
The slacks come from the same sessions. The hold buffers and their area are the cells
named ``hold*``. Scan wire length is the sum of Manhattan distances between neighbouring
flops in chain order.

.. list-table::
   :header-rows: 1

   * - figure
     - clean-l3
     - A
     - B
     - C
     - D
   * - hold buffers (RSZ-0032)
     - 10,642
     - 8,489
     - 8,583
     - 8,664
     - 8,655
   * - hold buffer area, um2
     - 775.8
     - 618.8
     - 625.7
     - 631.6
     - 630.9
   * - hold buffers in front of SI pins
     - 9,266
     - 7,041
     - 7,025
     - 7,057
     - 7,056
   * - hold WNS, FF
     - -5.3
     - -5.7
     - -6.6
     - 0.0
     - 0.0
   * - setup WNS, SS
     - -11.1
     - -11.1
     - -7.6
     - -11.6
     - -10.6
   * - scan wire length, um
     - 26,164
     - 28,369
     - 28,368
     - 28,368
     - 28,368
   * - insertion, SS
     - 389.9
     - 389.9
     - 336.0
     - 326.3
     - 324.2
   * - skew, SS
     - 92.8
     - 92.8
     - 89.4
     - 81.0
     - 81.0
   * - insertion, FF
     - 266.3
     - 266.3
     - 251.2
     - 239.9
     - 237.9
   * - skew, FF
     - 79.5
     - 79.5
     - 81.8
     - 70.5
     - 70.5
   * - placed cells
     - 91,107
     - 88,954
     - 88,750
     - 88,828
     - 88,733
   * - cell area, um2
     - 12,756.6
     - 12,599.7
     - 12,569.7
     - 12,575.1
     - 12,556.6

These hold figures use the platform's clock wire estimate, while the flow repaired to
20 ps with clock wires on M5, so the two differ. In run D the worst hold endpoints at FF
are scan links, all met::

   u_fabric_out.second_data_q[14]/SI (SDFHx1_ASAP7_75t_L)  142.5  142.5    0.0 (MET)
   u_capture.burst_sco[13]/SI (SDFHx1_ASAP7_75t_L)  227.5  228.6    1.1 (MET)

The second runs from a gate copy clocked at 162.6 ps to an ungated flop at 229.8 ps, a
step that the order left in place.

Run D is what the scripts now build. On estimates its insertion is 66 ps (17%) below
clean-l3's at SS and its skew 12 ps lower. The routed figures at SS (331.5 and 75.8 ps in
clean-l3b, 328.7 and 73.1 ps in clean-l3) are on extracted parasitics and read 15% and 18%
below the estimates here. Scaled alike, D would give about 276 and 66 ps, inside the aim
of 320 and 70 ps. That is a projection: D has not been routed.

After repair the flow's own report (flow SDC, both corners) reads::

   clean-l3  worst slack max -79.47   worst slack min 18.11
   D         worst slack max -10.10   worst slack min 16.99

Global route then ran once on run D (``do-5_1_grt``, 3 threads), with 0 overflow and
548,338 um of wire (549,819 um in clean-l3). Its repair lines, against clean-l3's::

   clean-l3  [INFO RSZ-0094] Found 843 endpoints with setup violations.
             final ... -3.531 ... u_fifo_in.mem_q\[6\]\[15\]/SE
             [INFO RSZ-0032] Inserted 222 hold buffers.
   D         [INFO RSZ-0094] Found 543 endpoints with setup violations.
             final ... 0.176 ... g_lane\[0\].u_lane.corr_curvature_rows_q\[25\]/SE
             [INFO RSZ-0032] Inserted 200 hold buffers.

The global-route report then reads ``worst slack max 0.39`` and ``tns max 0.00``, against
-20.25 and -419.57 in clean-l3. It took 21.4 min.

The scan shift simulation passed on run B's database (287 s) and on run D's::

   scripts/scan_shift.sh --work build/scan_check <4_cts.odb of D>
   chains 16, lengths 617 to 692
   SCAN PASS
   run time 294 s

What was not done
-----------------

* Only global route ran, on run D. The clock figures are from estimated parasitics of
  the clock tree stage only, and no figure was taken from the global-route database.
* ``make ci-place`` was not run. The stitch at global placement is unchanged, and
  ``scripts/check_floorplan.py`` passed on run D's ``4_cts.odb`` (chains of 617 to 692
  flops, none ending on a synchronizer's first stage).
* Two comments in ``flow/cts_post.tcl`` and one in ``flow/config.mk`` changed after run D
  started. No command changed.
* ``scan_chains.txt`` is read by no script (the shift simulation traces the netlist), so
  only its format was checked.

On the rebuild's floorplan
--------------------------

The scan order and the clock cells of run D were merged with the 1.2:1 die and the
gate-enable trees of run ``floor-l3`` and with the scan port buffers and scan enable
leaves built after the tree (``flow/scan_buffers.tcl``), and the clock tree stage ran at
8 threads in the working build (commit 69353d2). The first attempt stopped in
``insert_buffer`` (``[ERROR EST-0104] inconsistent parasitics state``) on the database
that the reorder had edited; the scan buffer script now estimates the parasitics again
first. Measured alike (platform's clock wire estimate, SS and FF):

.. list-table::
   :header-rows: 1

   * - figure
     - D, old die
     - merged, trim window 70 ps
     - E, trim window 55 ps
   * - hold buffers (RSZ-0032)
     - 8,655
     - 8,614
     - 8,622
   * - trim buffers
     -
     - 8
     - 339
   * - insertion, SS / FF
     - 324.2 / 237.9
     - 334.7 / 253.0
     - 334.7 / 253.0
   * - skew, SS / FF
     - 81.0 / 70.5
     - 105.6 / 99.0
     - 93.3 / 91.1
   * - flow's setup / hold slack
     - -10.1 / +17.0
     - -1.3 / +19.3
     - +0.8 / +19.6

On the merged database the latest sinks are ungated registers of the packet unit and the
capture unit (``u_packet.cfg_freq[20]`` at 334.7 ps), behind a tree leaf buffer that
drives ten loads and 57 fF, 101.8 ps on this estimate. The earliest are gate clock pins
(``_104415__clone5/CLK`` at 229.1 ps), which precede their own registers by the gate's
delay. The trim then stopped short, because with a window of 70 ps nothing was more than
70 ps ahead of the latest sink by its own estimate (clock wires on M5)::

   Skew trim 1: sinks from 215.4 to 283.1 ps at the slow corner
   Skew trim buffers: 8

With the window at 55 ps (run E, ``CTS_TRIM_WINDOW=55`` on the make command line, 6
threads) three rounds added 339 buffers::

   Skew trim 2: sinks from 221.8 to 283.1 ps at the slow corner
   Skew trim buffers: 339

Run E is what the scripts now build (commit ed018ca), and the rebuild measures its routed
insertion and skew. The late tail behind the loaded tree leaves of the control units is
not fixed by the trim; it is the next thing to work on if the routed skew misses 70 ps.

Routed figures
--------------

Run E routed in ``rebuild-l3`` (commit ed018ca) with 8,794 hold buffers (641.1 um2) in
the final database, against 10,864 (792.0 um2) in ``clean-l3``. The own clock report on
the routed database, with extracted parasitics, gives 273.8 ps of insertion and 63.5 ps
of skew at SS, and 188.3 and 53.6 ps at FF, inside the aims of 320 and 70 ps at SS.
Scan wire length rose from 26,167 to 28,792 um.
