hold-margin: what the placement estimate loses in hold slack by routing
=======================================================================

Release 1.0 repaired hold at the clock tree stage to a margin of 20 ps and added 8,687
hold buffers there, most of them on scan links. The margin had been kept to cover the
difference between the flow's parasitics and sign-off's (review row C2), but it had never
been measured. This run measures it and sets the margin from it.

What was run
------------

* ``make final`` at commit 0167ef4 (release 1.0's flow, ``FLOW_CORES`` = 8), on
  2026-12-23 from 21:39 UTC. Its clock tree stage found 7,407 hold endpoints and inserted
  8,687 hold buffers, as in run release-f, and global routing inserted 169 more.
* ``scripts/hold_margin.py`` on that run's ``4_cts.odb`` and ``6_final.odb``, with
  ``constraints/flow.sdc`` (the constraints that hold repair reads, ``scan_en`` free), in
  one OpenROAD session per point and corner (``scripts/hold_margin.tcl``, two threads
  each). The endpoints are those behind a hold buffer, traced through combinational
  cells to register, memory and output pins: 8,009 at the clock tree stage, 8,240 in the
  routed database. At the clock tree stage the wires are estimated from placement with
  the clock wires on M5, as that stage estimates them, and the slack is read again with
  every hold buffer removed (``remove_buffers``, wires estimated again). The routed
  database is extracted in the session with the platform's rules.
* Each endpoint is classed by its worst hold path at the clock tree stage: scan links
  within one clock leaf group (launching and capturing flop on the same clock net), scan
  links between groups, functional register paths, memory paths and port paths.
* The loss is the slack at the clock tree stage less the routed slack, both with the
  buffers in. It is taken only over endpoints with as many hold buffers in front of them
  at both points, since global routing repairs hold again and a buffer added there would
  hide part of the loss. This leaves out 146 of the 8,009.

The per-endpoint table that the script wrote is committed as
``runs/hold-margin-endpoints.tsv.gz``. The routed slack without a buffer was not timed,
since removing a buffer from the routed database leaves its nets without extracted
parasitics. The script gives it as the slack without buffers at the clock tree stage less
the endpoint's loss, which assumes that the loss does not depend on the buffer.

Loss by class
-------------

Loss from the clock tree stage to routing in ps, and the endpoints whose slack at the clock
tree stage without buffers lies below 7.04 ps, at FF and SS:

.. list-table::
   :header-rows: 1

   * - class
     - endpoints
     - loss at FF, median / 99th percentile / max
     - loss at SS, median / 99th percentile / max
     - slack without buffers at FF, least
     - below 7.04 ps at FF without buffers
   * - scan links within a group
     - 5,287
     - +0.3 / +2.26 / +6.6
     - +0.5 / +3.08 / +11.8
     - +11.96
     - 0
   * - scan links between groups
     - 1,219
     - +0.3 / +5.76 / +11.7
     - +0.7 / +7.83 / +19.2
     - -30.0
     - 367
   * - functional register paths
     - 1,032
     - +0.6 / +7.04 / +9.8
     - +0.8 / +11.01 / +17.1
     - -13.9
     - 83
   * - memory paths
     - 162
     - +1.1 / +16.93 / +17.3
     - +2.7 / +17.88 / +18.3
     - -22.2
     - 65
   * - port paths
     - 309
     - -5.0 / +2.46 / +7.9
     - -3.3 / +10.39 / +14.8
     - -43.9
     - 306

Pooled over every class the 99th percentile is 5.88 ps at FF and 7.84 ps at SS. No
endpoint in the routed database missed hold at either corner (the margin of 20 ps
covered every loss). At FF the scan links within a group, 5,287 of the 8,009, had 11.96 to
31.9 ps without a buffer, so every buffer on them was due to the margin alone.

The margin
----------

The classes differ. ``HOLD_SLACK_MARGIN`` is set to 7.04 ps, the 99th percentile of the
loss at FF on functional register paths, which is the largest of the four classes that
carry nearly all hold buffers. The flow's repair takes one margin, so the memory paths
(16.93 ps) and the port paths at SS (10.39 ps) get no margin of their own at the clock
tree stage, and what they lose beyond 7.04 ps is repaired after routing by the ECO stage.
At FF the scan links and functional paths set the margin: without buffers each scan link
within a group had at least 24.6 ps more slack at SS than at FF, and each functional path
13.7 ps more. Of the port paths, 228 of 311 had less than 11 ps more at SS.

The ECO stage's own margin, ``ECO_HOLD_MARGIN``, is 2 ps. Its repair sees the new
buffers' nets without parasitics until they are routed, and the stage's check after the
reroute times the result on a fresh extraction.

Post-route repair and its check
-------------------------------

* The ECO stage times the routed database with ``6_final.spef`` read for each corner and
  the functional constraints. On this run's ``6_final.odb`` with the margin at 15 ps (a
  trial that stopped before the reroute) it found 7 endpoints below 15 ps, the worst at
  9.69 ps, and ``repair_timing -hold`` added 7 cells and left none below 15 ps::

     Hold after routing: 7 endpoints below 15 ps, worst 9.688556
     [INFO RSZ-0032] Inserted 4 hold buffers.
     Hold repair: 7 cells added, 0 endpoints still below 15 ps, worst

* A first version read the shift constraints after the functional ones in the same
  session. The sign-off SDC's port delays refer to register clock pins, and the second
  read stopped with ``chan_valid already has an input delay with a reference pin, which
  OpenSTA can't replace or unset``. The repair therefore reads the functional
  constraints once. They time every scan input too: on the globally placed database
  9,948 of 9,948 scan inputs had a hold slack under ``constraints/func.sdc``, against 473
  under ``constraints/shift.sdc``, where OpenSTA passes no clock through the gates.
* The check (``flow/eco_check.tcl``, target ``eco-check``) extracts the database afresh
  and times each mode at SS and FF in its own session, ``shift`` with SE held at the
  scan flops. On this run's ``6_final.odb`` it printed::

     ECO_CHECK func FF setup 213.0 hold 9.7 missing 0
     ECO_CHECK func SS setup 42.7 hold 42.3 missing 0
     ECO_CHECK shift FF setup 395.3 hold 8.0 missing 0
     ECO_CHECK shift SS setup 70.0 hold 42.3 missing 0

  Sign-off gave release 1.0 a hold slack of +9.7 ps at FF and a shift setup slack of
  +395.3 ps at FF (run release-f, on the ECO database). This first version of the check
  read 8.0 ps of hold in shift at FF, since it took the port delays' reference from the
  ungated registers only; run record hold-a gives the correction.
* The check was seen to fail: with the core clock's hold uncertainty raised from 10 to
  25 ps in a copy of the functional SDC it printed ``ECO_CHECK func FF setup 213.0 hold
  -5.3 missing 7`` and stopped with an error.

A trial clock tree at 6 ps, started before the routed figures were in, found 761 hold
endpoints and inserted 1,479 hold buffers at the clock tree stage, and global routing
inserted 97 more (4 threads; cell area 12,331 um2 at global routing against 12,862 um2 in
this run).

What was not checked
--------------------

* The classes come from the clock tree stage's worst path at each endpoint. An endpoint
  with several kinds of path is counted once.
* The loss was measured on one run of release 1.0's flow. The new margin changes which
  endpoints get buffers, so the routed release run checks the result.
* Sign-off's own extraction was compared only through its worst figures, not endpoint by
  endpoint.
