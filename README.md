# Ilchester-EFOV

Ilchester-EFOV is the extended-field-of-view (panoramic) mosaicking engine
of an ultrasound system ASIC. It takes 128 x 128 B-mode frames from the scan
converter, matches 32 kernels of the previous frame against each new frame,
fits the motion vectors to a small-angle rigid transform, and warps and
blends the frame into a 256 x 128 mosaic window whose finished tile columns
stream out. It is one flat block, `efov`, in IHP SG13G2 with ten SRAM
macros and 51 search elements, at 100 MHz at the slow corner (1.08 V,
125 C), to the long-life grade.

![Routed layout of release 1.3: macro columns west and east, logic between](runs/release-1.3.png)

The picture is the routed layout of release 1.3 with Metal2 to TopMetal1
shown ([runs/release-1.3.rst](runs/release-1.3.rst)).

## Release 1.3

Release 1.3 is ECO 1 on release 1.2: an interrupt enable register and a
third interrupt cause, the failed fit. It is commit `8ce0802`. Its
record is `make signoff` at that commit beside the locked limits (eight
threads), in a checkout whose build began empty: release 1.2's database
was built from synthesis to GDS with its ECO round, by a first
`make signoff` at an earlier commit with the same release 1.2 inputs,
which was stopped once that database stood. The `make signoff` of
`8ce0802` then signed off release 1.2, built ECO 1 on that database and
signed it off, ran the project's own checks on both databases and built
the views of release 1.3 ([runs/release-1.3.rst](runs/release-1.3.rst)).
Every figure in this README comes from that run unless it names another.
Later commits change documents and `runs/` only.

The sign-off ended `SIGNOFF PASS efov: 29 passed; not applicable: frozen, rebuilt, levels, faults, record`
for release 1.2's database and
`SIGNOFF PASS efov_eco1: 30 passed; not applicable: rebuilt, levels, faults, record`
for release 1.3's, with the `[frozen]` check against release 1.2 and every
goal met, and `signoff run signoff/efov_eco1.toml --release` on the same
database also gave `SIGNOFF PASS`. Every one of the project's own checks
passed on both databases, and `make signoff` ended with status 0: release
1.3 is **signed off** and **meets every target** of the requirements.
`signoff/pending` is empty.

### What changed at the ports and registers

| item | release 1.2 | release 1.3 |
| --- | --- | --- |
| `IRQ_ENABLE` at 0x4C | no register, reads 0 | read/write, reset 0x3: bit 0 `frame_done`, bit 1 `flush_done`, bit 2 `fit_failed` |
| `IRQ_STATUS` bit 2 | reads 0 | `fit_failed`, write 1 to clear, set by a failed fit while its enable is 1 |
| `irq` | 1 while any bit of `IRQ_STATUS` is 1 | 1 while any bit of `IRQ_STATUS` and `IRQ_ENABLE` is 1, loaded from the next values of both |
| scan chain 2 | 1,259 flops | 1,263 flops (the four new flops of `u_regs`) |

Software that never writes `IRQ_ENABLE` sees release 1.2's registers and
`irq`. No port was added, removed or moved. The interface document
([doc/interface.rst](doc/interface.rst)) gives both releases.

### How release 1.3 is built

Release 1.2's RTL, model, testbench, cases and scripts stay as they were
released, and `make signoff` still rebuilds release 1.2's database and
signs it off as level `efov`. The change is a script on that database:

- `eco/eco1/` holds the patches to the RTL (`u_regs`), the model and case
  generator, and the testbench. make applies them to a copy under
  `build/eco1/src`, writes the ECO's cases there from the patched model
  and synthesizes the patched RTL with the release's synthesis script.
- `flow/eco1_cones.tcl` takes the fan-in cones of the eight registers
  whose next state changed from that netlist (153 cells).
  `flow/eco1.tcl` copies them into release 1.2's final database, sweeps
  the 64 gates left without a load, makes the four new flops scan flops in
  the chain of `u_regs`, clocks them from leaves of the ungated branch
  that clocks `irq_status`, places only the new cells and routes the
  changed nets with every clock trunk held. It fails if a new flop's clock
  is another clock or passes through a gate, or if a trunk's wiring
  changed.
- The release's repair round on the sign-off's extraction and its
  finishing steps then run unchanged. The stage prints setup and hold in
  the sign-off's modes after the cone stage and after finishing.
- Level `efov_eco1` (`signoff/efov_eco1.toml`) includes the locked limits
  of the same name, judges the patched RTL and testbench, and holds the
  ports, pin order, outline and placement of release 1.2 under
  `[frozen]`, with the 64 removed cells listed as exceptions. Its own
  goals bound the frozen figures from a recorded trial
  ([runs/eco1_trial.rst](runs/eco1_trial.rst)).

## Status

Closed:
- the specification, interface, design review (the ECO 1 review's four
  faults with their tests), reference model and its generated cases,
  both releases;
- release 1.2's RTL at full size, bit-exact against the model in the
  top-level bench; release 1.3's patched RTL in the patched bench, which
  adds the runs `irq_enable` and `fit_irq` (10 runs; mutants 27 of 30 and
  19 of 20 in control, coverage 99.8% of lines and 99.5% of branches, in
  the release run's sign-off of `efov_eco1` and in `make ci`);
- every check of the sign-off at both levels, in both modes at every
  corner, and the ECO level's `[frozen]` check and goals;
- the project's own checks on both databases: clock insertion, skew and
  slew at every corner and mode, the trunk rule, scan chains and scan
  flush, idle power, utilization, TopMetal2, four-state reset simulation
  and the SDC grade;
- the hand-off views of release 1.3 (`make views` on `build/eco1`) and
  the integration notes.

Open (none of them a target or a sign-off item):
- four mutants that no port shows survive the draw at level `efov_eco1`:
  a warp-start guard that no input sequence reaches (`efov_warp`), a
  clamp whose result the base clamp after it masks (`efov_warp_rows`), and
  the search and mosaic clock-gate enables held open (`efov_ctrl`), which
  change only power. They are among the five that release 1.2's bench
  leaves at level `efov`, and the sign-off's mutant bars pass with them.
  Neither this draw nor a second one (`--seed 2`) put a mutant in the
  changed logic of `u_regs`, where ten deliberate faults in a scratch copy
  were each caught by the patched bench.
- a weakness of release 1.2's placement that release 1.3 keeps: after
  global placement about 3,400 free cells stand over the macro columns,
  and legalization moves some of them into the pin channels. The route
  stage's repair and the ECO round absorb the long nets that this leaves
  ([runs/closure.rst](runs/closure.rst)); a fence was not tried.
- a weakness of release 1.2's route stage: its antenna rounds leave 10
  channel-mouth nets over the ratio by the router's check, which the ECO
  round's antenna repair takes (46 diodes). Only `build/eco` and the
  databases after it are antenna-clean.
- the ECO stage's own clock and trunk checks were seen failing only on
  the clock side (a flop forced onto a gated leaf,
  [runs/own_checks.rst](runs/own_checks.rst)); the trunk comparison has
  not been run on a database with a moved trunk.
- `flow/eco1.tcl` repeats three procedures of `flow/eco.tcl` (the cell
  snapshot, the clock-net walk and the wire code), since `flow/eco.tcl`
  stays as released so that release 1.2 rebuilds unchanged.

The planned size is about 61,000 placed cells, corrected from a first
estimate of 32,000 by the trial synthesis (three search rows is the
smallest count that meets the frame limit; the specification gives the
figures). The outline was fixed at RTL freeze (commit `6a1339e`): a core of
2,889.60 x 1,927.80 um and a die of 2,949.60 x 1,950.48 um with a routing
corridor on the west side.

## Targets

| target | limit | release 1.3 | release 1.2 | from |
| --- | --- | --- | --- | --- |
| frame time (`frame_cycles`) | under 36,000 | 30,229, worst frame of the workload | 30,229 | sign-off bench |
| setup, slow corner, OCV and aging | slack >= 0 | +0.260 ns | +0.260 ns | sign-off |
| hold, slow and fast | slack >= 0 | +0.049 ns | +0.049 ns | sign-off |
| transitions, data | 0.9 ns | no pin over at any corner or mode (worst 0.853 ns) | none over (worst 0.879 ns) | sign-off |
| transitions, clock | 0.4 ns | 0.183 ns worst tree pin at the slow corner | 0.183 ns | own clock-tree check |
| skew, insertion | 0.6 ns, 3.0 ns | 0.467 ns, 2.465 ns at the slow corner | 0.467 ns, 2.465 ns | own clock-tree check |
| trunk rule | 100% | 100.00% (140,252.0 um of trunk, 1,913.1 um of it pin access) | 100.00% | own trunk check |
| idle power | <= 15% of busy | 8.7% (3.96 against 45.32 mW) | 8.7% (3.93 against 45.29 mW) | own idle-power check |
| static IR drop | <= 2% a rail | 0.10% (1.22 mV) | 0.10% (1.22 mV) | sign-off, fed at the crossings of four TopMetal2 straps |
| utilization | 52% at the floorplan | 52.4% at the floorplan, 56.7% routed | 52.4%, 56.7% | own utilization check |
| cells | about 61,000 placed (planned) | 67,789 placed, 108,011 synthesized with buffers | 67,691, 107,617 | own utilization check, sign-off size |
| TopMetal2 | nothing drawn, TM2.bR | 0 shapes | 0 shapes | own TopMetal2 check |
| die area (goal) | 5,753,000 to 5,753,300 um2 | 5,753,136 um2 (2,949.60 x 1,950.48 um) | the same | sign-off goals |
| ECO cells added, removed, resized, moved (goals) | at most 170, 64, 2, 0 | 162, 64, 1, 0 | | sign-off `[frozen]` figures |
| ECO nets rerouted (goal) | at most 580 | 545 | | sign-off `[frozen]` figures |

The release 1.2 column is from level `efov` of the same run, whose
figures equal those of release 1.2's own record.

The runs behind these figures are in [runs/README.rst](runs/README.rst).

## Repository

| folder | contents |
| --- | --- |
| `doc/` | specification, interface, design review, integration notes (reStructuredText) |
| `eco/eco1/` | ECO 1's patches to the RTL, the model and case generator, and the testbench |
| `designs/` | the design description of ECO 1's patched copy |
| `model/` | bit-exact reference model and the generator of `tests/cases/` |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | self-checking top-level testbench |
| `tests/cases/` | generated stimulus and expected outputs |
| `tests/unit/` | unit benches of the RTL |
| `constraints/` | SDC by mode and the generated grade |
| `flow/` | synthesis, floorplan, grid, scan, placement, clock tree, routing, finishing, ECO and views scripts |
| `scripts/` | grade derivation, calibration, build helpers, views and the project's own checks |
| `signoff/` | sign-off configuration of both levels, locked limits and pending items |
| `runs/` | run table, run records and the layout pictures |

## Tools

The project needs the installed `signoff` command, which is its sign-off:
only `SIGNOFF PASS` counts as signed off. It also needs Yosys (with
`read_slang`), OpenROAD, OpenSTA, Verilator 5, Icarus Verilog, KLayout,
Python 3 with NumPy, GNU patch and rsync, and the IHP SG13G2 kit in `$PDK_ROOT` with the flow
platform in `$FLOW_HOME`.

## Use

| command | does |
| --- | --- |
| `bash .ci/run` | the test command: installs what it needs, then `make ci` |
| `make ci` | lock, design, bench, mutants and coverage of both releases (release 1.3's on the patched copy), the flow through global placement with its checks, `signoff run --early` and the floorplan check |
| `make place` | synthesis through detailed placement |
| `make signoff` | release 1.2 and release 1.3: every stage to GDS, the ECO round on the sign-off's extraction, the sign-off of level `efov` and the own checks on `build/eco`; beside that sign-off, ECO 1 into `build/eco1`, then the sign-off of level `efov_eco1`, the own checks on `build/eco1` and the hand-off views of release 1.3 (`SIGNOFF_ARGS=--record` also writes both levels' figures into `runs/signoff.csv`) |
| `make signoff-release` | release 1.2 alone: its sign-off and own checks |
| `make eco1` | ECO 1 on `build/eco/final.odb`, into `build/eco1` |
| `make signoff-eco1`, `make eco1-checks` | the sign-off of level `efov_eco1`, and the own checks on `build/eco1` |
| `make eco1-bench` | the patched copy, then bench, mutants and coverage of level `efov_eco1` |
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

To rebuild release 1.3, check out commit `8ce0802` beside the locked
limits, link `build` to an empty folder and run `make signoff`. In the
release run, release 1.2's stages took 1 h 15 min to its ECO round's
database; then the sign-off of `efov` (41 min) ran beside ECO 1 (22 min
to its GDS), and the own checks on `build/eco` (13 min), the sign-off of
`efov_eco1` (40 min, most of it DRC), the own checks on `build/eco1` and
the views (13 min together) followed. Release 1.2 alone is commit
`28229c6` ([runs/release-1.2.rst](runs/release-1.2.rst)), or
`make signoff-release` at this commit.
