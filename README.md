# Crimper-BPP

Crimper-BPP is the burst preamble processor of the hub DSP. For each upstream burst it
captures the 256-sample preamble of eight subcarriers, estimates the carrier-frequency
offset, the sampling-clock offset and the 2x2 polarization matrix of each subcarrier with
a correlation pass and Newton iterations, and reports them to the equalizer before the
burst ends. This repository holds one flat ASAP7 block, `crimper_bpp`, with a 1.0 GHz core
clock, three processing lanes and nine `fakeram7_256x32` memories.

![Routed three-lane design](doc/images/crimper_bpp_final.png)

The routed and ECO'd database of run `clean-l3b`: the memory row along the south edge,
lanes in green, yellow and cyan, reduction red, solver dark green, packet unit and FIFOs
blue, capture and memory read registers purple.

**Status: signed off, SIGNOFF PASS from a clean checkout.** `make signoff` in a fresh
clone of commit f29cfc7 gives SIGNOFF PASS (28 checks pass; lock, frozen, antenna,
rebuilt, levels and faults have nothing to judge in a clone), and the project's own
checks pass on the same database (run `clean-l3b`). Its detailed routing was killed once
when the machine ran out of memory, and the rest of the recipe was started again in the
same checkout (`runs/clean-l3b.rst`). RTL freeze is at commit bfcf8be, with 11,668 um2
of standard cells at scan size and a core of 181.548 x 151.470 um (`runs/runs.rst`).

## Targets and results

Figures are from run `clean-l3b` (`make signoff` at commit f29cfc7, recorded figures of
031e85f) and from `make own-checks` on the same database, unless the row names another
run. Memory paths and power rest on the kit's typical-only `fakeram7_256x32` views
(timing derated by 10%), so those figures are estimates.

| target | specification | measured | run |
|---|---|---|---|
| core clock 1.0 GHz, fabric 500 MHz, SS, OCV 5%, uncertainty 30 / 60 ps | setup slack >= 0 in func and shift | func +32.7 ps at SS, +155.2 at TT, +219.9 at FF; shift +43.6 at SS | `clean-l3b` |
| hold, 10 ps uncertainty | slack >= 0 at SS and FF | +34.9 ps at SS, +6.1 ps at FF | `clean-l3b` |
| accumulator loop, reported on its own | | setup +213.9 ps at SS, +543.0 at FF; hold +62.3 at SS, +27.0 at FF | own checks |
| lane products and lane fan-in | | setup +289.0 and +200.1 ps at SS; hold +28.3 and +18.5 ps at FF | own checks |
| core clock insertion delay, every sink | at most 350 ps at SS and FF | 331.5 ps at SS, 206.1 ps at FF | own checks |
| core clock skew, every sink (gates, registers, memories) | at most 80 ps at SS and FF | 75.8 ps at SS, 53.7 ps at FF | own checks |
| SLVT share | at most 25% of cells | 10.2% | own checks |
| static IR drop per rail at SS | at most 3% | 1.09% (6.9 mV) at 61.9 mW, of which 38.9 mW memories | `clean-l3b` |
| report latency at the signed-off lane count | 3,422 cycles at three lanes | 3,283 cycles (margin 139) | `clean-l3b` bench |
| lanes | 3 or 4, nearest 53,000 cells | 3 (83,119 synthesized cells; 102,044 at four) | `clean-l3b`, `synth-l4` |
| utilization | start at 54% | 53.9% at floorplan; 58.5% routed | `synth-l3`, `clean-l3b` |
| slew, capacitance, port buffers | Liberty and SDC limits | pass | `clean-l3b` |
| DRC, LVS | no class of error beyond a stock block's | both pass | `clean-l3b` |
| scan | 16 chains, every flop but the reset synchronizers | 16 chains of 617 to 692; 9,948 of 9,952 flops; shift simulation passes | own checks |
| bench, coverage, mutants | all runs; 90% lines and branches; 26 of 30 and 14 of 20 | 10 of 10; 100% and 100%; 29 of 30 and 19 of 20 | `clean-l3b` |

## What is closed and what is open

Closed:

- Specification with the plan's floorplan and clocking, interface notes, integration
  notes and the review table (`doc/`).
- Bit-exact reference model with its tests, full-size RTL of every unit with LANES set to
  3 from the first synthesis, and RTL freeze.
- Self-checking testbench with ten runs, passing at three lanes and on a four-lane copy;
  the four-state reset simulation and the scan shift simulation.
- Constraints by mode, with a written reason for every exception.
- The flow from RTL to GDS on the designed floorplan, the ECO stage (scan port buffers,
  and scan enable nets split where their measured slew passes 85% of the limit), the
  hand-off views (`make views`: GDS, LEF, Liberty for `func` and `shift` at SS, TT and
  FF, netlist, SPEF, and one self-contained SDC for each mode) and `make signoff` from a clean checkout with SIGNOFF PASS (`clean-l3b`).

Open:

- One `make signoff` that finishes without a restart. In `clean-l3b` the kernel's
  out-of-memory killer stopped detailed routing while another run shared the machine,
  and the rest of the recipe was started again by hand (`runs/clean-l3b.rst`).
- The clock tree has little room: insertion is 18.5 ps and skew 4.2 ps under their caps
  at SS.
- At three lanes the floorplan script puts the reference memory fourth of nine, not in
  the middle, and packs the memory row from the west edge over 75% of the width.
- The fabric scan chain holds every `fab_clk` flop (692) and is 12% longer than the
  core chains (617 to 618), so it sets the shift length.
- Mutants: with the default seed one survivor lies outside what the specification
  defines (`rpt_data` while `rpt_valid` is low) and one is equivalent; with `--seed 2`
  one survivor is equivalent (`runs/mutants-l3.rst`).
- The shift-mode setup slack of the clean rebuilds (+43.6 ps in `clean-l3b`, +48.5 ps
  in `clean-l3`) is much lower than that of the earlier database (+177.5 ps). Its worst
  path is the 0.8 ns bound from `core_rst_n` to a lane clock gate's enable, which
  carries 678 ps at SS in `clean-l3`, 126 ps of it in one long net behind a load-slew
  buffer. It passes, and it has not been improved.
- `views/` holds the LEF, Liberty and SDC views written from the database of `clean-l3b`.
  The sign-off configuration does not compare them with a rebuild yet, and the integration
  notes' generated tables come from that database too.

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
| `views/` | hand-off LEF, Liberty and SDC, generated by `make views` (`flow/views/`) and copied by `make views-commit`; not edited by hand |
| `doc/` | specification, interface notes, integration notes (tables in `doc/generated/` written by `make views-commit`), review table |
| `runs/` | run table and run records |
