Crimper-BPP design review
=========================

The specification was reviewed before design work by reading it against the requirements, in two
rounds. Each row gives the failing case that the review showed, its severity, the fix now
in the specification (or the reason for none), and the test or run that covers it. Bench
runs are named by their plusarg (``test=...``); model tests are in ``tests/test_model.py``.

First round: ordinary operation
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - O1
     - A CFO estimate 1,000 LSB low gives a positive e and G_f > 0, and subtracting the
       step doubles the error.
     - serious
     - The step is added to the offsets.
     - model ``test_offset_errors_shrink``; bench ``test=workload`` with nonzero
       offsets
   * - O2
     - The quotient G/H is about 3.7e-4 rad per sample for 1,000 LSB, so an integer
       divide gives 0 and the offsets never move.
     - serious
     - The quotient keeps 24 fractional bits and is scaled by 2^25 / (2 pi) into offset
       units.
     - model ``test_offset_errors_shrink`` (in offset LSBs) and ``test_unscaled_step_fails``
   * - O3
     - With n from 0 to 255 as the weight, the phase that M_k absorbed cancels the next
       step, and 56% of the error is left after three iterations.
     - serious
     - Weights are m = 2n - 255 and m^2.
     - model ``test_one_iteration_removes_cfo_error`` and ``test_uncentred_weights_fail``
   * - O4
     - M_k kept as the raw round sum is 512 times the sample, and H_ff overflows 52 bits.
     - serious
     - M_k is the sum divided by 512 and rounded; widths derived in the specification
       (section Reduction and accumulators).
     - model ``test_full_scale_widths``; bench ``test=fullscale``
   * - O5
     - At three lanes the idle lane's last term is added 256 more times.
     - serious
     - Terms carry a valid bit; invalid terms are zeroed before the tree.
     - model ``test_lane_count_does_not_change_results``; the bench at three lanes and a four-lane copy (``make bench-lanes4``) in CI

First round: limits, errors and mode changes
--------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - L1
     - A registered ready repeats or loses a beat.
     - serious
     - ``rpt_ready`` and ``fab_out_ready`` drive their output registers' load enable.
     - bench ``test=backpressure``
   * - L2
     - A core reset cuts a REFLOAD; later payload is parsed as a header and lands at a
       random address. A status message cut on ``fab_out`` loses its last word.
     - serious
     - ``fab_in_ready`` falls at the reset; after a cut packet the fabric side drops
       through the next ``fab_in_last``; messages enter whole and a started message is
       finished.
     - bench ``test=core_reset`` and ``test=fab_reset``
   * - L3
     - A core reset shorter than a fabric cycle is missed on the fabric side, and stale
       words are parsed and sent.
     - serious
     - Four-phase flush handshake holding both sides' pointers at zero.
     - bench ``test=short_reset``
   * - L4
     - A long report stall lets a third grant overwrite a captured burst.
     - serious
     - A start time is an overrun while the memories hold an unfinished burst.
     - bench ``test=report_stall``
   * - L5
     - A REFLOAD in progress when passes start mixes old and new references.
     - serious
     - Superseded by the REFLOAD hold rule (second round, case 2).
     - bench ``test=refload``
   * - L6
     - After a core reset a GRANT 2^30 counts ahead blocks the slot for a second.
     - serious
     - More than 2^24 ahead is rejected as early; STATUS carries the timebase.
     - bench ``test=config``
   * - L7
     - A frequency index of -16 exceeds the derived widths.
     - minor
     - -16 is out of range and the CONFIG is rejected.
     - bench ``test=config``
   * - L8
     - An iteration count of 0 gives no report and a hang.
     - minor
     - 0 is out of range and the CONFIG is rejected.
     - bench ``test=config``
   * - L9
     - A unit behind a closed clock gate misses the synchronous reset.
     - minor
     - Every clock gate is open while its domain is in reset.
     - ``scripts/xcheck.sh`` (four-state simulation, reset while idle with the gates closed)

First round: budgets
--------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - B1
     - A Gray pointer bounded at 1.0 ns without latency can arrive out of order after
       80 ps of skew.
     - serious
     - The crossings are bounded at 0.8 ns.
     - sign-off ``sdc`` and ``constrained`` checks; the written reasons in the SDC
   * - B2
     - The cells limit read as the size check's ceiling.
     - none
     - Not a fault: the limit is 106,000 cells and synthesis may reach 1.5 times that.
     - sign-off ``size``
   * - B3
     - The reduction's weighting can exceed its 3,000-cell estimate and tip LANES.
     - minor
     - The first synthesis counts cells by unit and sets LANES.
     - cell-count table in the run records
   * - B4
     - Two radix-2 quotients and full-width products do not fit 64 cycles and 4,000
       cells.
     - minor
     - The solver works on 24-bit mantissas with a shared exponent.
     - bench figure ``report_cycles``; solver cycle count in the run records
   * - B5
     - The memories draw about 38 mW with sign-off's addition, not 13.5.
     - minor
     - The grid is designed for the total that sign-off uses.
     - sign-off ``power`` and ``ir`` (38.9 mW for the nine memories in run ``release-f``)

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The NCO phase starts at sample 0, so an offset update rotates the next pass's
       samples about 1.9 rad away from the stored matrices; pass 2 steps the wrong way,
       and the reported matrices do not belong to the reported offsets.
     - serious
     - The phase is zero at sample 127 of every round; the reported matrices refer to
       sample 127.
     - model ``test_pass_to_pass_rotation`` and ``test_phase_reference_at_sample_zero_fails``
   * - R2
     - A REFLOAD that opens just after capture delays the passes past the cycle bound,
       loses the next burst as an overrun, or changes the reference between passes.
     - serious
     - A REFLOAD is held at its header while a grant is armed or a burst is between
       capture start and its last solver update.
     - bench ``test=refload``
   * - R3
     - A fabric reset clears the record of a cut packet, so payload is parsed as a header.
     - serious
     - A fabric reset restarts the sender, so no words are dropped after it; the drop
       rule applies after a core reset alone; every flush aborts the parser's packet.
     - bench ``test=fab_reset`` and ``test=core_reset``
   * - R4
     - A core reset lets the fabric side see a zeroed write pointer against an old read
       pointer and send a stale message, or start a message whose second word never
       comes.
     - serious
     - Pointers are cleared only after the other side has stopped using them; a message
       starts only when it is whole in the FIFO and is sent from the fabric side's own
       buffer.
     - bench ``test=core_reset`` and ``test=short_reset``
   * - R5
     - Whether a message waits or is lost when the output FIFO is full is not said.
     - minor
     - It is dropped without stalling and counted in the next STATUS.
     - bench ``test=fifo_full``

Found while building the model
------------------------------

These came from the reference model's tests, after the two review rounds. The first
changes the solver, so its row gives the case that shows it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - M1
     - Eight equal frequency indices make the true det zero, but the floored mantissas can
       leave det > 0 (16 of 100 seeds), and the solver then steps by about 2.7M LSB with
       no flag.
     - serious
     - A det that does not exceed ``a + d + 2|b|``, the error that the floors can leave,
       is taken as singular.
     - model ``test_equal_frequency_indices_are_singular`` and
       ``test_equal_indices_check_rejects_plain_sign_test``; bench ``test=fullscale``
       (near-singular case)
   * - M2
     - The shared exponent is set by H_ss, so one unit of the gradient mantissa moves the
       CFO by 20 to 95 LSB, and the last update can leave an error of that order.
     - minor
     - None: 95 LSB is 4.6 mrad across half the preamble, below the resolution of an
       8-bit sample. The specification states the quantum.
     - model ``test_offset_errors_shrink`` (holds the error to the quantum)
   * - M3
     - With independent random references on X and Y, each matrix entry picks up leakage
       from the other polarization (up to 6 sample units at an entry of 56).
     - minor
     - None in the block: references whose polarizations are orthogonal remove it, and
       the integration notes ask the MAC for them.
     - model ``test_pass_to_pass_rotation`` (orthogonal references)

Review of the floorplan, clock tree and scan changes
----------------------------------------------------

The 1.2:1 die, the memory row rule, the clock tree with SLVT cells and enable trees, and
the scan order after the tree were reviewed in the same way before the rebuild, against
the requirements and the changed Floorplan, Power grid, Clock tree and Scan sections.
The review recomputed the outline (27,459 um2 of core needed at 54% utilization, 561
rows, die 29,125 um2 at exactly 1.2:1), the memory row positions and the pin counts, and found them right.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - The SLVT clock cells were given as about 800 cells, under one percent; at 9,948
       sinks and leaves of 24 they are over 400 leaves alone and nearer 2% of the cells.
     - minor
     - The specification gives the measured share instead (10.2% to 11.4%).
     - the own check ``vt_mix`` (11.6% in run ``release-f``)
   * - C2
     - With a 20 ps hold margin most scan links still take a hold buffer, which adds
       cells and area after the outline was frozen.
     - minor
     - Revisited after release 1.0. The margin had not been measured. Run hold-margin
       measured what the placement estimate loses by routing, and the margin is now the
       99th percentile of that loss at FF on functional paths (7.04 ps). What misses
       after routing is repaired by the ECO stage, which fails if any endpoint misses.
       The constraints carry the hold uncertainty that sign-off applies.
     - runs ``cts-order`` and ``release-f`` (8,687 hold buffers at the clock tree stage);
       run hold-margin (no routed endpoint missed at 20 ps; scan links within a group
       had 11.96 ps or more without a buffer); the ECO stage's check
   * - C3
     - With the packed row the columns above lanes 0, 1 and 2 are 45, 45 and 27 um wide,
       so lane 2 would be much denser than the others if it stayed over its memories.
     - minor
     - None: the lanes are not fenced, and placement spreads every lane over the width
       above the row; the packed row gave less wirelength and congestion than a spread
       one.
     - run ``floor-l3``; the layout picture of run ``release-f``
   * - C4
     - The chain-end rule was stated for the first stitch only; after the second
       ordering a first synchronizer stage could end a chain.
     - serious
     - The rule is applied after both orderings, and the specification says so.
     - sign-off's crossings check and the own check ``scan_shift``, both passed in run
       ``release-f`` (in run ``rebuild-l3`` ``scan_shift`` failed on the backwards
       ``scan_in`` buffers, not on a chain end)
   * - C5
     - The insertion delay margin rests on estimated clock wires on M5.
     - minor
     - None in the specification: the routed insertion and skew are measured at SS and FF.
     - the own check ``clock_report`` (273.7 and 63.4 ps at SS in run ``release-f``)
   * - C6
     - It is unclear whether sign-off adds the 1.5 mW per memory on top of the memory's
       own Liberty power.
     - minor
     - The specification gives both parts, and the IR drop is judged with the sum.
     - sign-off's power and IR checks (63.4 mW, 1.43% in run ``release-f``)
   * - C7
     - Memory timing, and the skew and insertion figures that include the memory clock
       pins, rest on the typical-only memory view, so FF hold at the memories is
       optimistic.
     - minor
     - Such figures are marked as estimates in the README and the integration notes; the
       memory arcs carry the 10% derate that sign-off applies.
     - sign-off's timing check, with the derate
   * - C8
     - The power grid's widths and pitches are fixed without a bounded power estimate.
     - minor
     - None: the grid is judged by the measured static drop at the signed-off power.
     - sign-off's IR check (run ``release-f``)
   * - C9
     - The block's share of the IR-drop limit is not stated for the parent grid.
     - minor
     - The integration notes give the block's measured drop against the limit.
     - integration notes
   * - C10
     - Chains are cut by flop count, not by the pin strips, so a port need not sit under
       its chain; chain 15's ports are far from the fabric flops.
     - minor
     - None: the ports stay on the south edge for the tester; the link wires are buffered
       and timed in shift mode.
     - sign-off's timing check in ``shift`` mode
   * - C11
     - CI stops at global placement, and the chains must exist there.
     - minor
     - None needed: the first stitch runs at global placement, and the shift constraints
       time the scan ports.
     - ``make ci`` (floorplan and scan check at global placement)
   * - C12
     - Which clock pin the BUFx16f drives, and its Vt, was not said.
     - minor
     - The specification names the clock ports and SLVT.
     - the own check ``vt_mix``

Review of the hold strategy
---------------------------

The hold strategy after release 1.0 (the measured margin, the post-route hold ECO and its
check, and the kept scan order) was reviewed against the requirements and the changed
Clock tree, Hold repair and Scan sections and flow scripts, by a reviewer with no part
in them. The reviewer ran OpenROAD sessions on the trial clock tree database at a 6 ps
margin (run hold-margin), with wires estimated from placement. No routed database was
there yet, so no fault after the ECO's reroute was looked for.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - H1
     - The ECO's timing view read the sign-off SDC without ``::clock_tree_built``, so
       the port budgets counted from the bare clock instead of a register's clock pin.
       On the trial database 361 port endpoints then read below 2 ps at FF (worst
       -138.1 ps), against none in the sign-off view, and port setup read 255 ps too
       good.
     - major
     - The ECO sets ``::clock_tree_built`` before it reads the constraints, as the own
       checks do.
     - run hold-margin: the ECO on release 1.0's routed database found 7 endpoints
       below 15 ps (worst 9.69 ps), against sign-off's 9.7 ps at FF; the ECO stage's
       check
   * - H2
     - The ECO check times ``shift`` with SE held at the scan flops, a view that
       sign-off does not read. With ``constraints/shift.sdc`` as written, only 664 of
       9,948 scan inputs had a hold slack at SS in OpenSTA.
     - major
     - None to the constraints: sign-off times the gated registers with the SDC as
       written, and release 1.0 passed it in ``shift``. The check's view times every
       scan input, a superset of what OpenSTA times with the SDC as written, and the
       specification says so.
     - sign-off's timing check in ``shift``; run hold-margin (the check read 8.0 ps of
       hold at FF in ``shift`` where sign-off gave 9.7 ps)
   * - H3
     - The repair view read ``6_final.spef`` again after the scan port buffers, the scan
       enable split and the first mode's hold buffers were in, so their nets had no
       parasitics, and nothing checked the annotation.
     - major
     - The hold repair now runs before any other change, on a netlist that the SPEF
       covers, with one read of the constraints, and stops if a loaded net has no
       parasitics. Only the new hold buffers' own nets lack them during the repair. The
       check after the reroute times a fresh extraction. A second repair round after
       the check was not added: a miss there fails the stage.
     - run hold-margin (the ECO trial); the ECO stage's check
   * - H4
     - Global routing repairs hold again, so an endpoint that gained buffers there hides
       part of its loss, and these endpoints lie in the tail that sets the margin.
     - minor
     - The loss is taken only over endpoints with as many hold buffers at both points,
       and the left-out count is reported.
     - run hold-margin (146 of 8,009 left out)
   * - H5
     - The specification said that every link within a group had at least 13 ps without
       a buffer and that the endpoints had over 30 ps more slack at SS. The tables show
       33 links below 13 ps (the least 11.96 ps) and five links between groups with less
       than 30 ps more at SS.
     - minor
     - The specification quotes the measured figures, and the scan order is kept only
       while the margin stays below 11.96 ps.
     - run hold-margin


Review of the message composer
------------------------------

The composer's serving order and the parser hold were reviewed against the requirements
and the changed sections Control and packets and Messages to the fabric, with the RTL of
the packet, capture and report units. The review worked the cases below through cycle by
cycle in its own simulations, and proved by k-induction, on the packet and capture units
with the FIFO counts and the flush left free and STATUS requests at least 13 cycles
apart, that no source forms a message while its previous one still waits, and that every
message formed is sent, dropped and counted, or still waiting. The same properties fail
at once on the composer before the change. The review's simulations and proof are not
part of the repository. It counted the worst GRANT decision behind a full input FIFO of
one-word bad packets as 18 valid words plus at most 5 lost to other messages, against the
specification's 32.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - M1
     - CONFIG with N = 1, a GRANT 800 valid words ahead, then a REFLOAD held at its
       header with twelve one-word packets of type 0 behind it. After the update the
       twelve ERRORs are formed in consecutive cycles and the STATUS in the cycle of
       ERROR 9. ERROR 9 waited through the STATUS's two cycles, so ERRORs 10 and 11
       were dropped with 7 and 6 words free in the output FIFO, and the next STATUS
       counted 2.
     - major
     - The serving order is overrun ERROR, grant ERROR, STATUS, parser ERROR, and a
       parser ERROR that finds the previous one still waiting holds the parser. Drops
       come only from the specification's rules.
     - test=message_order (13 repetitions that place the STATUS at every point of the
       run of ERRORs)
   * - M2
     - The same rule for a grant ERROR: parser ERRORs from a held backlog met a late,
       early or busy grant ERROR with no STATUS near, and one parser ERROR was dropped.
     - major
     - as M1
     - test=message_rate (backlog rounds, and an overrun against a grant ERROR over 15
       alignments at the fabric rate)
   * - M3
     - A GRANT behind a held REFLOAD, accepted 100 valid words before its start, was
       decided late after the hold ended. The specification promised an outcome for any
       GRANT accepted 32 or more valid words ahead.
     - major
     - The specification says that a GRANT behind a held REFLOAD is decided when the
       parser reaches it, against the timebase of that cycle. This behaviour is older
       than the change.
     - none in the bench; the review's simulation
   * - M4
     - The specification said that the parser takes no word while its last ERROR waits.
       It is held only when a second ERROR is formed before the first is served, and
       meanwhile takes a GRANT's words.
     - minor
     - The text now says so.
     - the review's proof (a parser ERROR waits at most 4 cycles)
   * - M5
     - A STATUS formed one cycle before an overrun ERROR can now go out after it, and
       the interface notes gave an order only for messages formed in the same cycle.
     - minor
     - The specification and interface notes say that a waiting message can be passed
       by one of an earlier class formed after it.
     - the bench's order window of 100 cycles, in every run
