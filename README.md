# Ilchester-EFOV

Ilchester-EFOV is the extended-field-of-view (panoramic) mosaicking engine
of an ultrasound system ASIC. It takes 128 x 128 B-mode frames from the scan
converter, matches 32 kernels of the previous frame against each new frame,
fits the motion vectors to a small-angle rigid transform, and warps and
blends the frame into a 256 x 128 mosaic window whose finished tile columns
stream out. It is one flat block, `efov`, in IHP SG13G2 with ten SRAM
macros, at 100 MHz at the slow corner (1.08 V, 125 C), to the long-life
grade.

![Placed layout: macro columns west and east, logic between](runs/place.png)

The picture is the placed design of the first placement run
([runs/placement.rst](runs/placement.rst)). No routed layout exists yet.

## Status

The design is **not signed off**. The figures below come from commit
`5886305` (the landing checks, run on a fresh clone) and from the flow runs
named in the table, whose RTL and constraints are unchanged in `5886305`.

Closed:
- the specification, the interface and the design review, with the
  reference model and its generated cases;
- the whole RTL at full size (three search rows, 51 elements), bit-exact
  against the model in the top-level bench;
- the top-level bench: 8 runs, about 17 s, `signoff run --only lock,design,bench`
  passes; coverage 99.8% of lines and 99.5% of branches;
- constraints by mode with the derived grade, and the flow through detailed
  placement on the designed floorplan, with `signoff run --early` passing
  on the placed database;
- outside CI: `gatesim` on the synthesized netlist (all eight runs), and
  `size`, `structure` and `crossings` on the placed database
  (`signoff run --only ... -D stage=place`); the project's four-state
  reset simulation and SDC grade check pass.

Open:
- mutants: 25 of 30 over all modules (bar 26), 19 of 20 in control logic;
- routing, GDS and the full sign-off run: the clock tree and global route
  are scripted and reach 269 overflow and -0.618 ns on global-route
  parasitics ([runs/global_route.rst](runs/global_route.rst)); an
  experimental layout routed with the overflow carried on gives the own
  checks' first figures (clock slew, skew, insertion and idle power within
  their limits, scan flush passing, trunk rule 99.49%) with -0.65 ns setup
  and 127 router markers ([runs/routed_experiment.rst](runs/routed_experiment.rst));
- the placed cell count, about 60,000 against the planned 32,000;
- RTL freeze and the fixed outline.

`signoff/pending` lists every open item with its figure.

## Targets

| target | limit | measured | run |
| --- | --- | --- | --- |
| frame time (`frame_cycles`) | under 36,000 | 30,195, worst frame of the workload | bench, `signoff run --only bench` |
| setup, slow corner, OCV and aging | slack >= 0 | +0.034 ns, ideal clocks, placed | [placement](runs/placement.rst) |
| hold, slow and fast | slack >= 0 | +0.05 ns, experimental routed layout | [routed experiment](runs/routed_experiment.rst) |
| transitions | 0.9 ns data, 0.4 ns clock | clock 0.284 ns at the slow corner, experimental routed layout; data not run | [routed experiment](runs/routed_experiment.rst) |
| skew, insertion | 0.6 ns, 3.0 ns | 0.468 ns, 2.065 ns at the slow corner, experimental routed layout | [routed experiment](runs/routed_experiment.rst) |
| trunk rule | 100% | 99.49%, 24 nets miss, experimental routed layout | [routed experiment](runs/routed_experiment.rst) |
| idle power | <= 15% of busy | 9.4% (estimate), experimental routed layout | [routed experiment](runs/routed_experiment.rst) |
| static IR drop | <= 2% a rail | not run | |
| utilization | 52% at the floorplan | 52.0% (53.6% placed) | [placement](runs/placement.rst) |
| cells | about 32,000 placed | 60,189 placed, 49,521 synthesized | [trial synthesis](runs/trial_synthesis.rst) |

## Repository

| folder | contents |
| --- | --- |
| `doc/` | specification, interface, design review (reStructuredText) |
| `model/` | bit-exact reference model and the generator of `tests/cases/` |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | self-checking top-level testbench |
| `tests/cases/` | generated stimulus and expected outputs |
| `tests/unit/` | unit benches of the RTL |
| `constraints/` | SDC by mode and the generated grade |
| `flow/` | synthesis, floorplan, grid, scan, placement, clock tree, routing, finishing and ECO scripts |
| `scripts/` | grade derivation, build helpers and the project's own checks |
| `signoff/` | sign-off configuration, locked limits and pending items |
| `runs/` | run table, run records and the layout picture |

## Tools

The project needs the installed `signoff` command, which is its sign-off:
only `SIGNOFF PASS` counts as signed off. It also needs Yosys (with
`read_slang`), OpenROAD, OpenSTA, Verilator 5, Icarus Verilog, KLayout,
Python 3 with NumPy, and the IHP SG13G2 kit in `$PDK_ROOT` with the flow
platform in `$FLOW_HOME`.

## Use

| command | does |
| --- | --- |
| `bash .ci/run` | the test command: installs what it needs, then `make ci` |
| `make ci` | lock, design and bench checks, mutants, the flow through global placement with its checks, `signoff run --early` and the floorplan check |
| `make place` | synthesis through detailed placement |
| `make signoff` | every stage to GDS, the full `signoff run` and the project's own checks |
| `make model` | the model's self-checks and a regeneration check of `tests/cases/` |

`build/` holds every result and can be deleted at any time. `make`
redoes a stage when the content of one of its inputs changed.
