# Ilchester-EFOV

Ilchester-EFOV is the extended-field-of-view (panoramic) mosaicking engine
of an ultrasound system ASIC. It takes 128 x 128 B-mode frames from the scan
converter, matches 32 kernels of the previous frame against each new frame,
fits the motion vectors to a small-angle rigid transform, and warps and
blends the frame into a 256 x 128 mosaic window whose finished tile columns
stream out. It is one flat block, `efov`, in IHP SG13G2 with ten SRAM
macros and 51 search elements, at 100 MHz at the slow corner (1.08 V,
125 C), to the long-life grade.

![Routed layout of release 1.0: macro columns west and east, logic between](runs/final.png)

The picture is the routed layout of release 1.0 with Metal2 to TopMetal1
shown ([runs/release-1.0.rst](runs/release-1.0.rst)).

## Release 1.0

Release 1.0 is commit `a4b0232`. Its record is one `make signoff` from a
clean checkout of that commit (eight threads, 1 h 50 min), which built
every stage from synthesis to GDS, ran the full sign-off, the project's
own checks and the hand-off views: [runs/release-1.0.rst](runs/release-1.0.rst).
Every figure in this README comes from that run unless it names another.
Later commits change the ECO stage, documents, `runs/` and the pending
list; the stages that built the release database are unchanged.

The block is **not signed off**. The sign-off ended
`SIGNOFF OPEN efov (not signed off): 27 passed; open: electrical`, and
the project's own checks all passed but the trunk rule. The checkout had
no locked limits beside it, so the lock was compared afterwards in the
same checkout (`PASS lock`). `signoff run --release` was not run.

## Status

Closed:
- the specification, interface, design review, reference model and its
  generated cases; the whole RTL at full size, bit-exact against the model
  in the top-level bench (8 runs, coverage 99.8% of lines and 99.5% of
  branches, mutants 27 of 30 and 18 of 20 in control);
- setup at the slow corner with OCV and aging, and hold at every corner,
  in both modes;
- antenna, routing, DRC, LVS, IR drop, power, crossings, equivalence,
  gate-level simulation, clocks, corners, macros and the constraints
  checks of the sign-off, and both goals;
- the project's own checks of clock insertion, skew and slew at every
  corner and mode, scan chains and scan flush, idle power, utilization,
  TopMetal2, four-state reset simulation and the SDC grade;
- the hand-off views (`make views`, every view's check passed) and the
  integration notes.

Open:
- slew: 39 pins over the 0.9 ns limit at the slow corner and 13 at the
  typical corner (worst `place24648/A`, 1.789 ns), none at the fast
  corner and none over capacitance or fanout. They were 404 on the
  previous layout; the route stage now repairs on the global routes and
  drives nets that route long with strong buffers
  ([runs/closure.rst](runs/closure.rst)). The rest are nets that the
  detailed router laid longer than the global routes;
- the ECO stage (`make eco`), which gives such nets strong drivers on
  the sign-off's extraction, is not part of the release's `make signoff`.
  On the release database it took the slew misses from 39 to 1 (0.902 ns)
  with every other check of a full sign-off passing, setup +0.230 ns and
  hold +0.047 ns; a second form with a 5% margin is on trial
  ([runs/closure.rst](runs/closure.rst));
- the trunk rule at 97.89% of trunk length (274 of 622 trunk nets), where
  the router reaches the strong tree buffers' and clock gates' pins on
  Metal2 and Metal3 over more than the 3 um that the check allows for
  pin access;
- three mutants that no port shows (a warp-start guard that no input
  sequence reaches, a clamp whose result the base clamp after it masks,
  and the mosaic clock gate held open, which changes only power).

The planned size is about 61,000 placed cells, corrected from a first
estimate of 32,000 by the trial synthesis (three search rows is the
smallest count that meets the frame limit; the specification gives the
figures). The outline was fixed at RTL freeze (commit `6a1339e`): a core of
2,889.60 x 1,927.80 um and a die of 2,949.60 x 1,950.48 um with a routing
corridor on the west side.

## Targets

| target | limit | release 1.0 | from |
| --- | --- | --- | --- |
| frame time (`frame_cycles`) | under 36,000 | 30,229, worst frame of the workload | sign-off bench |
| setup, slow corner, OCV and aging | slack >= 0 | +0.161 ns | sign-off |
| hold, slow and fast | slack >= 0 | +0.018 ns | sign-off |
| transitions, data | 0.9 ns | 39 pins over at the slow corner, 13 at typical, 0 at fast (worst 1.789 ns) | sign-off |
| transitions, clock | 0.4 ns | 0.183 ns worst tree pin at the slow corner | own clock-tree check |
| skew, insertion | 0.6 ns, 3.0 ns | 0.467 ns, 2.468 ns at the slow corner | own clock-tree check |
| trunk rule | 100% | 97.89%, 274 of 622 nets miss | own trunk check |
| idle power | <= 15% of busy | 8.7% (3.93 against 45.33 mW) | own idle-power check |
| static IR drop | <= 2% a rail | 0.10% (1.22 mV) | sign-off, fed at the crossings of four TopMetal2 straps |
| utilization | 52% at the floorplan | 52.4% at the floorplan, 56.7% routed | own utilization check |
| cells | about 61,000 placed (planned) | 67,669 placed, 107,617 synthesized with buffers | own utilization check, sign-off size |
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

To rebuild release 1.0, check out commit `a4b0232` beside the locked
limits, link `build` to an empty folder and run `make signoff`: on 15
cores it took 1 h 50 min: 57 min to GDS, 39 min of sign-off (most of it
DRC), 12 min of own checks and 2 min of views.
