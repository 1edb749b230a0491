clean-a: a fresh clone's unattended make signoff of the repaired composer
=========================================================================

A fresh clone of commit 88bdcf0 ran ``make signoff`` from 22:57 UTC on 2026-12-24 to
01:56 UTC on 2026-12-25, ``FLOW_CORES`` = 8, unattended and alone on the machine. The
clone lay in a folder of its own under ``/var/cache``, beside no copy of the locked
files, so the ``lock`` check had nothing to compare. The clone was then moved, as it
was, beside the repository's own checkout, and ``signoff run signoff/crimper_bpp.toml
-j 8 --release --out build/signoff/release`` ran on the same database. Nothing else was
restarted or run by another command in between; while the run went, the only other
work on the machine was file comparisons and the editing of documents.

Commit 88bdcf0 holds the RTL, the flow and the views of run composer-b. The commits
after it change only the README, the integration notes and the run records.

What it gave
------------

* ``make signoff`` ended by itself with ``PASS make signoff``:
  ``SIGNOFF PASS crimper_bpp: 29 passed; not applicable: lock, frozen, antenna, levels,
  faults``, with ``rebuilt`` 9 of 9 (the committed LEF, six timing models and two
  hand-off SDCs equal the built ones in bytes) and ``record`` 28 of 28, and every own
  check passing (clock report, Vt mix, critical slack, cycle bound, scan shift, X check,
  floorplan). ``lock`` was not applicable: "there is no ../shared/lock, so nothing was
  compared".
* ``signoff run --release -j 8`` passed, with ``lock`` (section Release bars).
* The synthesized netlist, the floorplan database, the scan chains, the canonical
  global-route database and every database after it are equal in bytes to those of
  run composer-b (SHA-256, first 20 hex digits): ``1_2_yosys.v``
  ae300c592cd752a7fa8d, canonical ``5_1_grt`` 4e70813d093ffe00d722, ``5_2_route``
  9bea749bf2762d67830d, ``6_final`` ee85ce6a6888660b5a8e, ``7_eco``
  51a7172fa307792160f9. The placement and clock tree databases differ in bytes, as in
  earlier pairs of runs (run record place-bytes); the clock tree stage found the same
  857 hold endpoints and inserted the same 1,572 hold buffers. The two ``7_eco.gds``
  files differ only in the dates of their library and structure headers: with those
  fields set to zero, both give the same SHA-256 (c99a56662a09e3c5afc2).
* So the figures of run composer-b hold for this run. Those that this run's own
  reports give were read again and are the same: setup func +20.3 / +148.4 / +210.9 ps
  and shift +89.7 ps at SS; hold +23.7 / +12.5 / +2.7 ps at SS / TT / FF; core clock
  insertion 266.2 ps at SS and 176.9 at FF, skew 59.4 and 43.8 ps; SLVT 14.2%
  (11,755 cells); power 62.76 mW, of which 38.88 mW memories; IR drop 1.33% (8.4 mV);
  82,886 placed cells of 12,201.1 um2; 408,355 um of wire; no router violation; the
  accumulator loop and lane products as in run composer-b. The ECO stage inserted 8 hold
  buffers, as in composer-b.

Stage times and memory
----------------------

From the flow's step logs and ``build/signoff_times.txt``:

.. list-table::
   :header-rows: 1

   * - part
     - time (s)
     - peak memory (MB)
   * - synthesis (``1_1`` to ``1_synth``)
     - 286
     - 942
   * - floorplan (``2_1`` to ``2_4``)
     - 170
     - 1,159
   * - placement (``3_1`` to ``3_5``)
     - 726
     - 1,927
   * - clock tree (``4_1_cts``)
     - 405
     - 2,149
   * - global routing (``5_1_grt``)
     - 710
     - 2,902
   * - detailed routing (``5_2_route``)
     - 3,456
     - 28,837
   * - ``make final`` in all, ``make canonical`` included
     - 6,192
     - 28,837
   * - ``make eco-fix`` (V1 corner search, reroute, GDS, ECO check)
     - 1,844
     - 32,104
   * - ``make views``
     - 295
     - 1,553
   * - ``signoff run`` (``-j 8``)
     - 1,625
     - 10,550
   * - ``make own-checks``
     - 813
     - 1,581
   * - ``make signoff`` in all
     - 10,769
     - 32,104

The peaks are those of the largest process, as GNU ``time`` gives them in kB, divided by
1,000. Detailed routing took 57.6 min here, against 48 min at 8 threads in run
composer-a and 36.4 min in release 1.0's run release-f. The ECO stage's peak, 32.1 GB,
is above release-f's 29.6 GB and composer-b's 31.9 GB at 14 threads.

Release bars
------------

``signoff run --release -j 8 --out build/signoff/release``, from 01:57 UTC beside the
repository's checkout: 1,400 s, peak 10.6 GB, ``SIGNOFF PASS crimper_bpp: 30 passed; not
applicable: frozen, antenna, levels, faults``, with ``lock`` 3 of 3. The configuration
freezes nothing, the kit has no antenna rules, no memory is a hardened block, and no
fault list is given, so those four have nothing to judge.

Notes of both sign-off runs that bear on what is open:

* ``rtl``: "not a full proof: 2 of 30386 compare points rest on 20000 random cycles
  (u_packet.parse_word_q[27], u_packet.grant_err_q[2])", with the scan controls at 0
  and the scan outputs not compared.
* ``mutants``: survivors 3 (the divider's ``count_q`` bit 3 inverted) and 99
  (``begin_burst`` stuck at 1 in the sequencer), as in run record mutants-l3.
* ``drc``: the deck ran on 61 of the die's 304 windows.

Not run
-------

No further DRC draws: the deck checked its 61 sampled windows, as in run composer-b.
