hold-a: the flow with the measured hold margin, first attempt for release 1.1
=============================================================================

The first run of the flow with the hold margin of run hold-margin (7.04 ps) and the
post-route hold repair of the ECO stage. It reused that run's placement: synthesis and
placement are unchanged by the new settings, so the steps of ``make signoff`` (``make
final``, ``make eco-fix``, ``make views``, ``signoff run -j 8``, ``make own-checks``) ran
from the clock tree stage on, with the placed database left in place, at commit 821404c's flow, ``FLOW_CORES`` =
8, from 00:35 UTC on 2026-12-24. It was not a fresh clone, and CI ran in a clone beside it
during global and detailed routing (at the lowest priority), so its run times are not a
release run's.

Hold buffers
------------

.. list-table::
   :header-rows: 1

   * - stage
     - run hold-margin (release 1.0's flow, 20 ps)
     - hold-a (7.04 ps)
   * - clock tree stage (RSZ-0046, RSZ-0032)
     - 7,407 endpoints, 8,687 buffers
     - 821 endpoints, 1,567 buffers
   * - global routing
     - 162 endpoints, 169 buffers
     - 105 endpoints, 106 buffers
   * - routed database, cells named as hold buffers
     - 8,856 cells, 645.6 um2
     - 1,673 cells, 122.0 um2
   * - ECO stage, endpoints below 2 ps after routing
     - not run
     - 0

After routing no endpoint lay below the ECO's 2 ps in the functional view at SS or FF::

   Hold after routing: 0 endpoints below 2 ps, worst

so the ECO stage added no hold buffer. Its first reroute of the other nets (the clock
nets at V1 corners) stopped with ``DRT-1231`` on a pin that it had not touched, and the
target's retry routed that pin's net again too::

   [ERROR DRT-1231] Pin g_lane\[0\].u_lane.store_q\[0\]\[128\]/SE does not have access point
   ECO attempt 1 stopped on pins without access: g_lane\[0\].u_lane.store_q\[0\]\[128\]/SE

This is the first time that retry ran inside the ECO target of a full run.

Run time and memory
-------------------

.. list-table::
   :header-rows: 1

   * - step
     - hold-margin, time / peak
     - hold-a, time / peak
   * - clock tree (``4_1_cts``)
     - 17 min 28 s / 2.2 GB
     - 11 min 19 s / 2.1 GB
   * - global routing (``5_1_grt``)
     - 22 min 8 s / 3.1 GB
     - 17 min 50 s / 3.0 GB
   * - detailed routing (``5_2_route``)
     - 82 min 15 s / 29.6 GB
     - 74 min 45 s / 29.0 GB
   * - router's own peak (DRT-0267)
     - 28.9 GB
     - 28.3 GB

The router's peak fell by 0.6 GB with 7,183 fewer cells, within the spread between two
runs of one database (run record drt-memory). Both runs shared the machine with other
work for parts of their routing, so the times are not comparable with release-g's.

The ECO stage's check
---------------------

The second reroute finished clean, and the check then failed in ``shift`` at FF, on 13
port paths into the capture registers::

   ECO_CHECK func FF setup 215.9 hold 2.6 missing 0
   ECO_CHECK func SS setup 35.7 hold 21.3 missing 0
   ECO_CHECK shift FF setup 394.6 hold -3.9 missing 13
   ECO_CHECK shift SS setup 72.3 hold 21.3 missing 0

The worst was ``chan_valid`` to ``u_capture.valid_q`` at -3.91 ps. Its input delay
referred to ``u_capture.burst_freq[17]/CLK``, clocked at 126.4 ps, while the capturing
flop was clocked at 169.5 ps. The port delays count from the register nearest the mean
clock arrival, and the check had computed that mean with ``constraints/shift.sdc`` as
written, where OpenSTA passes no clock through the gates. The mean then covered only
the ungated registers and came early. The check's SE fix-up came after the constraints,
too late to change it. Sign-off, which times the gated registers itself, referred the
same ports to ``u_sequencer.step_next[0][13]/CLK`` and passed all 42 slack items of this
run, with a worst hold of 2.6 ps in ``shift`` at FF.

The check now reads a run-time copy of the shift constraints in which the fix-up stands
in place of the port's constant, so that the mean is taken over every register
(``flow/eco_modes.tcl``). Run again on the same ECO database (``make eco-check``) it
passed, and read what sign-off read at FF::

   ECO_CHECK func FF setup 215.9 hold 2.6 missing 0
   ECO_CHECK func SS setup 35.7 hold 21.3 missing 0
   ECO_CHECK shift FF setup 394.6 hold 2.6 missing 0
   ECO_CHECK shift SS setup 72.3 hold 21.3 missing 0

The ECO's own repair reads the functional constraints, whose mean is taken over every
register, so it was not affected. The ``make eco-fix`` of this run stopped at the first
check, so the run's ``make views`` and sign-off ran on its ECO database anyway (the
sequence goes on after a failed part, as ``make signoff`` does).

Sign-off
--------

``signoff run -j 8`` on the ECO database ended with ``SIGNOFF FAIL crimper_bpp: 28
passed; failed: rebuilt, record``. ``rebuilt`` failed because the committed views are
still release 1.0's, and ``record`` because one main figure moved by more than 2% from
``runs/signoff.csv``. Every other check passed, slack (42 of 42), drc, LVS, IR and
mutants among them. Its figures, against release 1.0 (run release-f):

.. list-table::
   :header-rows: 1

   * - figure
     - release-f
     - hold-a
   * - cell area
     - 12,729.5 um2
     - 12,205.9 um2
   * - placed cells
     - 90,126
     - 82,943
   * - power at SS, func
     - 63.42 mW
     - 63.01 mW (memories 38.88, leakage 2.63)
   * - setup, func, SS / TT / FF
     - +41.5 / +159.6 / +216.0 ps
     - +35.7 / +162.2 / +219.3 ps
   * - setup, shift, SS
     - +69.9 ps
     - +72.3 ps
   * - hold, both modes, SS / TT / FF
     - +42.2 / +27.9 / +9.7 ps
     - +21.3 / +12.1 / +2.6 ps
   * - IR drop
     - 1.43%
     - 1.44%
   * - core clock skew (sign-off's figure)
     -
     - 51.9 ps

The own checks of the run passed, the clock report and the Vt mix among them; their
figures were not read into this record.

Not yet done
------------

This run is not a release run: it started from hold-margin's placement in a checkout
that was not fresh. The views were not renewed (``make views-commit``) and no
``--record`` run was made, so a ``make signoff`` of this commit still fails
``rebuilt`` and ``record``. The named groups and the clock insertion delay were not
read.
