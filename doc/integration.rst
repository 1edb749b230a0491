Crimper-BPP integration notes
=============================

``crimper_bpp`` is the burst preamble processor of the hub DSP, hardened flat in ASAP7 at
1.0 GHz. For each upstream burst that the MAC grants, it captures the 256-sample preamble
of eight subcarriers from the channelizer, estimates the carrier-frequency offset, the
sampling-clock offset and the 2x2 polarization matrix of each subcarrier, and sends them
to the equalizer as a 13-beat report. The MAC programs it, and receives its status,
through a 32-bit packet stream on the fabric clock. The hub carries two instances, each
serving eight of its 16 upstream subcarriers, and both are the same hardened block.

The block is signed off by run clean-a, a fresh clone's ``make signoff`` of commit
88bdcf0 that ended with SIGNOFF PASS and every own check passing. The figures in these
notes come from that run. Its databases from the canonical global-route one on, and its views, are
equal in bytes to those of run composer-b, from which the committed views and the
generated tables were copied. A figure that
names another run is from that run. The tables marked as generated are written by
``make views-commit`` from the committed views, and the scan table from the run's list of
chains, so they change with every rebuild. The die is 186.948 x 155.790 um
(1.2:1).

Instantiation
-------------

The ports, their edges and their behaviour are in the interface notes (Crimper-BPP
interface notes, section Ports). The block is instantiated with no parameter override.
``LANES`` is 3, the value that the block is sized and laid out for, and the integrator
must not change it. Every view is built at that value, and the cycle bound of the report
is the one for three lanes (the specification, section Cycle budget).

Every output comes straight from a register. Every data input goes straight into a
register, except ``rpt_ready`` and ``fab_out_ready``, which drive the load enable of their
output registers. The resets and test controls are the exceptions:

* ``core_rst_n`` and ``fab_rst_n`` reset their domain's two synchronizer flops
  asynchronously, and in ``scan_mode`` they drive the domain reset through a multiplexer.
* ``scan_mode`` selects that multiplexer in each domain.
* ``scan_en`` drives the SE pins of the scan flops and of the clock gates.

No path runs from an input to an output without a register.

Views
-----

``make views`` writes every view from the routed database into ``build/views`` and checks
them. The LEF, the Liberty models and the hand-off constraints are committed in
``views/``. ``make views-commit VIEWS_RUN=name`` copies them there from a passing
``make views`` and writes the generated tables of these notes. The rest is rebuilt and
not committed.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - content
   * - LEF
     - ``crimper_bpp.lef``
     - abstract for placement and routing at the top; every used layer is obstructed
       over the whole outline
   * - Liberty
     - ``crimper_bpp_MODE_CORNER.lib``
     - timing model for each mode (``func``, ``shift``) and corner (``ss``, ``tt``,
       ``ff``), six in all
   * - SDC
     - ``crimper_bpp_MODE.sdc``
     - constraints of each mode, with every port delay as a number
   * - GDS
     - ``build/views/crimper_bpp.gds``
     - the layout
   * - netlist
     - ``build/views/crimper_bpp.v``
     - the final Verilog netlist, without taps, fill and decap
   * - SPEF
     - ``build/views/crimper_bpp_CORNER.spef``
     - the extracted parasitics. The kit has one RC deck, so the three files are the same.

Each Liberty model is written by OpenROAD's ``write_timing_model`` in a session that
loads one corner only, from the routed database with its extracted parasitics and the
sign-off constraints of its mode. With several corners in one session the fast model
would get the slow clock-to-output delays. The input driver is left out of the
constraints for the model, because it would be counted into every arc. Each model gives
setup and hold arcs at the inputs, clock-to-output arcs at the outputs, and the block's
clock insertion delay as ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs at
``core_clk`` and ``fab_clk``.

Note the following about the models:

* The two modes have different arcs, so one model per corner can't carry both. In
  ``func`` the scan controls are constant and have no arcs. In ``shift`` the reset
  synchronizers are bypassed, so ``core_rst_n`` has an arc to both clocks.
* In the ``shift`` models ``scan_en`` has setup and hold arcs to both clocks. They are the
  clock gates' enable checks. The model is written with ``scan_en`` held at the scan flops
  instead of at the port, because OpenSTA passes no clock through a clock gate whose
  enable is held at 1, and the model would then lose every gated register's arcs, the
  first flop of every chain among them. In shift the tester holds ``scan_en`` at 1, so these arcs never
  bind.
* Each reset's 0.8 ns bound appears as a ``setup_rising`` arc without a hold arc.
* Paths through the memories rest on the kit's typical-only ``fakeram7_256x32`` view,
  derated by 10% early and late at every corner. Any arc whose path runs through a
  memory is therefore an estimate.

Pins
----

.. include:: generated/pins.rst

The pins of each edge take consecutive slots 0.192 um apart in the order of the table,
alternating between the edge's two layers, and each bus rises with its bit index from
south to north on the west and east edges and from west to east on the north edge. On the
west edge ``chan_data[127:0]`` lies south of ``core_rst_n``, ``core_clk`` and
``chan_valid``, and ``chan_data[255:128]`` north of them. On the south edge
``scan_in[i]`` (M5) and ``scan_out[i]`` (M7) of chain i, for i from 0 to 14, are a pair
centred near (i + 0.5) x 12.463 um, the pair of chain 15 is at 184.9 um, and ``scan_en``
and ``scan_mode`` are at 96.5 um. The committed LEF gives the exact position of every bit.

No signal of the block goes above M7. M7 and M8 carry its supply mesh over the core, and
the M9 straps run to the die edge, so top-level signals must not cross the block on M8 or
M9. The supply pins are
the block's M9 straps, which run from the south to the north edge.

The channelizer should sit to the west, the equalizer to the east and the fabric
interface to the north. The outline is a rectangle 1.2 times as wide as it is high (the
specification, section Floorplan).

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period in ``func``
     - period in ``shift``
     - insertion delay, SS / FF
     - skew, SS / FF
   * - ``core_clk``
     - 1.0 ns
     - 10 ns
     - 266.2 / 176.9 ps (cap 350)
     - 59.4 / 43.8 ps (cap 80)
   * - ``fab_clk``
     - 2.0 ns
     - 10 ns
     - not capped
     - not capped

The ``core_clk`` figures are the latest sink and the spread of every sink (registers,
memories and clock gates), measured by the project's clock report on run clean-a. The
memories' clock pins rest on their typical-only view, so the figures are estimates. The
channelizer and the equalizer are balanced to the same insertion delay as the block, so
the top should deliver ``core_clk`` to the three blocks with equal mean arrival at their
registers. Any difference between them comes out of the port budgets below.

The port budgets count from the mean clock arrival at the block's registers. The
generated table gives it for each clock, mode and corner.

.. include:: generated/clock_arrival.rst

* The two clocks are asynchronous, and the block synchronizes every crossing itself. The
  FIFO flush needs the fabric period to be less than three core periods (the
  specification, section FIFO flush).
* ``core_rst_n`` and ``fab_rst_n`` are active low and are asserted asynchronously. A
  pulse shorter than a fabric cycle has the same effect as a long one.
* Release is synchronized inside the block by a two-stage reset synchronizer in each
  domain, so the reset may rise at any time. The core logic leaves reset two core edges
  after ``core_rst_n`` rises, and the fabric side two fabric edges after ``fab_rst_n``.
* The registers take a synchronous reset from the synchronizer output, which stays
  asserted for two edges after the release, so the clock need not run during the reset
  pulse itself. The flush that follows either reset is a handshake between the domains,
  so both clocks must run until it is done and ``fab_in_ready`` rises.

What each reset clears, and what a reset of one domain alone does, is in the
specification (section Reset of one domain).

Port budgets
------------

Each budget is the neighbour's share of the period, counted from the mean clock arrival
at the block's registers (the specification, section Timing budgets). The block meets the
rest. Every minimum delay is 0, so no neighbour's output may change before that mean
arrival.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - neighbour
     - input delay, max
     - output delay, max
   * - ``chan_valid``, ``chan_data``
     - ``core_clk``
     - channelizer
     - 400 ps
     -
   * - ``rpt_valid``, ``rpt_last``, ``rpt_data``
     - ``core_clk``
     - equalizer
     -
     - 450 ps
   * - ``rpt_ready``
     - ``core_clk``
     - equalizer
     - 550 ps
     -
   * - ``fab_*``
     - ``fab_clk``
     - MAC
     - 1.1 ns
     - 1.1 ns
   * - ``scan_in[14:0]``, ``scan_out[14:0]``
     - ``core_clk``
     - tester
     - 400 ps
     - 450 ps
   * - ``scan_in[15]``, ``scan_out[15]``
     - ``fab_clk``
     - tester
     - 400 ps
     - 450 ps

In ``shift`` every port has 4 ns of the 10 ns period, in and out. Every input is assumed
to be driven by ``BUFx2_ASAP7_75t_R`` or stronger, and every output to see no more than
10 fF with its wire. The integrator must therefore make sure of the following.

* The channelizer's clock-to-output and its wire to the west pins fit within 400 ps.
* The path from the east pins to the equalizer's registers fits within 450 ps, and the
  equalizer drives ``rpt_ready`` from its own register within 550 ps.
* The MAC side of the fabric streams fits within 1.1 ns of the 2.0 ns period, both ways.

Hand-off constraints
--------------------

The hand-off SDC of each mode is the sign-off SDC of that mode with every port delay
turned into a number. It keeps the clocks, the uncertainties, the derates, the driving
cell and load, the case analysis, and every exception with its reason. It sources
nothing, so it needs neither the sign-off command's scripts nor the clock tree.

The numbers are taken at SS, the corner of the budgets. The mean SS arrival of the
port's clock is added to each input budget and taken from each output budget, so the
files time the ports correctly at SS with the clocks propagated. We chose numbers over a
``-reference_pin``, which exists only in the netlist, because a top that uses the
Liberty model can read numbers too.

At another corner the mean arrival is earlier (table above). Read there, the SS numbers
make input setup and output hold pessimistic, and input hold and output setup optimistic,
each by the difference of the two arrivals. To time the block at that corner, add the
difference (that corner's arrival less the SS one, a negative figure) to each input delay
and take it from each output delay. Sign-off itself times every corner against that
corner's own arrival.

In ``shift`` OpenSTA passes no clock through a clock gate whose SE pin is held at 1. With
the file as written it therefore leaves the gated registers unclocked, and the ``shift``
arrivals above are those of the other registers. A tool that passes the clock there
times them all. To time them in OpenSTA, hold SE at the scan flops instead of at
``scan_en``, as the views' own checks do.

Power
-----

Sign-off computes the power at SS with the activity of the workload run of the testbench
on the final netlist. In run clean-a it is 62.8 mW, of which 38.9 mW is the nine
memories. The memory figure includes 1.5 mW that sign-off adds to each memory's Liberty
figure, the figure that the specification assumes for each memory (section Power grid).
The memory share of the total is therefore an estimate.

The block's static drop, from its M9 pins to its cells, is held to 3% of the supply on
each rail at SS. It measured 1.33% (8.4 mV) on VSS and 1.24% on VDD in run clean-a. In the chip the drops of
the levels add, so the top's grid must deliver the supply to the block's M9 pins with a
drop no larger than the chip's limit less the block's share of 3%.

Test
----

.. list-table::
   :header-rows: 1

   * - control
     - ``func``
     - ``shift``
   * - ``scan_en``
     - 0
     - 1
   * - ``scan_mode``
     - 0
     - 1
   * - ``core_rst_n``, ``fab_rst_n``
     - free
     - held inactive (1) by the tester
   * - ``core_clk``, ``fab_clk``
     - 1.0 ns, 2.0 ns
     - 10 ns (100 MHz) each

There are 16 chains, from ``scan_in[k]`` to ``scan_out[k]``. Chains 0 to 14 are on
``core_clk`` and chain 15 on ``fab_clk``. The scan flops have only an inverted output, so
each chain inverts between flops. In ``scan_mode`` each domain's reset comes straight from
its port and bypasses the reset synchronizer, so the tester controls both resets. The
longest chain sets the shift length. The flow writes the order of every chain, flop by
flop, with its results.

.. include:: generated/scan_chains.rst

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

Estimates and what was not run
------------------------------

* Memory timing and memory power rest on the typical-only ``fakeram7_256x32`` view (timing
  derated by 10%, power raised by 1.5 mW per memory), so every figure through a memory is
  an estimate.
* The Liberty models were checked for their pins and arcs, and against each other for
  corner order. They were not compared with flat timing of the netlist at the top.
* The hand-off constraints were checked to read cleanly on the netlist and on the
  database, to give both delays to every port other than the clocks, resets and scan
  controls, to leave no endpoint unconstrained, and to state the mean SS arrival that the
  database gives. Port slack with them was not compared with sign-off's.
* Hold inside the block was timed with the block alone, driven by the constraints'
  driving cell and loads. Its worst hold slack is +2.7 ps at FF in run clean-a. Flat
  timing of the chip, with the top's clock drivers and the block's netlist and SPEF read
  in place, was not run, so the chip team should time the block's internal hold there
  too and keep that margin in mind.
* The kit's design rules were checked by the sign-off deck on 61 of the die's 304
  windows of about 10 um in run clean-a, with no marker beyond a stock block's. On
  release 1.0's layout, 24 draws reached 258 windows (run records release-f and
  drc-draws). The other windows were not checked by the deck.
  A whole-die run of the flow's deck with its metal and via rules alone found markers
  only in rules that a stock block breaks too.
* ``fab_clk`` insertion delay and skew have no cap and are given only as the mean arrival
  above.

Known limits
------------

* The solver normalizes its five sums with a shared exponent, which sets the step
  quantum, the change of offset that one unit of a mantissa makes. The error left after
  the last update is of that order, and it grows with the size of the frequency indices
  (the specification, section Newton solver).
* The matrices assume that the two reference polarizations are uncorrelated, as above.
* The measured figures of each run, and whatever is still open, are in the README and the
  run records.
