# Ilchester-EFOV

Ilchester-EFOV is the extended-field-of-view (panoramic) mosaicking engine
of an ultrasound system ASIC. It takes 128 x 128 B-mode frames from the scan
converter, matches 32 kernels of the previous frame against each new frame,
fits the motion vectors to a small-angle rigid transform, and warps and
blends the frame into a 256 x 128 mosaic window whose finished tile columns
stream out. It is one flat block, `efov`, in IHP SG13G2 with ten SRAM
macros and 51 search elements, at 100 MHz at the slow corner (1.08 V,
125 C), to the long-life grade.

![Routed layout of record: macro columns west and east, logic between](runs/final.png)

The picture is the routed layout of record with Metal2 to TopMetal1 shown
([runs/closure.rst](runs/closure.rst)).

## Status

The design is **not signed off**. The figures below come from the layout
of record, built by `make` from the scripts of commit `ed20d13` (eight
threads from global placement on), from the full `signoff run` on it, and from the project's own
checks on it. Later commits change documents, `runs/`, the pending list
and the bench's structure only (the bench's stimulus and checks are
unchanged, commit `cbdf206`).

Every check of the sign-off passed except electrical, which is open with
its figure in `signoff/pending`. The full run (`signoff run -D
run=build/flow2 --record`) ended `SIGNOFF FAIL` on antenna and slack only
because it began before their pending rows were removed and nothing failed
under them. A rerun of antenna, slack and electrical against the current
list gave `PASS`, `PASS` and `OPEN`. The project's own checks all pass but
the trunk rule.

Closed:
- the specification, interface, design review, reference model and its
  generated cases; the whole RTL at full size, bit-exact against the model
  in the top-level bench (8 runs, coverage 99.8% of lines and 99.5% of
  branches, mutants 27 of 30 and 18 of 20 in control);
- setup at the slow corner with OCV and aging, and hold at every corner,
  in both modes, after the warp's row stepping and blend selects were
  registered a cycle ahead (a change after RTL freeze, with its reason in
  the specification);
- antenna, routing, DRC, LVS, IR drop, power, crossings, equivalence,
  gate-level simulation, clocks and the constraints checks of the sign-off;
- the project's own checks of clock insertion, skew and slew at every
  corner and mode, scan chains and scan flush, idle power, utilization,
  TopMetal2, four-state reset simulation and the SDC grade;
- the hand-off views (`make views`) and the integration notes.

Open:
- slew: 404 pins over the 0.9 ns limit at the slow corner (68 at typical,
  12 at fast), on long nets into the pin channels' repeaters and out of
  the capture flops; none over capacitance or fanout;
- the trunk rule at 97.65% of trunk length (266 of 585 trunk nets), where
  the router reaches the strong tree buffers' pins on Metal2 and Metal3
  over more than the 3 um that the check allows for pin access;
- the ECO round (`make eco`), which repairs on the sign-off's extraction,
  still loses setup on its trials and is kept out of `make signoff`;
- three mutants that no port shows (a warp-start guard that no input
  sequence reaches, a clamp whose result the base clamp after it masks,
  and the mosaic clock gate held open, which changes only power);
- release 1.0: the views are built, but the release record needs a
  `make signoff` from a clean checkout of the release commit, which was
  not run.

The planned size is about 61,000 placed cells, corrected from a first
estimate of 32,000 by the trial synthesis (three search rows is the
smallest count that meets the frame limit; the specification gives the
figures). The outline was fixed at RTL freeze (commit `6a1339e`): a core of
2,889.60 x 1,927.80 um and a die of 2,949.60 x 1,950.48 um with a routing
corridor on the west side.

## Targets

| target | limit | measured | run |
| --- | --- | --- | --- |
| frame time (`frame_cycles`) | under 36,000 | 30,229, worst frame of the workload | sign-off bench |
| setup, slow corner, OCV and aging | slack >= 0 | +0.397 ns | sign-off |
| hold, slow and fast | slack >= 0 | +0.142 ns at the slow corner, +0.007 ns at the fast corner | sign-off |
| transitions, data | 0.9 ns | 404 pins over at the slow corner (worst 2.08 ns) | sign-off |
| transitions, clock | 0.4 ns | 0.178 ns worst tree pin at the slow corner | own clock-tree check |
| skew, insertion | 0.6 ns, 3.0 ns | 0.443 ns, 2.449 ns at the slow corner | own clock-tree check |
| trunk rule | 100% | 97.65%, 266 of 585 nets miss | own trunk check |
| idle power | <= 15% of busy | 8.8% (3.91 against 44.68 mW) | own idle-power check |
| static IR drop | <= 2% a rail | 0.11% (1.33 mV) | sign-off, fed at the crossings of four TopMetal2 straps |
| utilization | 52% at the floorplan | 52.4% at the floorplan, 56.3% routed | own utilization check |
| cells | about 61,000 placed (planned) | 67,038 placed, 50,593 synthesized without buffers | sign-off size and placement |
| TopMetal2 | nothing drawn, TM2.bR | 0 shapes | own TopMetal2 check |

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
| `make signoff` | every stage to GDS, the full `signoff run`, the project's own checks and the hand-off views |
| `make views` | the hand-off views of a finished run (`VIEWS_RUN`, default `build/flow`) into `build/views` |
| `make eco` | an ECO round on the finished database, into `build/eco` |
| `make supply-sources` | the sign-off's supply feed points, from the grid stage |
| `make model` | the model's self-checks and a regeneration check of `tests/cases/` |

The views are the routed GDS, the LEF abstract, Liberty at the slow,
typical and fast corners, the netlist, SPEF at each corner, the SDC of each
mode standing alone, and the trunk-rule, idle-power and clock-tree reports.
[doc/integration.rst](doc/integration.rst) describes them. `build/` holds
every result and can be deleted at any time; `make` redoes a stage when the
content of one of its inputs changed, and runs with eight threads so that
its results repeat.
