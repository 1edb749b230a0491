# Crimper-BPP

Crimper-BPP is the burst preamble processor of the hub DSP. For each upstream burst it
captures the 256-sample preamble of eight subcarriers, estimates the carrier-frequency
offset, the sampling-clock offset and the 2x2 polarization matrix of each subcarrier with
a correlation pass and Newton iterations, and reports them to the equalizer before the
burst ends. This repository holds one flat ASAP7 block, `crimper_bpp`, with a 1.0 GHz core
clock, three processing lanes and nine `fakeram7_256x32` memories.

![Routed three-lane design](doc/images/crimper_bpp_rebuild.png)

The routed database of run `rebuild-l3` (commit ed018ca): the memory row along the south
edge, lanes in green, yellow and cyan, reduction red, solver dark green, packet unit and
FIFOs blue, capture and memory read registers purple.

**Status: not signed off at this commit.** The last SIGNOFF PASS is run `clean-l3b`, a
fresh clone of commit f29cfc7 (`runs/clean-l3b.rst`), with the old 1.193:1 die. Since
then the die is 1.2:1, the scan chains are ordered by clock leaf after the tree, the clock
cells are SLVT and the clock-gate enables are buffered as trees. `make signoff` on those
changes (run `rebuild-l3`, fresh clone of commit ed018ca) ran unattended through the
flow, the ECO stage and the views, and was stopped by hand in its sign-off run once that
had failed on one fault of the flow: the buffers that the clock tree stage put at
15 `scan_in` ports were inserted backwards, which left 15 scan inputs undriven
(structure, constrained) and the views without `scan_in` arcs. Commit 7fe22f5 fixes the
flow and the ECO stage; the fix was seen at the clock tree stage only, where the scan
shift simulation passes through all 16 chains. The ECO stage's
reroute of that database stopped with DRT-1231 (`runs/rebuild-l3.rst`). Every other
sign-off check passed on the rebuild except the recorded power (63.4 mW against 61.9).
RTL freeze is at commit bfcf8be, with 11,668 um2 of standard cells at scan size.

## Targets and results

Figures are from run `rebuild-l3` (`make signoff` in a fresh clone of commit ed018ca,
then `signoff run` in the same checkout at 7fe22f5 on the same routed database) and from
`make own-checks` on that database, unless the row names another run. The last
signed-off figures (`clean-l3b`) are given beside them. Memory paths and power rest on
the kit's typical-only `fakeram7_256x32` views (timing derated by 10%), so those figures
are estimates.

| target | specification | `rebuild-l3` | `clean-l3b` (signed off) |
|---|---|---|---|
| core clock 1.0 GHz, fabric 500 MHz, SS, OCV 5%, uncertainty 30 / 60 ps | setup slack >= 0 in func and shift | func +43.8 ps at SS, +162.1 at TT, +217.9 at FF; shift +70.1 at SS | func +32.7 / +155.2 / +219.9 ps; shift +43.6 ps |
| hold, 10 ps uncertainty | slack >= 0 at SS and FF | +39.6 ps at SS, +26.9 at TT, +6.9 at FF | +34.9 ps at SS, +6.1 ps at FF |
| accumulator loop, reported on its own | | setup +225.3 / +434.2 / +543.8 ps, hold +61.4 / +40.8 / +26.8 ps at SS / TT / FF | setup +213.9 ps at SS; hold +27.0 ps at FF |
| lane products | | setup +300.0 / +513.9 / +623.7 ps, hold +77.3 / +50.4 / +30.5 ps at SS / TT / FF | setup +289.0 ps at SS; hold +28.3 ps at FF |
| lane fan-in | | setup +199.7 / +421.0 / +541.7 ps, hold +53.6 / +34.7 / +18.3 ps at SS / TT / FF | setup +200.1 ps at SS; hold +18.5 ps at FF |
| core clock insertion delay, every sink | at most 350 ps at SS and FF (aim 320 at SS) | 273.8 ps at SS, 188.3 ps at FF | 331.5 ps at SS, 206.1 ps at FF |
| core clock skew, every sink (gates, registers, memories) | at most 80 ps at SS and FF (aim 70 at SS) | 63.5 ps at SS, 53.6 ps at FF | 75.8 ps at SS, 53.7 ps at FF |
| SLVT share | at most 25% of cells | 11.6% | 10.2% |
| static IR drop per rail at SS | at most 3% | 1.44% (9.0 mV) at 63.4 mW, of which 38.9 mW memories | 1.09% (6.9 mV) at 61.9 mW |
| report latency at the signed-off lane count | 3,422 cycles at three lanes | 3,283 cycles (margin 139) | 3,283 cycles |
| lanes | 3 or 4, nearest 53,000 cells | 3 (83,119 synthesized cells; 102,044 at four in `synth-l4`) | 3 |
| outline | 1.2:1, die at most 29,125 um2 | die 186.948 x 155.790 um, 1.2000:1, 29,124.6 um2 | 185.868 x 155.790 um, 1.193:1 |
| utilization | start at 54% | 53.6% at floorplan; 57.9% routed | 53.9%; 58.5% |
| hold buffers (scan order) | | 8,794 cells, 641.1 um2, of 90,064 placed cells | 10,864 cells, 792.0 um2, of 91,400 (`clean-l3`) |
| slew, capacitance, port buffers | Liberty and SDC limits | pass | pass |
| DRC, LVS | no class of error beyond a stock block's | both pass | both pass |
| scan | 16 chains, every flop but the reset synchronizers | 16 chains of 617 to 692 built, 15 broken at their `scan_in` buffer; shift simulation fails | shift simulation passes |
| bench, coverage, mutants | all runs; 90% lines and branches; 26 of 30 and 14 of 20 | 10 of 10; 100% and 100%; 29 of 30 and 19 of 20 | the same |

## What is closed and what is open

Closed:

- Specification with the plan's floorplan and clocking, interface notes, integration
  notes and the review table (`doc/`).
- Bit-exact reference model with its tests, full-size RTL of every unit with LANES set to
  3 from the first synthesis, and RTL freeze.
- Self-checking testbench with ten runs, passing at three lanes and on a four-lane copy;
  the four-state reset simulation and the scan shift simulation.
- Constraints by mode, with a written reason for every exception.
- The flow from RTL to GDS on the designed floorplan, with the die at 1.2:1 (`floor-l3`),
  scan chains ordered by clock leaf after the tree (`cts-order`), SLVT clock cells and a
  55 ps skew trim window, clock-gate enables buffered as trees, and the scan port buffers
  and scan enable leaves built before routing, so that the ECO stage reroutes only when
  it has something to fix.
- The hand-off views (`make views`: GDS, LEF, Liberty for `func` and `shift` at SS, TT
  and FF, netlist, SPEF, and one self-contained SDC for each mode), their checks, and
  the integration notes.
- A `make signoff` from a fresh clone, alone on the machine, ran through the flow, the
  ECO stage and the views without a restart (`rebuild-l3`, 1 h 41 min; detailed routing
  48 min at a peak of 28.6 GB). It was stopped by hand in its sign-off run, whose
  failure is listed below, so no unattended run has yet ended with a verdict.
- The accumulator loop, lane products and lane fan-in are reported at SS, TT and FF.
- The review of the floorplan, clock tree and scan changes (`doc/design_review.rst`).

Open:

- Sign-off of the current flow. `rebuild-l3` failed structure and constrained on the
  backwards `scan_in` port buffers; the fix (7fe22f5) has not been through a whole
  `make signoff`. The ECO stage's reroute stopped with `DRT-1231` (a pin without access
  point on an untouched net) and has no retry yet.
- `runs/signoff.csv` still holds the figures of `clean-l3`; the rebuild moved the power
  (63.4 against 61.9 mW) and the excepted endpoints (2,828 against 2,830), so the record
  check fails until a signed-off rebuild is recorded.
- `views/` and the integration notes' generated tables hold the views of `clean-l3b`
  (old die). The sign-off configuration does not compare them with a rebuild yet.
  Release 1.0 has not been made.
- The memory row stays packed from the west edge with the reference memory fourth of
  nine: a row spread under the lanes with the reference memory on the centre line gave
  more wire and twice the overflowed tiles for no gain (`floor-l3`).
- Most scan links still take one hold buffer under the 20 ps hold margin (`cts-order`).
- The fabric scan chain holds every `fab_clk` flop (692) and is 12% longer than the
  core chains (617 to 618), so it sets the shift length.
- Mutants: with the default seed one survivor lies outside what the specification
  defines (`rpt_data` while `rpt_valid` is low) and one is equivalent; with `--seed 2`
  one survivor is equivalent (`runs/mutants-l3.rst`).
- Detailed routing still peaks at about 28 GB at 8 threads, in its first iteration; the
  allocator probes of `rebuild-l3` did not lower the peak, so `make signoff` needs the
  machine to itself.

## Using the repository

The test command, which CI runs:

    make ci

It checks the generated files against their generators, runs the model tests, the bench on
a four-lane copy, the four-state reset simulation, `signoff run --only
lock,design,bench,coverage`, the mutants, and the flow through global placement with its
checks and `signoff run --early`. Other targets: `make bench`, `make model-test`,
`make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make final`,
`make views` (writes and checks every hand-off view in `build/views`), `make views-commit
VIEWS_RUN=name` (copies the committable ones into `views/`), `make signoff`.

Tools needed: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts with
the ASAP7 platform, Yosys with `read_slang`, OpenROAD, Verilator 5, Icarus Verilog 13,
Python 3.11 with pytest, `bc`, and GNU `time` (`/usr/bin/time`), with which `make signoff`
logs each part's run time and peak memory to `build/signoff_times.txt`. `make signoff`
needs about 29 GB of free memory for detailed routing, so it runs with nothing beside it. `.ci/run` installs pytest and the Debian packages it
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
