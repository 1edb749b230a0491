# Crimper-BPP

Crimper-BPP is the burst preamble processor of the hub DSP. For each upstream burst it
captures the 256-sample preamble of eight subcarriers, estimates the carrier-frequency
offset, the sampling-clock offset and the 2x2 polarization matrix of each subcarrier with
a correlation pass and Newton iterations, and reports them to the equalizer before the
burst ends. This repository holds one flat ASAP7 block, `crimper_bpp`, with a 1.0 GHz core
clock, three processing lanes and nine `fakeram7_256x32` memories.

![Routed three-lane design](doc/images/crimper_bpp_final.png)

The routed run `route-l3` (commit 7463c30): the memory row along the south edge, lanes
in green, yellow and cyan, reduction red, solver dark green, packet unit and FIFOs blue,
capture and memory read registers purple.

**Status: SIGNOFF PASS on the routed database, not yet signed off.** The sign-off run
`signoff-l3-eco` on the routed and ECO'd three-lane database gives SIGNOFF PASS (28
checks pass; frozen, antenna, rebuilt, levels, faults and record have nothing to judge),
and the project's own checks pass on the same database. The project counts the block as
signed off only when `make signoff` gives that from a clean checkout, and that database
was built stage by stage (see Open). RTL freeze is at commit bfcf8be, with 11,668 um2 of
standard cells at scan size and a core of 181.548 x 151.470 um (`runs/runs.rst`).

## Targets and results

Figures are from `signoff-l3-eco` (commit 591aad0, database `7_eco` of run `eco-l3`)
and from `make own-checks` on the same database, unless the row names another run. Memory
paths and power rest on the kit's typical-only `fakeram7_256x32` views (timing derated by
10%), so those figures are estimates.

| target | specification | measured | run |
|---|---|---|---|
| core clock 1.0 GHz, fabric 500 MHz, SS, OCV 5%, uncertainty 30 / 60 ps | setup slack >= 0 in func and shift | func +40.7 ps at SS, +160.4 at TT, +222.7 at FF; shift +177.5 at SS | `signoff-l3-eco` |
| hold, 10 ps uncertainty | slack >= 0 at SS and FF | +39.6 ps at SS, +3.9 ps at FF | `signoff-l3-eco` |
| accumulator loop, reported on its own | | setup +222.8 ps at SS, +548.9 at FF; hold +63.3 at SS, +27.5 at FF | own checks |
| lane products and lane fan-in | | setup +326.8 and +207.5 ps at SS; hold +23.6 and +17.6 ps at FF | own checks |
| core clock insertion delay, every sink | at most 350 ps at SS and FF | 311.8 ps at SS, 188.1 ps at FF | own checks |
| core clock skew, every sink (gates, registers, memories) | at most 80 ps at SS and FF | 70.6 ps at SS, 44.6 ps at FF | own checks |
| SLVT share | at most 25% of cells | 10.5% | own checks |
| static IR drop per rail at SS | at most 3% | 1.14% (7.2 mV) at 61.5 mW, of which 38.9 mW memories | `signoff-l3-eco` |
| report latency at the signed-off lane count | 3,422 cycles at three lanes | 3,283 cycles (margin 139) | `signoff-l3-eco` bench |
| lanes | 3 or 4, nearest 53,000 cells | 3 (83,852 synthesized cells; 102,044 at four) | `synth-l3`, `synth-l4` |
| utilization | start at 54% | 53.9% at floorplan; 58.5% routed | `synth-l3`, `signoff-l3-eco` |
| slew, capacitance, port buffers | Liberty and SDC limits | pass | `signoff-l3-eco` |
| DRC, LVS | no class of error beyond a stock block's | both pass (DRC on 61 of 304 windows) | `signoff-l3-eco` |
| scan | 16 chains, every flop but the reset synchronizers | 16 chains of 617 to 692; 9,948 of 9,952 flops; shift simulation passes | own checks |
| bench, coverage, mutants | all runs; 90% lines and branches; 26 of 30 and 14 of 20 | 10 of 10; 99.8% and 99.9%; 29 of 30 and 19 of 20 | `signoff-l3-eco` |

## What is closed and what is open

Closed:

- Specification with the plan's floorplan and clocking, interface notes, integration
  notes and the review table (`doc/`).
- Bit-exact reference model with its tests, full-size RTL of every unit with LANES set to
  3 from the first synthesis, and RTL freeze.
- Self-checking testbench with ten runs, passing at three lanes and on a four-lane copy;
  the four-state reset simulation and the scan shift simulation.
- Constraints by mode, with a written reason for every exception.
- The flow from RTL to GDS on the designed floorplan, the ECO stage, the hand-off views
  (`make views`: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC) and a whole
  sign-off run that passes.

Open:

- `make signoff` has not yet run whole from a clean checkout. The signed-off database was
  built stage by stage, with the flow SDC corrected between its clock tree and its routing
  (`runs/route-l3.rst`), so a clean rebuild (about 2.5 hours) must still show the same
  result.
- At three lanes the floorplan script puts the reference memory fourth of nine, not in
  the middle, and packs the memory row from the west edge over 75% of the width.
- The fabric scan chain holds every `fab_clk` flop (692) and is 12% longer than the
  core chains (617 to 618), so it sets the shift length.
- One mutant survives outside what the specification defines (`rpt_data` while
  `rpt_valid` is low) and one is equivalent (`runs/mutants-l3.rst`).
- The handed-off SDC sources the sign-off command's `sdc.tcl` for `at_mean_arrival`, and
  the Liberty views cover functional mode only.

## Using the repository

The test command, which CI runs:

    make ci

It checks the generated files against their generators, runs the model tests, the bench on
a four-lane copy, the four-state reset simulation, `signoff run --only
lock,design,bench,coverage`, the mutants, and the flow through global placement with its
checks and `signoff run --early`. Other targets: `make bench`, `make model-test`,
`make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make final`,
`make signoff`.

Tools needed: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts with
the ASAP7 platform, Yosys with `read_slang`, OpenROAD, Verilator 5, Icarus Verilog 13,
Python 3.11 with pytest, and `bc`. `.ci/run` installs pytest and the Debian packages it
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
| `doc/` | specification, interface notes, integration notes, review table |
| `runs/` | run table and run records |
