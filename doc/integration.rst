Crimper-BPP integration notes
=============================

``crimper_bpp`` is the burst preamble processor of the hub DSP, hardened flat in ASAP7 at
1.0 GHz. For each upstream burst that the MAC grants, it captures the 256-sample preamble
of eight subcarriers from the channelizer, estimates the carrier-frequency offset, the
sampling-clock offset and the 2x2 polarization matrix of each subcarrier, and sends them
to the equalizer as a 13-beat report. The MAC programs it, and receives its status,
through a 32-bit packet stream on the fabric clock. The hub carries two instances, each
serving eight of its 16 upstream subcarriers, and both are the same hardened block.

Instantiation
-------------

The ports, their edges and their behaviour are in the interface notes (Crimper-BPP
interface notes, section Ports). The block is instantiated with no parameter override.
``LANES`` is 3, the value that the block is sized and laid out for, and the integrator
must not change it. Every view is built at that value, and the cycle bound of the report
is the one for three lanes (the specification, section Cycle budget).

Every output comes straight from a register, and every input goes straight into a
register except ``rpt_ready`` and ``fab_out_ready``, which drive the load enable of their
output registers. No path runs from an input to an output without a register.

Clocks and resets
-----------------

* ``core_clk`` runs at 1.0 ns and ``fab_clk`` at 2.0 ns. The two are asynchronous, and
  the block synchronizes every crossing itself. The FIFO flush needs the fabric period to
  be less than three core periods (the specification, section FIFO flush).
* In scan shift both clocks run at 10 ns.
* ``core_rst_n`` and ``fab_rst_n`` are active low and are asserted asynchronously. A pulse
  shorter than a fabric cycle has the same effect as a long one.
* Release is synchronized inside the block by a two-stage reset synchronizer in each
  domain, so the reset may rise at any time. The core logic leaves reset two core edges
  after ``core_rst_n`` rises, and the fabric side two fabric edges after ``fab_rst_n``.
* The registers take a synchronous reset from the synchronizer output, which stays
  asserted for two edges after the release, so the clock need not run during the reset
  pulse itself. The flush that follows either reset is a handshake between the domains,
  so both clocks must run until it is done and ``fab_in_ready`` rises.

What each reset clears, and what a reset of one domain alone does, is in the
specification (section Reset of one domain).

Port timing
-----------

The port budgets are in the specification (section Timing budgets). Each gives the
neighbour's share of the period, counted from the mean clock arrival at the block's
registers, and the block meets the rest. The integrator must guarantee the following.

* The channelizer's clock-to-output and its wire to the west pins fit within its 400 ps.
* The path from the east pins to the equalizer's registers fits within 450 ps, and the
  equalizer drives ``rpt_ready`` from its own register within 550 ps.
* The MAC side of the fabric streams fits within 1.1 ns of the 2.0 ns period, both ways.
* Every input is driven at least as strongly as ``BUFx2_ASAP7_75t_R``, and every output
  sees no more than 10 fF with its wire.
* The minimum delays are 0, so no neighbour's output may change before the mean clock
  arrival at our registers.

The budgets assume that the channelizer's registers, the equalizer's registers and ours
see the same mean arrival of ``core_clk``. The channelizer and the equalizer are balanced
to the same insertion delay, so the block's core clock insertion delay is capped at 350 ps
at SS and FF, with a skew of at most 80 ps. The top must deliver ``core_clk`` to the three
blocks so that their mean arrivals match. Any difference between them comes out of the
budgets above. The measured insertion delay of the block is in the README.

Floorplan
---------

* The outline is a rectangle 1.2 times as wide as it is high, and it is fixed at RTL
  freeze. The specification (section Floorplan) derives it and gives the present figure.
* The channelizer pins, ``core_clk`` and ``core_rst_n`` are around the middle of the west
  edge. The report is on the east edge. West and east pins are on M4 and M6.
* The fabric streams, ``fab_clk`` and ``fab_rst_n`` are in the east half of the north
  edge, and the test ports are on the south edge. North and south pins are on M5 and M7.
* The channelizer should therefore sit to the west, the equalizer to the east and the
  fabric interface to the north.
* The supply pins (VDD, VSS) are the block's M9 straps, which run to its boundary.
* No signal of the block goes above M7. M7, M8 and M9 carry its supply mesh over the
  whole outline, so top-level signals must not cross the block on M8 or M9.

Power
-----

The block's supply is designed for the power that sign-off computes at SS. The nine
memories account for up to 37.7 mW at 1.0 GHz, which includes 1.5 mW that sign-off adds to
each memory's Liberty figure (the specification, section Power grid). The logic's power
comes from the activity of the workload run on the final netlist, and the README gives it
once that run has been made.

The block's static drop, from its M9 pins to its cells, is held to 3% of the supply on
each rail at SS. In the chip the drops of the levels add, so the chip's limit is shared
between the top and the block. The top's grid must deliver the supply to the block's M9
pins with a drop no larger than the chip's limit less the block's own figure, which the
README gives once sign-off has run.

Test
----

* The scan ports are ``scan_en``, ``scan_mode``, ``scan_in[15:0]`` and ``scan_out[15:0]``,
  on the south edge.
* In functional operation ``scan_en`` and ``scan_mode`` are held at 0.
* In shift both are 1, both clocks run at 10 ns, and the tester holds both resets
  inactive. The port budgets in shift are 4 ns of the 10 ns period, in and out.
* There are 16 chains. Chains 0 to 14 are on ``core_clk`` and chain 15 on ``fab_clk``.
  The scan flops have only an inverted output, so each chain inverts between flops.
* In ``scan_mode`` each domain's reset comes straight from its port and bypasses the reset
  synchronizer, so the tester controls both resets.
* The flow writes the order of every chain, flop by flop, with its results.

Views
-----

.. list-table::
   :header-rows: 1

   * - view
     - content
   * - GDS
     - the layout
   * - LEF
     - the abstract for placement and routing at the top
   * - Liberty
     - a timing model at SS and one at FF
   * - netlist
     - the final Verilog netlist
   * - SPEF
     - the extracted parasitics
   * - SDC
     - the constraints of the modes ``func`` and ``shift``

``make views`` builds the views from the final database of the flow. ``make signoff``
runs the flow to GDS and then the sign-off command on the result. A set of views is valid
for integration only when it matches a clean sign-off run. Timing through the memories
rests on a typical-only memory model, so those figures are estimates.

What the MAC must do
--------------------

* Load reference patterns whose two polarizations are orthogonal over the 256 symbols,
  such as ``r_Y[n] = (-1)^n r_X[n]``. Other patterns leave cross-polarization leakage in
  the matrices (the specification, section Correlator and matrix store).
* Send REFLOAD between bursts. A REFLOAD waits at its header while a grant is armed or a
  burst is between capture start and its last solver update. The packets behind it wait
  too, GRANTs included, and ``fab_in_ready`` falls once the input FIFO is full.
* Send a GRANT so that its last word is taken at least 32 valid words before the start
  time. The outcome of a start time within 32 valid words of the timebase is not
  specified. A start time more than 2^24 valid words ahead is rejected as early.
* Send CONFIG ahead of the burst it is meant for. It applies from the next capture start,
  and a burst already in capture or in passes keeps the values it started with.
* Use the timebase in each STATUS message to keep its own count aligned. The timebase
  restarts from zero after a core reset.
* Read the ERROR messages. A rejected GRANT or packet is answered once, and messages
  dropped while the output FIFO had no room are counted in the next STATUS.

The equalizer should accept the report promptly. While ``rpt_ready`` is low the next
burst's passes wait, and a start time that comes while a captured burst waits is rejected
as an overrun.

Known limits
------------

* The solver normalizes its five sums with a shared exponent, which sets the step
  quantum, the change of offset that one unit of a mantissa makes. The error left after
  the last update is of that order, and it grows with the size of the frequency indices
  (the specification, section Newton solver).
* The matrices assume that the two reference polarizations are uncorrelated, as above.
* The measured figures (timing at each corner, insertion delay and skew, power, static
  drop and the report cycles of the workload run), and whatever is still open, are in the
  README and the run records.
