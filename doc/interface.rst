Crimper-BPP interface notes
===========================

These notes give what an integrator and a testbench see at the ports of ``crimper_bpp``.
The word formats of packets, messages and the report are in the specification (sections
Report, Control and packets, Messages to the fabric); the rules below say when things
happen and who wins where two requests meet.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - description
   * - ``core_clk``
     - in
     - 1
     -
     - west
     - core clock, 1.0 ns
   * - ``core_rst_n``
     - in
     - 1
     - async
     - west
     - core reset, active low, asserted asynchronously
   * - ``chan_valid``
     - in
     - 1
     - core
     - west
     - a channelizer word is present
   * - ``chan_data``
     - in
     - 256
     - core
     - west
     - one dual-polarization sample per subcarrier; subcarrier k in bits [32k+31:32k]
   * - ``rpt_valid``
     - out
     - 1
     - core
     - east
     - report beat present
   * - ``rpt_last``
     - out
     - 1
     - core
     - east
     - beat 12 of a report
   * - ``rpt_data``
     - out
     - 64
     - core
     - east
     - report beat
   * - ``rpt_ready``
     - in
     - 1
     - core
     - east
     - equalizer takes the beat
   * - ``fab_clk``
     - in
     - 1
     -
     - north
     - fabric clock, 2.0 ns, asynchronous to ``core_clk``
   * - ``fab_rst_n``
     - in
     - 1
     - async
     - north
     - fabric reset, active low
   * - ``fab_in_valid``, ``fab_in_last``, ``fab_in_data``
     - in
     - 1, 1, 32
     - fabric
     - north
     - packet stream from the MAC
   * - ``fab_in_ready``
     - out
     - 1
     - fabric
     - north
     - the block takes the word
   * - ``fab_out_valid``, ``fab_out_last``, ``fab_out_data``
     - out
     - 1, 1, 32
     - fabric
     - north
     - message stream to the MAC
   * - ``fab_out_ready``
     - in
     - 1
     - fabric
     - north
     - the MAC takes the word
   * - ``scan_en``, ``scan_mode``
     - in
     - 1, 1
     -
     - south
     - test controls, 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - core; chain 15 fabric
     - south
     - scan chains

Every output comes straight from a register. Every data input goes straight into a
register, except ``rpt_ready`` and ``fab_out_ready``, which drive the load enable of their
output registers. The resets and test controls are the exceptions:

* ``core_rst_n`` and ``fab_rst_n`` reset their domain's two synchronizer flops
  asynchronously, and in ``scan_mode`` they drive the domain reset through a multiplexer.
* ``scan_mode`` selects that multiplexer in each domain.
* ``scan_en`` drives the SE pins of the scan flops and of the clock gates.

No path runs from an input to an output without a register.

Handshakes
----------

* Report and fabric streams use valid/ready. A word moves in a cycle in which both are
  high. While valid is high and ready is low, the outputs hold. Valid never waits for
  ready.
* ``chan_valid`` has no ready. Every word with ``chan_valid`` high advances the timebase
  by one, during capture or not. While ``core_rst_n`` is low the bus is ignored.
* ``fab_in_ready`` may fall at any time. It is low while the input FIFO is full, from a
  reset until the flush is done, and while the parser holds a REFLOAD and the FIFO has
  filled behind it. If the FIFO is empty when a held REFLOAD's header arrives, the header
  and 17 more words are taken before ``fab_in_ready`` stays low (one in the parser's word
  register and 16 in the FIFO).

Programmable values
-------------------

.. list-table::
   :header-rows: 1

   * - value
     - set by
     - range
     - reset value
     - takes effect
   * - iteration count N
     - CONFIG payload word 1
     - 1 to 7
     - 3
     - next capture start
   * - frequency index f_k, k = 0 to 7
     - CONFIG payload words 2 and 3
     - -15 to 15
     - -7, -5, -3, -1, 1, 3, 5, 7
     - next capture start
   * - reference symbols
     - REFLOAD
     - 256 words of 32 bits
     - none (the memory keeps its contents through resets)
     - immediately; a REFLOAD waits while a burst is in progress
   * - grant slot (tag, start time, initial CFO and SCO)
     - GRANT
     - one slot
     - empty
     - start time

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - GRANT while a grant is armed
     - rejected as busy (ERROR code 1); the armed grant stands
   * - GRANT with ``D = start - timebase <= 0``
     - rejected as late (code 2)
   * - GRANT with ``D > 2^24``
     - rejected as early (code 3)
   * - start time reached while the sample memories hold a burst before its last solver
       update (in capture, waiting for passes, or in passes)
     - overrun (code 4); nothing is captured and the held burst is untouched
   * - start time reached while the previous burst's report is still going out, its
       passes done
     - capture goes ahead; the new burst's passes wait until that report is accepted
   * - start time within 32 valid words of the timebase when the GRANT's last word is
       taken
     - not specified (may be late or armed)
   * - GRANT behind a held REFLOAD
     - decided when the parser reaches it, against the timebase of that cycle
   * - REFLOAD header while a grant is armed or a burst is in capture or passes
     - held at its header; packets behind it wait; ``fab_in_ready`` falls once the FIFO
       is full; it proceeds once the burst's last solver update is done and no grant is
       armed
   * - REFLOAD write and a pass on the reference memory
     - cannot meet (previous row)
   * - report of burst A and passes of burst B
     - B's passes start only after A's last beat is accepted
   * - CONFIG during a burst
     - applies from the next capture start
   * - output FIFO without room for a whole message
     - the message is dropped, nothing stalls, and the next STATUS counts it
   * - input FIFO full
     - ``fab_in_ready`` low; no word is lost
   * - two messages formed in the same cycle
     - the order between them is free; each is sent unless a drop rule of the specification
       (Messages to the fabric) applies
   * - a message waiting for the composer and a later one of an earlier class
     - the later one may go first (specification, Messages to the fabric)

Resets
------

.. list-table::
   :header-rows: 1

   * - event
     - outcome
   * - ``core_rst_n`` low alone
     - timebase, grant slot, capture, passes, report, CONFIG and the count of dropped
       messages cleared; memories keep contents; ``rpt_valid`` low; both FIFOs flushed;
       ``fab_in_ready`` low within three fabric cycles until the flush is done; a message
       already started on ``fab_out`` is finished; after the flush the fabric side drops
       input words through the next ``fab_in_last`` if a packet had been cut
   * - ``fab_rst_n`` low alone
     - both FIFOs flushed; ``fab_in_ready`` and ``fab_out_valid`` low from the first
       fabric edge; the sender is reset with it and holds ``fab_in_valid`` low from its
       assertion; the sender is taken to restart on a header; a burst in progress goes
       on and its report is sent; its STATUS is dropped and counted
   * - a pulse on either reset shorter than a fabric cycle
     - same as a long one
   * - release of ``core_rst_n``
     - the reset synchronizer releases the core logic two core edges after the port
       rises, so words on the bus in those two cycles are ignored; from the next cycle
       every valid word counts and ``rpt_ready`` is honoured
   * - release of ``fab_rst_n``
     - the fabric side is released two fabric edges after the port rises;
       ``fab_in_ready`` rises only once the flush is done, so a word offered in the
       first cycle after the reset waits and is then taken

Clocks and test
---------------

In functional mode ``scan_en`` and ``scan_mode`` are 0. In scan shift both are 1, both
clocks run at 10 ns, and each domain's reset comes straight from its port. There are 16
chains: 0 to 14 on ``core_clk`` and 15 on ``fab_clk``. The scan flops have only an
inverted output, so each chain inverts between flops.

The order of the flops within a chain is not fixed here. The flow sets it from placement
and the clock tree, so it can change with every build, and writes it with its results
(Crimper-BPP integration notes, section Test). No chain ends on the first stage of a
synchronizer, so no ``scan_out`` port is driven from one.
