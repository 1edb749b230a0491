rebuild-l3: make signoff with the new scan order, clock tree, outline and enable trees
======================================================================================

``make signoff`` ran alone on the machine in a fresh clone of commit ed018ca, with the flow
at 8 threads, from 05:47 UTC. It was not restarted, and it was stopped at 07:28
in its sign-off run. The commit carries the
changes of runs ``cts-order`` (scan order by leaf group, SLVT clock cells, trim window of
55 ps) and ``floor-l3`` (1.2:1 die, packed memory row, gate enable trees), and builds the
scan port buffers and scan enable leaves after the clock tree, so that the ECO stage has
nothing left to reroute. A first start at commit 69353d2 was stopped in its clock
tree stage, 17 minutes in, once the clock tree stage of the working build had shown
105.6 ps of skew at SS on estimates with the 70 ps trim window (see ``cts-order``).
That first start's ``make signoff`` went on in its removed checkout for a few minutes and
wrote failing view checks into the same log; those lines are not from this run.

The run went through the flow, the ECO stage (nothing to fix, so no new routing) and
``make views``, which failed. Its sign-off run had passed 17 checks and failed structure
and constrained when it was stopped, because the cause was clear and the machine was
needed for the repair below. The same routed database was then signed off in the
same checkout at commit 7fe22f5 (``signoff run signoff/crimper_bpp.toml -j 8 --out
build/signoff/full``, 17 minutes), followed by ``make own-checks``::

   FAIL  structure    3 of 6 items passed, 45 s
   FAIL  constrained  17 of 19 items passed, 448 s
   FAIL  record       17 of 19 items passed, 0 s
           fail excepted_endpoints: 2828, recorded as 2830 (within 0.02)
           fail power_mw: 63.419, recorded as 61.931 (within 1.24)
   SIGNOFF FAIL crimper_bpp (not signed off): 25 passed; failed: structure, constrained,
   record; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Structure and constrained fail on one fault of the flow, described below, which also
fails the own checks ``scan_shift`` and ``floorplan``. The record fails because the power
and the count of excepted endpoints moved with the design; ``runs/signoff.csv`` was not
renewed, because this database does not sign off.

Stages
------

Run time and peak memory of each stage, from the flow's logs and from
``build/signoff_times.txt``:

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - peak memory
   * - synthesis (canonicalize, Yosys, read)
     - 3.5 min
     - 0.9 GB
   * - floorplan, macros, taps, power grid
     - 1.6 min
     - 1.2 GB
   * - global placement with scan stitch, resize, detailed placement
     - 8.3 min
     - 1.9 GB
   * - clock tree, scan order, scan buffers, repair
     - 6.8 min
     - 2.2 GB
   * - global route and repair
     - 11.4 min
     - 3.1 GB
   * - detailed route (8 threads)
     - 48.0 min
     - 28.6 GB
   * - fill, final report, GDS
     - 5.3 min
     - 3.3 GB
   * - ``make final`` in all
     - 85.3 min
     - 28.6 GB
   * - ECO stage (nothing to fix) and GDS
     - 0.9 min
     - 1.6 GB
   * - ``make views`` (failed on the ``scan_in`` arcs)
     - 3.4 min
     - 1.6 GB
   * - ECO stage on the mended scripts (stopped by DRT-1231)
     - 15.4 min
     - 29.4 GB
   * - sign-off run
     - 16.7 min
     - 10.1 GB
   * - own checks
     - 5.0 min
     - 1.6 GB

Detailed routing memory
-----------------------

Detailed routing needs most of the memory of the run: 28.3 GB in ``clean-l3b`` at 8
threads, which is why it was killed there while other runs shared the 47 GB machine. The
router's own lines show where it goes. In the first iteration of ``clean-l3`` the process
grew from 3.3 GB after track assignment to 25.0 GB at 80% of the die and never shrank::

   Completing 10% with 0 violations.    memory = 8904.50 (MB)
   Completing 20% with 0 violations.    memory = 16233.12 (MB)
   Completing 30% with 3327 violations. memory = 20296.59 (MB)
   ...
   [INFO DRT-0267] cpu time = 01:32:59, elapsed time = 00:12:32, memory = 25161.12 (MB), peak = 26334.15 (MB)

Two probes ran the first iteration again on the global-route database of ``clean-l3`` at 8
threads (``do-5_2_route``), each with one change to the memory allocator and nothing
else:

* With ``MALLOC_ARENA_MAX=2`` pin access ran on about three cores and had done 10,000 of
  54,927 pin groups after 20 minutes, against 5.6 minutes for the whole of it before. The
  probe was stopped.
* With jemalloc preloaded (Debian's ``libjemalloc2``) the iteration ended with the same
  21,129 violations in 12.5 minutes. The process now swung between 5.6 and 20.6 GB and
  held 4.7 GB after the iteration, but its peak was still 24.8 GB::

     Completing 20% with 0 violations.    memory = 15443.31 (MB)
     Completing 30% with 3327 violations. memory = 5589.92 (MB)
     Completing 50% with 3327 violations. memory = 20588.27 (MB)
     [INFO DRT-0267] cpu time = 01:35:02, elapsed time = 00:12:29, memory = 4738.24 (MB), peak = 24842.70 (MB)

The peak is therefore the router's own working set, the batch of search regions that it
routes at once in its first iteration, and the default allocator only keeps that memory
after the batch has ended. The allocator was not changed, because it does not lower the
peak. The fewer hold buffers of this run (about 2,000 fewer cells) did not lower it
either: 28.0 GB at 8 threads, with 20,887, 2,332, 1,659, 28, 4, 4 and 0 violations in
48 minutes. ``make signoff`` therefore runs with nothing beside it, and the
run needs about 29 GB free.

Results
-------

Before and after, against the signed-off clean rebuilds (``clean-l3`` for the cell
counts, which were measured on its database, and ``clean-l3b`` for sign-off's figures).
Hold buffers are the cells named ``hold*`` in ``6_final.odb``, scan wire length the sum
of Manhattan distances between neighbouring flops in chain order.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - ``rebuild-l3``
   * - die
     - 185.868 x 155.790 um, 1.193:1
     - 186.948 x 155.790 um, 1.2000:1, 29,124.6 um2
   * - hold buffers at the clock tree stage (RSZ-0032)
     - 10,642
     - 8,622
   * - hold buffers in the routed database, their area
     - 10,864, 792.0 um2
     - 8,794, 641.1 um2
   * - placed cells, cell area, utilization
     - 91,400, 12,786.6 um2, 58.5%
     - 90,064, 12,725.0 um2, 57.9%
   * - scan wire length
     - 26,167 um
     - 28,792 um
   * - core clock insertion, SS / FF (own check)
     - 331.5 / 206.1 ps
     - 273.8 / 188.3 ps
   * - core clock skew, SS / FF (own check)
     - 75.8 / 53.7 ps
     - 63.5 / 53.6 ps
   * - mean core clock arrival at the registers, SS (sign-off)
     - 270.1 ps
     - 224.6 ps
   * - SLVT share
     - 10.2%
     - 11.6%
   * - setup slack, func, SS / TT / FF
     - +32.7 / +155.2 / +219.9 ps
     - +43.8 / +162.1 / +217.9 ps
   * - setup slack, shift, SS
     - +43.6 ps
     - +70.1 ps
   * - hold slack, func, SS / TT / FF
     - +34.9 / - / +6.1 ps
     - +39.6 / +26.9 / +6.9 ps
   * - power, IR drop
     - 61.9 mW, 1.09% (6.9 mV)
     - 63.4 mW, 1.44% (9.0 mV)
   * - wire length, vias
     - 406,376 um
     - 413,040 um, 862,611
   * - DRC, LVS
     - pass
     - pass (0 beyond stock, 40,825 stock markers)

The insertion delay is 46 ps and the skew 6.5 ps under the aims of 320 and 70 ps at SS.
Clock power is 8.0 mW of the 63.4 mW.

Critical paths on their own (own check ``critical_slack``, routed parasitics):

.. list-table::
   :header-rows: 1

   * - group
     - setup SS / TT / FF
     - hold SS / TT / FF
   * - accumulator loop (239 endpoints)
     - +225.3 / +434.2 / +543.8 ps
     - +61.4 / +40.8 / +26.8 ps
   * - lane products (852)
     - +300.0 / +513.9 / +623.7 ps
     - +77.3 / +50.4 / +30.5 ps
   * - lane fan-in (544)
     - +199.7 / +421.0 / +541.7 ps
     - +53.6 / +34.7 / +18.3 ps

The worst shift-mode path is still the 0.8 ns bound from ``core_rst_n`` to a clock gate
copy of lane 2, now through the enable tree of ``floor-l3`` (three ``BUFx6f`` levels,
the longest stage 73 ps) instead of a chain::

   0.4548 ^ _118177_/Y (INVx1_ASAP7_75t_R)                                  118.1 ps
   0.5070 ^ g_lane[2].u_lane.u_clock_gate.u_icg_enable_buffer51/Y (BUFx6f)
   0.5805 ^ g_lane[2].u_lane.u_clock_gate.u_icg_enable_buffer50/Y (BUFx6f)
   0.6470 ^ g_lane[2].u_lane.u_clock_gate.u_icg_enable_buffer44/Y (BUFx6f)
   0.6502 ^ g_lane[2].u_lane.u_clock_gate.u_icg_clone73/ENA
   0.0701   slack (MET)

Its arrival fell from 678 to 650 ps. The enable's own driver, an ``INVx1`` with seven
loads, still takes 118 ps.

Own checks: clock report, critical slack, SLVT share, report cycles (3,283 of 3,422) and
the four-state reset simulation passed. The scan shift simulation and the floorplan
check failed on the 15 broken chains::

   FAIL chain 0: broken after scan_in[0]: no scan input or scan_out is reached
   FAIL 692 flops in chains, 9948 expected
   SCAN FAIL

What this run does not show: a sign-off of the current scripts. The scan port fix was
checked only at the clock tree stage of the working build, the ECO stage's retry after
DRT-1231 does not exist, and neither the views nor ``runs/signoff.csv`` were renewed.


Scan port buffers the wrong way round
-------------------------------------

Sign-off failed structure and constrained on one cause (lines from the whole run on the
same database)::

   FAIL  structure    3 of 6 items passed, 42 s
         fail unread_input: 15 unread inputs not listed under [[allow]] what = "unread_input": scan_in[0], ...
         fail undriven: 15 undriven nets and pins not listed under [[allow]] what = "undriven": g_lane[1].u_lane.g_round[3].total[2].SI, ...
         fail drivers: 15 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_in[0], ...

and ``make views`` failed on the missing ``scan_in`` arcs of every Liberty model. In the
database the buffer that ``flow/scan_buffers.tcl`` put at ``scan_in[0]`` drove the port's
net from its output, and its input took the first flop's SI::

   scan_in[0] net scan_in[0] bterms 1
      scan_in_0_port_buffer6517 Y BUFx4f_ASAP7_75t_L
         A -> scan_in_0_port6514: {g_sample\[0\].u_sram.rdata\[1\]/SI}

``insert_buffer -load_pins`` takes the port as a load, which is right for an output
port only. The scan reorder had left the 15 core ``scan_in`` ports without the buffer
that placement gave them, so this was the first time the script buffered an input port;
the ECO stage had the same code and the same blind spot, and its check took a lone
buffer on the port's net as correct whichever pin it was. Both now give an input port
its buffer with ``insert_buffer -net`` and look at the direction of the buffer's pin.
The ECO stage also turns such a buffer round on a routed database. On the clock tree
stage of the working build (commit 7fe22f5, 4 threads) the fixed script gives every
``scan_in`` port a buffer input as its only load (hold repair then adds a buffer behind
it), and the scan shift simulation passes through all 16 chains of that database::

   chains 16, lengths 617 to 692
   flops in chains 9948 of 9952 in the design
   SCAN PASS

The routed database of this run was then mended by that ECO stage, in the same checkout
after a ``git pull`` to commit 7fe22f5, which changes only the two scripts::

   Scan port buffers the wrong way round: 15
   Port buffer scan_in_0_port_buffer6517 turned round (nets scan_in[0], scan_in_0_port6514)
   ...
   [ERROR DRT-1231] Pin u_fifo_in.mem_q\[15\]\[21\]/SE does not have access point
   Error: eco_fix.tcl, 270 DRT-1231

The router stopped at 90% of its first iteration on an SE pin of a net that the ECO had
not touched. The known remedy is to destroy that net's wires too and route again; the
ECO stage does not do that yet, and it was not tried, because the reroute would not have
ended in time for the sign-off run. The ECO stage is not needed by a rebuild with the
fixed scripts, since nothing is left for it to fix.

The figures below are therefore from the unmended routed database. The fault changes
only the 15 ``scan_in`` nets and the SI pins behind them. A fresh clone of 7fe22f5 or
later builds the buffers the right way round at the clock tree stage and has not been
run to the end.
