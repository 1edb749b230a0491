# Crimper-BPP

Crimper-BPP is the burst preamble processor of the hub DSP. For each upstream burst it
captures the 256-sample preamble of eight subcarriers, estimates the carrier-frequency
offset, the sampling-clock offset and the 2x2 polarization matrix of each subcarrier with
a correlation pass and Newton iterations, and reports them to the equalizer before the
burst ends. This repository holds one flat ASAP7 block, `crimper_bpp`, with a 1.0 GHz core
clock, three processing lanes and nine `fakeram7_256x32` memories.

![Routed three-lane design](doc/images/crimper_bpp_composer_b.png)

The routed database of run `composer-b`, which run `clean-a` rebuilt equal in bytes: the
memory row along the south edge, lanes in green, yellow and cyan, reduction red, solver
dark green, packet unit and FIFOs blue, capture and memory read registers purple. The picture is written by `flow/image.tcl`
from that run's ECO database.

**Status: signed off at commit 88bdcf0 (run `clean-a`).** A fresh clone of that commit
ran `make signoff` unattended and alone on the machine, at `FLOW_CORES` = 8, and it ended
with `PASS make signoff`: `SIGNOFF PASS crimper_bpp: 29 passed; not applicable: lock,
frozen, antenna, levels, faults` (`rebuilt` included) and every own check passing. The
clone lay where no copy of the locked files was, so `lock` had nothing to compare;
`signoff run --release` on the same database, from beside the locked files, then gave
`SIGNOFF PASS crimper_bpp: 30 passed; not applicable: frozen, antenna, levels,
faults`, `lock` included. The commits after 88bdcf0 change only this README, the
integration notes and the run records. Release 1.0 is commit 3c1d30a (run `release-f`), and that commit
still builds.

## Targets and results

Figures are from run `clean-a` at commit 88bdcf0 (the sign-off run and `make own-checks` of
its `make signoff`), whose databases from the canonical global-route one on and whose
views are equal in bytes to those of run `composer-b`; the hold buffer cells were counted on composer-b's
ECO database. For comparison, figures are given from release 1.0 (run `release-f`,
commit 3c1d30a). Memory paths, power, and the clock figures, which include the memories'
clock pins, rest on the kit's typical-only `fakeram7_256x32` views (memory timing
derated by 10%), so those figures are estimates.

| target | specification | `clean-a` | `release-f` (release 1.0) |
|---|---|---|---|
| core clock 1.0 GHz, fabric 500 MHz, SS, OCV 5%, uncertainty 30 / 60 ps | setup slack >= 0 in func and shift | func +20.3 ps at SS, +148.4 at TT, +210.9 at FF; shift +89.7 at SS, +293.0 at TT, +395.8 at FF | func +41.5 ps at SS, +159.6 at TT, +216.0 at FF; shift +69.9 at SS, +279.3 at TT, +395.3 at FF |
| hold, 10 ps uncertainty | slack >= 0 at SS and FF | +23.7 ps at SS, +12.5 at TT, +2.7 at FF, in both modes | +42.2 ps at SS, +27.9 at TT, +9.7 at FF, in both modes |
| accumulator loop, reported on its own |  | setup +216.0 / +429.7 / +542.2 ps, hold +64.4 / +42.9 / +28.0 ps at SS / TT / FF | setup +220.2 / +430.5 / +541.0 ps, hold +61.4 / +40.8 / +26.8 ps |
| lane products |  | setup +281.0 / +506.5 / +625.5 ps, hold +96.4 / +62.3 / +37.0 ps | setup +301.0 / +515.2 / +624.5 ps, hold +76.5 / +49.6 / +29.9 ps |
| lane fan-in |  | setup +190.4 / +419.3 / +542.9 ps, hold +40.8 / +23.9 / +9.3 ps | setup +198.2 / +419.8 / +540.7 ps, hold +53.6 / +34.8 / +16.9 ps |
| core clock insertion delay, every sink | at most 350 ps at SS and FF (aim 320 at SS) | 266.2 ps at SS, 176.9 ps at FF | 273.7 ps at SS, 188.0 ps at FF |
| core clock skew, every sink (gates, registers, memories) | at most 80 ps at SS and FF (aim 70 at SS) | 59.4 ps at SS, 43.8 ps at FF | 63.4 ps at SS, 53.5 ps at FF |
| SLVT share | at most 25% of cells | 14.2% | 11.6% |
| static IR drop per rail at SS | at most 3% | 1.33% on VSS (8.4 mV), 1.24% on VDD, at 62.8 mW, of which 38.9 mW memories | 1.43% (9.0 mV) at 63.4 mW, of which 38.9 mW memories |
| report latency at the signed-off lane count | 3,422 cycles at three lanes | 3,283 cycles (margin 139) | 3,283 cycles (margin 139) |
| lanes | 3 or 4, nearest 53,000 cells | 3 (83,388 synthesized cells) | 3 (83,119 synthesized cells; 102,044 at four in `synth-l4`) |
| outline | 1.2:1, die at most 29,125 um2 | die 186.948 x 155.790 um, 1.2000:1, 29,124.6 um2 | the same |
| utilization | start at 54% | 53% at placement; 82,886 placed cells of 12,201.1 um2 routed | 53.6% at floorplan; 57.9% routed (90,126 placed cells, 12,729.5 um2) |
| hold buffers (scan order) |  | 1,572 at the clock tree stage; 1,706 cells named as hold buffers, 124.6 um2, in the ECO database | 8,687 at the clock tree stage; 8,856 hold buffer cells of 645.6 um2 in the ECO database |
| slew, capacitance, port buffers | Liberty and SDC limits | pass | pass |
| DRC, LVS | no class of error beyond a stock block's | drc passes on its 61 sampled windows; no V1 corner on the whole die; LVS passes | drc passes on its 61 sampled windows, and on 23 more draws, 258 of the 304 windows in all (`drc-draws`); LVS passes |
| scan | 16 chains, every flop but the reset synchronizers | 16 chains of 617 to 692 (9,948 flops); shift simulation passes | the same |
| bench, coverage, mutants | all runs; 90% lines and branches; 26 of 30 and 14 of 20 | 12 of 12; 100% and 100%; 29 of 30 and 19 of 20 | 10 of 10; 100% and 100%; 29 of 30 and 19 of 20 |

Setup at SS is 21 ps lower than release 1.0's, with the worst path now from `rpt_ready`
to a clock gate's enable; every group reported on its own keeps over 190 ps. The memory
figure of the power is the memories' Liberty figure plus the 1.5 mW that sign-off adds
to each.

## What is closed and what is open

Closed:

- Sign-off of the current RTL and flow (commit 88bdcf0): a fresh clone's unattended
  `make signoff`, alone on the machine, with SIGNOFF PASS and every own check, then
  `signoff run --release` with SIGNOFF PASS, `lock` included (`clean-a`).
- Release 1.0 (commit 3c1d30a): a fresh clone's unattended `make signoff`, alone on the
  machine, with SIGNOFF PASS, `rebuilt` included, and every own check; then `signoff run
  --release` with SIGNOFF PASS (`release-f`).
- Specification with the floorplan and clocking, interface notes, integration
  notes and the review table (`doc/`).
- Bit-exact reference model with its tests, full-size RTL of every unit with LANES set to
  3 from the first synthesis, and RTL freeze.
- Self-checking testbench with twelve runs, passing at three lanes (the workload and
  full-scale runs also on a four-lane copy);
  the four-state reset simulation and the scan shift simulation.
- Constraints by mode, with a written reason for every exception.
- The flow from RTL to GDS on the designed floorplan, with the die at 1.2:1 (`floor-l3`),
  scan chains ordered by clock leaf after the tree (`cts-order`), with
  functional loads kept on their flop's net, SLVT clock cells and a
  55 ps skew trim window, clock-gate enables buffered as trees, scan port buffers built
  the right way round, and an ECO stage that reroutes the clock nets whose vias stand too
  close to a clock gate's own V1 cut (`rebuild-l3b`, `rebuild-l3c`).
- Repeatable routing: `make route` and `make final` first put the global-route database
  in canonical form (`make canonical`), written as DEF with its guides and read into a new
  database in a session of its own, with a check that nothing was lost (`canonical-b`).
  Three fresh clones (`release-d`, `release-e`, `release-f`) gave equal canonical, routed,
  final and ECO databases, and the round-trip check has been seen failing on lost
  properties, reversed guides, an extra LEF, the memories' clock pin type and, since
  85440fe, the block's routing layer range (`canonical-a`, `canonical-b`,
  `canonical-c`). The block's access points from the flow's `pin_access` step are not
  carried over; the router computes its pin access again.
- The hand-off views (`make views`: GDS, LEF, Liberty for `func` and `shift` at SS, TT
  and FF, each corner written in a session of its own, netlist, SPEF, and one
  self-contained SDC for each mode), their checks, the integration notes, and the
  sign-off configuration's comparison of the committed views with the built ones
  (`[[rebuilt]]`). The timing models list each pin's arcs in order of their text, since
  the model writer's order varied between runs (`release-e`).
- The accumulator loop, lane products and lane fan-in are reported at SS, TT and FF.
- The review of the floorplan, clock tree and scan changes, and of the message composer
  (Crimper-BPP design review).
- Messages to the fabric are dropped only for lack of room, a fabric reset or a flush,
  as the specification states (section Messages to the fabric); bench runs
  `message_order` and `message_rate` test it.

Open:

- Detailed routing peaks at 28.8 GB at 8 threads, and the ECO stage at 32.1 GB
  (`clean-a`; 28.5 and 29.6 GB in `release-f`), so `make signoff` needs the machine to itself. The
  router's logs show the cause: it routes the die in four batches, and a batch's
  workers keep their memory until the batch ends, so the peak is a quarter of the die's
  workers at once. The thread count hardly changes it (27.2 GB at 4 threads, `drt-t4`;
  30.1 GB at 14, with a routed database equal to release-f's in two thirds of the time,
  `drt-t14`), nor does the allocator (25.6 GB under jemalloc), the routing layer range,
  or the upper layers' track grids (at most 4% less, `drt-layers`, `drt-tracks`,
  `drt-grid`). What fills each worker was not found from the router's logs. The batch
  and worker sizes are not options of the router or the flow, so the peak has not been
  brought down (run record `drt-memory`).
- Why the placement databases of two runs differ in bytes in some pairs and not in
  others was not found. They hold the same placement, order and identifiers, and equal
  DEF; the differing bytes are internal object identifiers (run record `place-bytes`).
  The canonical global-route database removes the difference before the router.
- The ECO stage's retry for pins without access (a1d6143) has run once, outside `make
  signoff` (`release-a-eco`); the ECO stages of `release-b`, `release-d`, `release-e` and
  `release-f` met no such pin.
- The sign-off deck checks 61 of the die's 304 windows of 10 um in a run. Run
  `drc-draws` (commit 85440fe, on release-g's GDS, whose ECO database equals release
  1.0's in bytes) drew 23
  more sets with `--seed` 2 to 24: every draw passed, and together they reached 258
  windows. The 46 windows that no draw reached, 30 of them over the memory row, are not
  checked by the sign-off deck; the V1 corner search of the ECO stage covers the whole die for
  that one rule only.
  The flow's own deck, run on the whole die with only its metal and via rules (V0 to V9,
  M1 to M9) in tiles of 20 um, gave markers in 14 rules, all of them rules that the
  sign-off check counts as stock; its runs with every rule did not finish (the latch-up
  rule took 33.8 GB). So the front-end rules of those 46 windows stay unchecked.
- The memory row stays packed from the west edge with the reference memory fourth of
  nine: a row spread under the lanes with the reference memory on the centre line gave
  more wire and twice the overflowed tiles for no gain (`floor-l3`).
- The hold flow after release 1.0 (run records `hold-margin` and `hold-a`): the clock
  tree stage repairs hold to 7.04 ps, the 99th percentile of what functional endpoints
  lost from that stage to routing at FF, and the ECO stage repairs what still misses on
  the routed database and checks both modes at SS and FF on a fresh extraction (`make
  eco-check`). The ECO's repair reads the functional constraints only, which time the
  scan inputs too, so shift is judged by the check and by sign-off. Memory paths get no
  margin of their own at the clock tree stage; in `composer-a` ten memory write-data
  pins missed after routing (worst -7.97 ps) and the ECO repaired them. There is no
  second ECO repair round: a miss in the check fails the stage.
- Sign-off's `rtl` check (the final netlist against the RTL) proves 30,384 of its 30,386
  compare points; two registers of the packet unit, `u_packet.parse_word_q[27]` and
  `u_packet.grant_err_q[2]`, rest on 20,000 random cycles (`clean-a`). The check passes
  and notes it; no own proof of those two points was made.
- The DRC deck ran on 61 of the 304 windows of the current layout (`clean-a`); the
  draws of run `drc-draws` were made on release 1.0's layout and were not repeated.
- The fabric scan chain holds every `fab_clk` flop (692) and is 12% longer than the
  core chains (617 to 618), so it sets the shift length.
- Mutants: with the default seed one survivor lies outside what the specification
  defines (`rpt_data` while `rpt_valid` is low) and one is equivalent; with `--seed 2`
  one survivor is equivalent (run record `mutants-l3`).

## Hand-off views

The LEF, the six Liberty models and the two hand-off SDCs in `views/` are generated by
`make views` (scripts in `flow/views/`) from run `composer-b` and copied by `make
views-commit`; run `clean-a` built them again, equal in bytes, and its sign-off run
compared them with the built ones (`rebuilt`). The GDS, the netlist and the SPEF are
built by `make views` and not committed. The kit has one RC deck, so the SS, TT and FF
SPEFs are the same file. The Crimper-BPP integration notes in `doc/` are what a chip team
reads first.

## Using the repository

The test command, which CI runs:

    make ci

It checks the generated files against their generators, runs the model tests and the test
of the timing models' arc order, the bench on
a four-lane copy, the four-state reset simulation, `signoff run --only
lock,design,bench,coverage`, the mutants, and the flow through global placement with its
checks and `signoff run --early`. Other targets: `make bench`, `make model-test`,
`make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make final`,
`make eco-fix` (the ECO stage on the final database, ending with `make eco-check`),
`make views` (writes and checks every hand-off view in `build/views`), `make views-commit
VIEWS_RUN=name` (copies the committable ones into `views/`), `make signoff`.
`make eco` runs `flow/eco.tcl`, which renamed the nets that shared an instance's name on
the routed database of run `route-l3` (commit 7463c30); the flow's hooks have given such
nets names of their own since then, so neither `make signoff` nor CI runs it. No other
ECO or metal patch lies outside the build.

Tools needed: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts with
the ASAP7 platform, Yosys with `read_slang`, OpenROAD, Verilator 5, Icarus Verilog 13,
Python 3.11 with pytest, `tclsh` 8.6, `bc`, and GNU `time` (`/usr/bin/time`), with which `make signoff`
logs each part's run time and peak memory to `build/signoff_times.txt`. `make signoff`
needs about 32 GB of free memory for detailed routing and the ECO stage's reroute, so it
runs with nothing beside it; it stops at once with FAIL when less than
`SIGNOFF_MIN_FREE_GB` (32) GB is available. `.ci/run` installs pytest and the Debian packages it
uses; the EDA tools come with the machine.

The block is flat, so flat timing across a hierarchy does not apply.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `bpp_sincos_rom.sv` is generated by `model/sincos.py` |
| `tb/` | testbench, four-state reset bench and its memory model |
| `model/` | bit-exact reference model |
| `tests/` | model tests, case generator, generated cases in `tests/cases/`, bench script |
| `constraints/` | SDC for `func`, `shift` and the flow |
| `flow/` | flow configuration and hooks: synthesis, outline, pins, memories, power grid, scan, clock tree, routing |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration and the locked limits |
| `views/` | hand-off LEF, Liberty and SDC, generated by `make views` (`flow/views/`) and copied by `make views-commit`; not edited by hand |
| `doc/` | specification, interface notes, integration notes (tables in `doc/generated/` written by `make views-commit`), review table |
| `runs/` | run table and run records |
