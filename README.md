# Ilchester-EFOV

Ilchester-EFOV is the extended-field-of-view (panoramic) mosaicking engine
of an ultrasound system ASIC. It takes 128 x 128 B-mode frames from the scan
converter, matches 32 kernels of the previous frame against each new frame,
fits the motion vectors to a small-angle rigid transform, and warps and
blends the frame into a 256 x 128 mosaic window whose finished tile columns
stream out. It is one flat block, `efov`, in IHP SG13G2 with ten SRAM
macros and 51 search elements, at 100 MHz at the slow corner (1.08 V,
125 C), to the long-life grade.

![Routed layout of release 1.2: macro columns west and east, logic between](runs/final.png)

The picture is the routed layout of release 1.2 with Metal2 to TopMetal1
shown ([runs/release-1.2.rst](runs/release-1.2.rst)).

## Release 1.2

Release 1.2 is commit `28229c6`. Its record is one `make signoff` from a
clean checkout of that commit beside the locked limits (eight threads,
1 h 53 min), which built every stage from synthesis to GDS, ran the ECO
round on the sign-off's extraction, the full sign-off of the ECO's
database, the project's own checks and the hand-off views:
[runs/release-1.2.rst](runs/release-1.2.rst). Every figure in this README
comes from that run unless it names another. Later commits change
documents, `runs/` and the pending list, and add a probe that lists trunk
wire segments (`scripts/calibrate/trunk_segments.tcl`); no stage's input
changed.

The sign-off ended `SIGNOFF PASS efov: 29 passed; not applicable: frozen, rebuilt, levels, faults, record`,
and `signoff run --release` on the same database also gave `SIGNOFF PASS`:
the block is **signed off** by the project's sign-off. Every one of the
project's own checks passed as well, the trunk rule at 100.00% of trunk
length among them, and `make signoff` ended with status 0: the block
**meets every target** of the requirements. `signoff/pending` is empty.

Release 1.2 changes the route stage: the clock trunks are routed first,
alone, on Metal4 and Metal5, so that the router reaches each of their
pins by a via stack, and every other net is routed around them
([runs/trunk_rule.rst](runs/trunk_rule.rst)). The ECO stage's code that
holds the trunks moved into a file shared with it, with the same
results. Release 1.1 (commit
`628ed1a`, [runs/release-1.1.rst](runs/release-1.1.rst)) was signed off
with the trunk rule at 97.89%; release 1.0 (commit `a4b0232`,
[runs/release-1.0.rst](runs/release-1.0.rst)) was not signed off (39 pins
over the slew limit).

## Status

Closed:
- the specification, interface, design review, reference model and its
  generated cases; the whole RTL at full size, bit-exact against the model
  in the top-level bench (8 runs, coverage 99.8% of lines and 99.5% of
  branches, mutants 27 of 30 and 18 of 20 in control);
- every check of the sign-off in both modes at every corner: setup with
  OCV and aging, hold, slew, capacitance and fanout, antenna, routing, DRC,
  LVS, IR drop, power, crossings, equivalence, gate-level simulation,
  clocks, corners, macros, the constraints checks, the lock and both
  goals. The slew misses (404 on the layout before release 1.0, 39 in
  release 1.0) were closed at their cause in placement and routing and by
  the ECO round ([runs/closure.rst](runs/closure.rst));
- the project's own checks of clock insertion, skew and slew at every
  corner and mode, the trunk rule (100.00% of trunk length, from 97.89% in
  release 1.1, [runs/trunk_rule.rst](runs/trunk_rule.rst)), scan chains and
  scan flush, idle power, utilization, TopMetal2, four-state reset
  simulation and the SDC grade;
- the hand-off views (`make views`, every view's check passed) and the
  integration notes.

Open (none of them a target or a sign-off item):
- three mutants that no port shows (a warp-start guard that no input
  sequence reaches, a clamp whose result the base clamp after it masks,
  and the mosaic clock gate held open, which changes only power); the
  sign-off's mutant bar passes with them.
- a weakness of the placement: after global placement about 3,400 free
  cells stand over the macro columns, since the placer does not hold the
  channels' hard blockages at its final overflow, and legalization moves
  some of them hundreds of um into the pin channels. The route stage's
  repair and the ECO round absorb the long nets that this leaves
  ([runs/closure.rst](runs/closure.rst)); a fence for the logic region
  was not tried.
- a weakness of the route stage: its antenna rounds end with 10 nets over
  the ratio by the router's own check, all nets of channel mouth
  repeaters with loads up to 770 um away along a channel. The ECO round's
  antenna repair added 46 diodes in release 1.2 and left no net over the
  ratio, so only the ECO's
  database (`build/eco`) is antenna-clean; the flow's own (`build/flow`)
  was not judged by the sign-off in release 1.2.

The planned size is about 61,000 placed cells, corrected from a first
estimate of 32,000 by the trial synthesis (three search rows is the
smallest count that meets the frame limit; the specification gives the
figures). The outline was fixed at RTL freeze (commit `6a1339e`): a core of
2,889.60 x 1,927.80 um and a die of 2,949.60 x 1,950.48 um with a routing
corridor on the west side.

## Targets

| target | limit | release 1.2 | from |
| --- | --- | --- | --- |
| frame time (`frame_cycles`) | under 36,000 | 30,229, worst frame of the workload | sign-off bench |
| setup, slow corner, OCV and aging | slack >= 0 | +0.260 ns | sign-off |
| hold, slow and fast | slack >= 0 | +0.049 ns | sign-off |
| transitions, data | 0.9 ns | no pin over at any corner or mode | sign-off |
| transitions, clock | 0.4 ns | 0.183 ns worst tree pin at the slow corner | own clock-tree check |
| skew, insertion | 0.6 ns, 3.0 ns | 0.467 ns, 2.465 ns at the slow corner | own clock-tree check |
| trunk rule | 100% | 100.00% (140,252.0 um of trunk, 1,913.1 um of it pin access) | own trunk check |
| idle power | <= 15% of busy | 8.7% (3.93 against 45.29 mW) | own idle-power check |
| static IR drop | <= 2% a rail | 0.10% (1.22 mV) | sign-off, fed at the crossings of four TopMetal2 straps |
| utilization | 52% at the floorplan | 52.4% at the floorplan, 56.7% routed | own utilization check |
| cells | about 61,000 placed (planned) | 67,691 placed, 107,617 synthesized with buffers | own utilization check, sign-off size |
| TopMetal2 | nothing drawn, TM2.bR | 0 shapes | own TopMetal2 check |
| die area (goal) | 5,753,000 to 5,753,300 um2 | 5,753,136 um2 (2,949.60 x 1,950.48 um) | sign-off goals |

The runs behind these figures are in [runs/README.rst](runs/README.rst).

## Repository

| folder | contents |
| --- | --- |
| `doc/` | specification, interface, design review, integration notes (reStructuredText) |
| `model/` | bit-exact reference model and the generator of `tests/cases/` |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | self-checking top-level testbench |
| `tests/cases/` | generated stimulus and expected outputs |
| `tests/unit/` | unit benches of the RTL |
| `constraints/` | SDC by mode and the generated grade |
| `flow/` | synthesis, floorplan, grid, scan, placement, clock tree, routing, finishing, ECO and views scripts |
| `scripts/` | grade derivation, calibration, build helpers, views and the project's own checks |
| `signoff/` | sign-off configuration, locked limits and pending items |
| `runs/` | run table, run records and the layout pictures |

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
| `make signoff` | every stage to GDS, the ECO round on the sign-off's extraction (from release 1.1), the full `signoff run`, the project's own checks and the hand-off views (`SIGNOFF_ARGS=--record` also writes `runs/signoff.csv`; `SIGNOFF_RUN=build/flow` judges the flow's database without the ECO) |
| `make views` | the hand-off views of a finished run (`VIEWS_RUN`, default `build/flow`) into `build/views` |
| `make eco` | the ECO round on the flow's finished database, into `build/eco` |
| `make supply-sources` | the sign-off's supply feed points, from the grid stage |
| `make model` | the model's self-checks and a regeneration check of `tests/cases/` |

The views are the routed GDS, the LEF abstract, Liberty at the slow,
typical and fast corners, the netlist, SPEF at each corner, the SDC of each
mode standing alone, and the trunk-rule, idle-power and clock-tree reports.
[doc/integration.rst](doc/integration.rst) describes them. `build/` holds
every result and can be deleted at any time; `make` redoes a stage when the
content of one of its inputs changed, and runs with eight threads so that
its results repeat.

To rebuild release 1.2, check out commit `28229c6` beside the locked
limits, link `build` to an empty folder and run `make signoff`: on 15
cores it took 1 h 53 min: 49 min to GDS (19 min of it to the global
routes, 29 min of detailed routing), 16 min for the extraction, the ECO
round and its finishing, 36 min of sign-off (most of it DRC), then the
own checks and the views (12 min together).
