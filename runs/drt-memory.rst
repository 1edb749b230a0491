drt-memory: where the detailed router's 28 GB goes
==================================================

Detailed routing of the block takes about 28.5 GB at 8 threads (release-d, release-e,
release-f), and the ECO stage's reroute 29.6 GB, so ``make signoff`` needs the machine
to itself. The router's log of release-f shows 3.8 GB after track assignment and
9.1, 16.3 and 20.4 GB at 10, 20 and 30% of the first iteration, 25.2 GB at its end,
and then 25 to 28.5 GB through the later iterations, whose workers are few. The
question was whether that is memory in use or memory that glibc's allocator keeps
after the workers free it.

Runs
----

Both trials routed release-e's canonical global-route database (equal in bytes to
release-f's) with the flow's ``5_2_route`` step of commit 3c1d30a at 8 threads, in a
clone of their own, after release-f's ``make signoff`` had ended. Its ``--record`` run
(six jobs) shared the machine with the first trial and the first five minutes of the
second.

* ``MALLOC_ARENA_MAX=2`` (glibc with two arenas): pin access, which takes 4 min 27 s
  in release-f, had done 10,000 of its 54,957 instance groups after 20 minutes, with
  about 13% of the machine's time in the kernel, which points to eight threads contending
  for two arenas. The trial was stopped there.
* ``LD_PRELOAD`` of the system's jemalloc 5.3 (``libjemalloc2``), from 03:52 UTC with
  nothing beside it after 03:57: the routed database is equal in bytes to release-e's and
  release-f's (``5_2_route`` d8b7a8b3737eb19bf21f), with the same violation count after
  every iteration (20,880, 2,402, 1,695, 22, 2, 2, 0). The step took 2,599 s against
  2,185 s, and the router's own peak was 25.6 GB against 28.5 GB.

Figures
-------

.. list-table::
   :header-rows: 1

   * - allocator
     - first iteration
     - memory at 10 / 20 / 30 / 50% of it (GB)
     - after it (GB)
     - peak (GB)
     - detailed routing (s)
   * - glibc (release-f)
     - 10 min 14 s
     - 9.1 / 16.3 / 20.4 / 22.0
     - 25.2
     - 28.5
     - 2,185
   * - jemalloc
     - 13 min 18 s
     - 8.6 / 15.7 / 6.2 / 20.9
     - 4.3
     - 25.6
     - 2,599

What it shows
-------------

Under jemalloc the resident memory falls back to 6.2 GB between the 20% and the 30%
mark of the first iteration, and to 4.3 GB after it, but climbs to 16 to 25 GB within
the stretches between. So the peak is memory in use by the routing workers that are
alive together, and the 25 GB that the glibc runs hold after the first iteration is
memory freed by the workers and kept by the allocator. The allocator changes what is
held between stretches, but the peak falls by only about a tenth, at a fifth more time. Under jemalloc the marks from 10 to 100%
of the first iteration read 8.6, 15.7, 6.2, 13.1, 20.9, 10.3, 18.6, 7.3, 16.0 and
5.1 GB, so the workers' memory is given back several times within the iteration.

The peak is therefore not brought down by the allocator, and a saving of 3 GB does not
make room for a second router on the machine, so jemalloc is not adopted. What would
bring it down is fewer workers alive together or smaller ones, which the flow cannot
set.

The flow keeps glibc's allocator.

Thread count (trial ``drt-t4``)
-------------------------------

The same database was routed again with the same step of commit 3c1d30a at 4 threads in
place of 8, through the first two iterations (``DETAILED_ROUTE_END_ITERATION=1``), alone on
the machine, from 05:38 to 06:37 UTC on 2026-12-23. Each trial was a clone of commit
3c1d30a with release-e's ``build/flow`` results, logs, reports and objects copied in,
``5_2_route.odb`` and everything after it removed, and the flow's own step run as::

    make -C build/flow -f $FLOW_HOME/Makefile DESIGN_CONFIG=$PWD/flow/config.mk \
      WORK_HOME=$PWD/build/flow NUM_CORES=4 DETAILED_ROUTE_END_ITERATION=1 \
      DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*' do-5_2_route

Both iterations ended with the same violation counts as at 8 threads
(20,880 and 2,402), and the counts at every tenth of each iteration were equal too.

.. list-table::
   :header-rows: 1

   * - threads
     - memory at 10 / 20 / 30 / 50 / 80% of the first iteration (GB)
     - peak after the first / second iteration (GB)
     - first / second iteration (min:s)
   * - 8 (release-f)
     - 9.1 / 16.3 / 20.4 / 22.0 / 25.2
     - 26.8 / 28.5
     - 10:14 / 10:56
   * - 4 (drt-t4)
     - 8.4 / 15.6 / 19.8 / 21.3 / 24.4
     - 25.8 / 27.2
     - 23:18 / 24:55

GNU ``time`` read a peak of 27.9 GB for the 4-thread step. Halving the threads took 4 to 5%
off the peak and more than doubled the time, so the memory is not held by the threads.

A third trial (``drt-t14``) routed the same database to the end at 14 threads
(``NUM_CORES=14 DETAILED_ROUTE_END_ITERATION=64``, the flow's own last iteration), alone,
from 07:21 to 07:46 UTC. The routed database is equal in bytes to release-e's and release-f's
(``5_2_route`` d8b7a8b3737eb19bf21f), with the same violation count after every
iteration, so the router's result does not depend on its thread count here. The router
took 20 min 8 s against 30 min 52 s at 8 threads (the whole step 1,499 s against 2,185 s),
and its peak rose to 30.1 GB against 28.5 GB.

.. list-table::
   :header-rows: 1

   * - threads
     - detailed routing (min:s)
     - peak (GB)
   * - 4 (drt-t4, first two iterations only)
     - 48:15
     - 27.2
   * - 8 (release-f)
     - 30:52
     - 28.5
   * - 14 (drt-t14)
     - 20:08
     - 30.1

Where the memory goes
---------------------

The router's progress lines give the violation count after each tenth of an iteration.
In the first iteration of every run above it reads 0, 0, 3,251, 3,251, 3,251, 6,677,
6,677, 9,450, 9,450 and 12,766: it steps four times, near a quarter, three fifths, four
fifths and the end of the iteration, and stays still between. Under jemalloc, the resident
memory falls at exactly those four marks (to 6.2, 10.3, 7.3 and 5.1 GB) and climbs between
them. So the router works through the die in four batches, a batch's workers keep their
memory until the whole batch has been routed, and their results and violations are
merged only then. The peak is therefore the memory of a quarter of the die's workers at
once, 16 to 21 GB above the 3.8 GB of the design and its pin access, on a die of 327 x
273 global-routing cells; the thread count does not set it. Whether the router caps a
batch's size on a larger die cannot be read from these logs. The ECO stage's
reroute runs its first iteration over the whole die in the same four steps (release-f's
ECO log: 8, 16, 21 and 27 violations at 30, 60, 80 and 100%), and its memory climbs faster
(12.7 and 22.2 GB at 10 and 20%), since its workers start from a routed die.

This was read from the router's logs only; its source is not on this machine. The batch
split and the workers' size are not options of ``detailed_route`` or of the flow, and the
die's area is set by the specification's utilization and aspect ratio. No setting of the
flow that was found brings the peak down: the allocator takes off a tenth at a fifth more
time, and the thread count a twentieth at twice the time. The flow keeps 8 threads and
glibc, and ``make signoff`` keeps needing about 32 GB free. Routing at 14 threads would
save about 11 minutes a route for 1.6 GB more memory. It is not adopted, because memory,
not time, is what keeps ``make signoff`` from sharing the machine, and because the other
steps of the flow were not shown to repeat at another thread count.

Track grids and layer range (trials ``drt-layers``, ``drt-tracks``, ``drt-grid``)
-----------------------------------------------------------------------------------

One more reading was that the workers' routing grids are large because the layers'
tracks do not line up. In the database, the tracks of M1 and M3 and the vertical ones of
M2 and M4 lie on a 36 nm grid from 9 nm; M4's horizontal tracks and M5's and M6's
vertical ones on 48 nm from 12 nm; M6's horizontal tracks and M7's on 64 nm from 16 nm;
M8, M9 and Pad on 80 nm from 116 nm; M2's horizontal tracks follow the rows, seven to
270 nm. No two of these grids share a coordinate, so a grid that takes every layer's
coordinates would have about 77 x 91 points per square micron and layer (64 x 79
without M8, M9 and Pad), where the 36 nm grid alone has 28 x 28. Three trials on 2026-12-23 (08:46 to 09:18 UTC) tested that, each alone on the
machine and stopped by hand once its figures were read. Each routed release-e's canonical
global-route database with the ``5_2_route`` step of commit 3c1d30a at 8 threads, as in
the trials above, after one ``openroad`` session had changed the database:

* ``drt-layers``: the block's routing layer range set back to what global routing used
  (signal M2 to M7, clock M4 to M7; the canonical database had lost it, run record
  canonical-c). The database so made equals in bytes the one that the corrected
  ``canonical_db.tcl`` of commit 85440fe writes from release-e's global routing.
  Stopped at half of the first iteration.
* ``drt-tracks``: as ``drt-layers``, and the track grids of M8, M9 and Pad removed
  (``odb::dbTrackGrid_destroy``). Stopped at half of the first iteration.
* ``drt-grid``: as ``drt-tracks``, and the tracks of M5, M6 and M7 put on a 72 nm pitch
  from 9 nm in both directions, on the 36 nm grid of M1 to M3. The router failed in its
  first iteration: 20 port nets (``chan_data``, ``scan_in``, ``scan_out`` and others)
  found no path (DRT-0255), since the ports sit on M5, M6 and M7 tracks of the
  platform's grid. A first attempt that moved M4's tracks as well stopped in pin access
  with no access point for a memory's ``rd_out[0]`` (DRT-0073); the memories' pins are on
  M4.

The database edits, in an ``openroad`` session on release-e's ``5_1_grt.odb`` before the
flow's step, were (``$block`` the block; the track edits in ``drt-tracks`` and
``drt-grid`` only, the 72 nm tracks in ``drt-grid`` only)::

    $block setMinRoutingLayer 2
    $block setMaxRoutingLayer 7
    $block setMinLayerForClock 4
    $block setMaxLayerForClock 7
    # M8, M9, Pad
    odb::dbTrackGrid_destroy [$block findTrackGrid $layer]
    # M5, M6, M7
    odb::dbTrackGrid_destroy [$block findTrackGrid $layer]
    set grid [odb::dbTrackGrid_create $block $layer]
    $grid addGridPatternX 9 2596 72
    $grid addGridPatternY 9 2164 72

.. list-table::
   :header-rows: 1

   * - trial
     - after pin access / track assignment (GB)
     - memory at 10 / 20 / 30 / 40 / 50% of the first iteration (GB)
     - violations at 30%
   * - release-e (signal layers M2 to Pad)
     - 1.94 / 3.60
     - 9.17 / 16.42 / 20.45 / 20.48 / 22.06
     - 3,251
   * - release-f (the same database and step)
     - 1.94 / 3.75
     - 9.12 / 16.27 / 20.38 / 20.56 / 21.98
     - 3,251
   * - drt-layers (M2 to M7)
     - 1.88 / 3.53
     - 9.06 / 16.21 / 20.57 / 20.60 / 22.01
     - 3,251
   * - drt-tracks (no tracks above M7)
     - 1.88 / 3.48
     - 8.67 / 15.62 / 19.68 / 19.84 / 21.23
     - 3,263
   * - drt-grid (M5 to M7 on the 36 nm grid)
     - 1.88 / 3.62
     - 8.56 / 15.69 / - / - / -
     - (failed)

Two routings of one database (release-e, release-f) differ by up to 0.15 GB at these
marks. Within that, the layer range changes nothing but 0.06 GB after pin access.
Removing the tracks above M7 takes 0.4 to 0.9 GB (about 4%) off each mark, and putting
M5 to M7 on the 36 nm grid as well takes no more, where a grid made of every layer's
coordinates would have shrunk to about a fifth in ``drt-grid``. So the track grids of
the upper layers are not what fills the workers, and what does was not found from the
router's logs. None of the three settings is adopted on these grounds; the layer range
is restored for its own sake (run record canonical-c).
