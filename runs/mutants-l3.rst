mutants-l3: mutant run at three lanes
=====================================

``signoff run signoff/crimper_bpp.toml --only mutants`` on the three-lane RTL (commit
bfcf8be with the cases of 1f191ca) caught 29 of 30 mutants drawn over all modules and 19
of 20 in control logic, against bars of 26 and 14.

Survivors and what was done
---------------------------

.. list-table::
   :header-rows: 1

   * - mutant
     - verdict
   * - ``bpp_solver_divider``, bit 3 of ``count_q - 1`` inverted
     - Equivalent. ``count_q`` is used only as ``count_q != 0``. After its load of 12 the
       mutant counts 12, 3, 10, 1, 8, 15, 6, 13, 4, 11, 2, 9, 0, which is also exactly 12
       steps, so the iteration enable matches in every cycle.
   * - ``bpp_sequencer``, ``begin_burst`` stuck at 1 in the load of ``cfo_q``
     - Not visible through any behaviour that the specification defines. In idle the
       mutant copies the waiting burst's CFO into ``cfo_q`` every cycle. The solver and
       the report read ``cfo_q`` only after a real burst start reloads it. The only port
       difference found in a trace of all ten runs is one cycle of ``rpt_data`` inside a
       core reset, while ``rpt_valid`` is low, and the specification does not define
       ``rpt_data`` outside a valid beat. Listed as a survivor.

Mutants that survived an earlier four-lane draw, and their outcome:

* ``u_reduce.weight_te_q`` bit 10 of the fourth lane inverted. Every case then had a
  shared solver exponent of 19 or more, which floors away the low bits of the sums. Two
  weak-signal bursts (shared exponent 10 and 13) were added to the full-scale run, and a
  four-lane copy with this mutant now fails ``test=fullscale``.
* A constant bit in a Booth row of a lane's e product. Equivalent: it adds 4 to e, so
  t_e gains 4m, and the sum of m over a round is zero, so the accumulators after each
  pass are unchanged. A copy with the change in every lane passed all ten runs.

A draw with ``--seed 2`` caught 28 of 30 and 20 of 20. One survivor there left the input
FIFO one word short (15 of 16). The refload run then only bounded the words taken behind
a held REFLOAD at 64. Since commit f7eb89e it requires exactly the header and 17 more
words with the FIFO empty (one in the parser's word register, 16 in the FIFO), a count
that the specification and the interface notes now state. Two hand-made copies fail it
with 17 words: one whose fabric input port asks for one more word of room, and one whose
FIFO reports one word less of free space::

   FAIL test=refload ... ERROR [1012.370 ns, core cycle 1012] 17 words taken up to a held
   REFLOAD with the FIFO empty, expected 18 (its header and 17 more)

Draws on commit f7eb89e
-----------------------

``signoff run --only mutants`` (``-j 3``) on commit f7eb89e:

.. list-table::
   :header-rows: 1

   * - draw
     - all modules
     - control logic
     - survivors
   * - default seed
     - 29 of 30 caught
     - 19 of 20
     - the two above (divider count, ``cfo_q`` load), unchanged
   * - ``--seed 2``
     - 29 of 30 caught (3 more proved equivalent)
     - 20 of 20
     - ``bpp_sequencer``, ``!last_pass`` stuck at 1 in ``job_start``

The seed-2 draw is not the one of the earlier run, so the FIFO mutant is not drawn again,
and the hand-made copies above stand for it. The new survivor is equivalent. It starts one
extra step job when the last pass's solver update is done. The job writes ``step_next``
of the three lanes within four cycles, and ``step_next`` is read only at the first sample
of a pass. The next pass can come only from a new burst, whose ``begin_burst`` waits for
``report_start`` and the report that follows it (more than four cycles) and starts its
own job, which writes ``step_next`` again before any lane reads it. No test can see the
difference, so none was added.

Coverage on the same run: 99.8% of lines and 99.9% of branches. Two ``default:`` items of
enumerated state machines are excluded with their reasons in the sign-off configuration.
