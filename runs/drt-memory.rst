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
