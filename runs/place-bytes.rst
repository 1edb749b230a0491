place-bytes: what differs between the placement databases of two runs
=====================================================================

The global placement databases (``3_3_place_gp``) of fresh clones differ in bytes in
some pairs of runs and not in others, although the database before it
(``3_2_place_iop``) is equal in all of them. We compared the databases of release-d
(clone under ``/var/cache``) and release-f (clone under ``/work``), and ran the step
once more at commit 3c1d30a, 8 threads, from release-f's ``3_2_place_iop``, in a clone
whose path has the length of release-d's (run p1, at 04:42 UTC on 2026-12-23, while CI
ran on the same machine).

.. list-table::
   :header-rows: 1

   * - run
     - ``3_3_place_gp`` (SHA-256, first 20 hex digits)
   * - release-d, r2
     - 1743bf5d268f0f603e8b
   * - release-e, release-f
     - a03942c1d5c78a55b127
   * - p1
     - 738e335dbc663f904eb9

What the three databases share, read by OpenROAD's Python interface: the same 83,864
instances at the same locations with the same masters, the same 79,928 nets, equal
instance and net order and identifiers, equal terminal order and identifiers on every
net, and equal block properties. Their DEF files are equal in bytes. release-d's and
release-f's databases differ in 138 bytes, p1's in 54 and 139 bytes from those two; the
differing bytes read as 32-bit values such as 380,946 and 381,334, above the largest
instance and net identifiers (86,974 and 83,722) and within those of the instance
terminals (460,685 terminals, identifiers up to 473,109, so 12,424 slots are free). They
are terminal identifiers in the tables' internal records, not coordinates.

So the runs differ in the databases' internal bookkeeping, not in the placement.
That the clone's path length decides it is ruled out, since p1 differs from release-d.
Which step of global placement leaves the bookkeeping in another order was not found.
The canonical global-route database (``make canonical``) removes such differences
before detailed routing, and every run since has routed equal from it.
