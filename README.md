# Ilchester-EFOV

Ilchester-EFOV is the extended-field-of-view (panoramic) mosaicking engine
of an ultrasound system ASIC. It takes 128 x 128 B-mode frames from the scan
converter, matches 32 kernels of the previous frame against each new frame,
fits the motion vectors to a small-angle rigid transform, and warps and
blends the frame into a 256 x 128 mosaic window whose finished tile columns
stream out. It is one flat block, `efov`, in IHP SG13G2 with ten SRAM
macros, at 100 MHz at the slow corner (1.08 V, 125 C), to the long-life
grade.

![Routed layout of record: macro columns west and east, logic between](runs/final.png)

The picture is the routed layout of record
([runs/revised_floorplan.rst](runs/revised_floorplan.rst)), with Metal2 to
TopMetal1 shown.

## Status

The design is **not signed off**. The figures below come from the full
`signoff run` on the layout of record, built by `make` from the scripts of
commit `0c28511`, and from the project's own checks on the same layout.
Later commits change only documents and `runs/`. The landing checks
(`bash .ci/run`) pass on a fresh clone of `0c28511`.

RTL freeze is at commit `6a1339e` (three search rows, 51 elements). The
outline fixed with it is a core of 2,889.60 x 1,927.80 um (52.0% at 3:2)
and a die of 2,949.60 x 1,950.48 um, which adds a 49.92 um routing corridor
on the west side. A later RTL change needs a reason from a report, a review
or a failing test.

Closed:
- the specification, the interface and the design review, with the
  reference model and its generated cases;
- the whole RTL at full size, bit-exact against the model in the top-level
  bench (8 runs, coverage 99.8% of lines and 99.5% of branches, in CI);
- constraints by mode with the derived grade, and the flow from synthesis
  to GDS, LEF, Liberty for each corner, netlist and SPEF;
- a full sign-off run on the routed GDS in both modes at the slow, typical
  and fast corners, in which design, bench, gate-level simulation, coverage,
  equivalence, crossings, structure, placement, grid, routing, LVS, IR drop,
  power, clocks, constraints and the RTL checks pass;
- the project's own checks on the same layout: clock insertion, skew and
  slew, scan chains and scan flush, idle power, utilization, TopMetal2,
  four-state reset simulation and the SDC grade. Each of them has been seen
  to fail on a bad input ([runs/own_checks.rst](runs/own_checks.rst)).

Open, each with its figure in `signoff/pending`:
- slew and capacitance: 714 pins over the slew limits and 81 over
  capacitance at the slow corner, on long nets along and out of the macro
  channels;
- setup -0.044 ns on 16 endpoints of the warp's row stepping, and hold
  -0.005 ns on 4 SRAM write-data inputs at the fast corner;
- one antenna violation (ratio 228 against 200);
- mutants: 25 of 30 over all modules (bar 26);
- the trunk rule at 98.13% of trunk length;
- the placed cell count, about 60,600 against the planned 32,000.

The ECO stage (`flow/eco.tcl`) repairs slew, capacitance and timing on the
sign-off's extracted parasitics, but on its first trial its incremental
route opened 72 double-width clock nets, so its result is not used and
`make signoff` judges the routed layout without it. Flat timing across a
hierarchy does not apply, because the block is one flat level.

## Targets

| target | limit | measured | run |
| --- | --- | --- | --- |
| frame time (`frame_cycles`) | under 36,000 | 30,195, worst frame of the workload | sign-off bench |
| setup, slow corner, OCV and aging | slack >= 0 | -0.044 ns, 16 endpoints | sign-off, layout of record |
| hold, slow and fast | slack >= 0 | -0.005 ns at the fast corner, 4 endpoints | sign-off, layout of record |
| transitions | 0.9 ns data, 0.4 ns clock | data: 714 pins over at the slow corner; clock: 0.391 ns worst at the slow corner | sign-off; own clock-tree check |
| skew, insertion | 0.6 ns, 3.0 ns | 0.504 ns, 2.226 ns at the slow corner | own clock-tree check |
| trunk rule | 100% | 98.13%, 209 nets miss | own trunk check |
| idle power | <= 15% of busy | 8.0% (3.33 against 41.52 mW) | own idle-power check |
| static IR drop | <= 2% a rail | 0.12% (1.41 mV) | sign-off, fed at the crossings of four TopMetal2 straps |
| utilization | 52% at the floorplan | 52.1% at the floorplan, 55.5% routed | own utilization check |
| cells | about 32,000 placed | 60,614 placed, 49,521 synthesized | [trial synthesis](runs/trial_synthesis.rst) |
| TopMetal2 | nothing drawn, TM2.bR | 0 shapes | own TopMetal2 check |

The runs behind these figures are in [runs/README.rst](runs/README.rst).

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
| `make ci` | lock, design, bench, mutants and coverage, the flow through global placement with its checks, `signoff run --early` and the floorplan check |
| `make place` | synthesis through detailed placement |
| `make signoff` | every stage to GDS, the full `signoff run` and the project's own checks |
| `make eco` | an ECO round on the routed database, into `build/eco` |
| `make supply-sources` | the sign-off's supply feed points, from the grid stage |
| `make model` | the model's self-checks and a regeneration check of `tests/cases/` |

`build/` holds every result and can be deleted at any time. `make`
redoes a stage when the content of one of its inputs changed.
