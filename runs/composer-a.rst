composer-a: the repaired message composer from synthesis, lost to the scan reorder
==================================================================================

A clone of commit a47b634 (the message composer that holds the parser instead of
dropping its ERRORs) ran the flow's stages one after another from synthesis, with
``FLOW_CORES`` = 8, from 16:25 UTC on 2026-12-24. The bench, the mutants and a CI run
shared the machine during placement and routing. The views were committed from it
(7a30d98), and ``signoff run --record -j 8`` ran on its ECO database at commit 7a30d98.
The views were then put back to release 1.0's.

The bench runs of the change
----------------------------

``message_order`` and ``message_rate`` were run on the testbench of ff6b355 with the
composer before the change, and fail there::

   FAIL test=message_order  ERROR [3928.000 ns, core cycle 3928] repetition 0: ERROR 9500000a
        (code 5, type 0, low byte 0a) never reached fab_out
   FAIL test=message_rate   ERROR [3928.000 ns, core cycle 3928] backlog round 0, late and
        early GRANTs, report held 0 cycles: ERROR 95000004 (code 5, type 0, low byte 04)
        never reached fab_out

In the first, the STATUS of the next burst also counted 2 dropped messages. With the
changed composer all twelve runs pass (``make bench``), and ``signoff run --only
lock,design,bench,coverage`` and ``--only mutants`` passed at ff6b355 (29 of 30 and 19
of 20 mutants caught, the two survivors of run record mutants-l3 again).

What it gave
------------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis
     - 332 s
     - 14,054.2 um2 with the memories
   * - floorplan, placement
     - 200 s, 824 s
     - 53% utilization, setup +33.6 ps in the placement report
   * - clock tree
     - 498 s
     - 857 hold endpoints, 1,572 hold buffers at the 7.04 ps margin
   * - global routing
     - 772 s
     - no overflow, setup +0.33 ps, no hold miss at the flow's estimate
   * - detailed routing and final report
     - 3,868 s
     - 21,041 violations after the first iteration, 0 at the end; router peak 27.8 GB
   * - ECO stage
     - 2,098 s
     - 10 memory write-data pins below 2 ps after routing (worst -7.97 ps), 10 hold
       buffers; ``make eco-check`` passed (func SS setup +28.8, FF hold +2.6; shift
       SS setup +86.6, FF hold +2.6)
   * - views
     - 268 s
     - passed

Sign-off failed::

   FAIL  equiv   5 of 9952 registers' next states differ from the synthesised netlist:
         g_lane[1].u_lane.g_derotate[1].u_b_cos.one[3], ...two[2], ...two[3],
         g_lane[1].u_lane.rom_sample_neg_q[14], g_lane[1].u_lane.rom_sample_neg_q[15]
   ERROR power   the workload test=workload fails on the final netlist: ... tag 10 beat 0
         is 100300063f00003a, expected 10030005ce000027
   SIGNOFF FAIL crimper_bpp (not signed off): 24 passed; failed: gatesim, equiv, rtl,
         power, ir

Timing, LVS, DRC, the bench on the RTL, coverage and the mutants passed. The record it
wrote to ``runs/signoff.csv`` was not committed.

Cause
-----

Tracing the D input of ``g_lane[1].u_lane.rom_sample_neg_q[14]`` through each stage's
database showed where the netlist changed:

.. code-block:: text

   3_3_place_gp  neg[2] <- NOR2 <- value[5].QN
   3_place       neg[2] <- NOR2 <- load_slew6327 <- scan_out[3] <- wire6328 <- value[5].QN
   4_cts         neg[2] <- NOR2 <- load_slew6327 <- scan_out_3_port6358 <- wire6328
                                                 <- store_q[0][99].QN

In the placement, ``value[5]`` of lane 1's sample encoder was the last flop of chain 3.
Placement repair put a buffer (``wire6328``) between its output and ``scan_out[3]`` and
hung the encoder's own load on the buffer's output, the port's net. The scan reorder
after the clock tree walks back from ``scan_out`` to the chain's last flop and reconnects
the first buffer's input to the new last flop (``store_q[0][99]``), so the encoder's load
went with it. No earlier run had a functional load on a scan port's net.

Fix
---

Commit fc38322: the reorder moves the chain's tail back through a buffer only while the
net that the buffer drives serves the tail alone. Otherwise the port is reconnected by
itself and the loads stay with the old flop, and the port net left behind is renamed.
The next run starts from this run's placement at the clock tree stage (run record
composer-b).
