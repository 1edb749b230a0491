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

A draw with ``--seed 2`` caught 28 of 30 and 20 of 20. One survivor there leaves the input
FIFO one word short (15 of 16). It would show only as an exact count of words taken
behind a held REFLOAD, which the interface notes do not state, so no test was added.

Coverage on the same run: 99.8% of lines and 99.9% of branches. Two ``default:`` items of
enumerated state machines are excluded with their reasons in the sign-off configuration.
