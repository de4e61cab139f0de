# Ilchester-EFOV

Ilchester-EFOV is the extended-field-of-view (panoramic) mosaicking engine
of an ultrasound system ASIC. It takes 128 x 128 B-mode frames from the scan
converter, matches 32 kernels of the previous frame against each new frame,
fits the motion vectors to a small-angle rigid transform, and warps and
blends the frame into a 256 x 128 mosaic window whose finished tile columns
stream out. It is one flat block, `efov`, in IHP SG13G2 with ten SRAM
macros and 51 search elements, at 100 MHz at the slow corner (1.08 V,
125 C), to the long-life grade.

The latest release is 2.1, a change in the metal and via layers alone on
release 2.0, the tape-out base. Release 2.0's layout below holds for it,
except for the changed wiring shown under Release 2.1.

![Routed layout of release 2.0: macro columns west and east, logic between](runs/release-2.0.png)

The picture is the routed layout of release 2.0 with Metal2 to TopMetal1
shown ([runs/release-2.0.rst](runs/release-2.0.rst)).

## Release 2.1

Release 2.1 adds a fourth interrupt cause, the input error, in bit 3 of
`IRQ_STATUS` with its enable in bit 3 of `IRQ_ENABLE`, as a change in the
metal and via layers alone on release 2.0's database, the taped-out base
([doc/interface.rst](doc/interface.rst), Interrupt). It is commit
`bb08645`. Its record is one uninterrupted `make signoff
SIGNOFF_ARGS=--record` from a clean checkout of that commit beside the
locked limits, with eight threads and a build that began empty, which
rebuilt release 2.0, compared it with the taped-out base's digest, signed
it off, made ECO 2 on it and signed off level `efov_eco2`, then `signoff
run signoff/efov_eco2.toml --release` on the same database in the same
checkout ([runs/release-2.1.rst](runs/release-2.1.rst)). Every figure of
release 2.1 in this README comes from that run unless it names another.

The run's sign-offs ended `SIGNOFF PASS efov: 30 passed; not applicable:
rebuilt, levels, faults, record` on the rebuilt release 2.0 database,
which matched the taped-out base's digest, and `SIGNOFF PASS efov_eco2: 30
passed; not applicable: rebuilt, levels, faults, record` on ECO 2's
database, with every check passed in both modes at every corner,
`[frozen]` with `base_layers` among them, its eight goals met (no cell
added, removed, resized or moved, 50 nets rerouted against at most 54) and
the pending list empty. Every own check passed on both databases, and the
mask comparison found nine metal and via layers changed and no other. The
`record` item wrote the level's first rows into `runs/signoff.csv`, which
are committed. `signoff run signoff/efov_eco2.toml --release` on the same
database then ended `SIGNOFF PASS efov_eco2: 31 passed; not applicable:
rebuilt, levels, faults`. Release 2.1 is **signed off**.

![Changed routing of release 2.1 (blue) around the 19 used spares (red)](runs/release-2.1.png)

The picture shows the wiring of the 50 nets that release 2.1 changes,
with the whole wiring of the 12 tapped nets, over the block's Metal2 to
Metal5, around the used spares ([runs/release-2.1.rst](runs/release-2.1.rst)).

### What changed for the chip

| item | release 2.0 | release 2.1 |
| --- | --- | --- |
| registers | `IRQ_STATUS` and `IRQ_ENABLE` bits 2:0 | bit 3 of each (the input error), `IRQ_ENABLE` still resets to 0x3; software that never writes `IRQ_ENABLE` bit 3 sees release 2.0's registers and `irq` |
| die, core, ports, pin order, pin shapes, cells, fill | | unchanged (`[frozen]` with `base_layers`) |
| masks | | nine change, all metal and via: Metal1 to Metal5 and Via1 to Via4 (GDS `8/0 10/0 19/0 29/0 30/0 49/0 50/0 66/0 67/0`); the other 25 layers of the digest are unchanged |
| scan chains | chain 3 of 1,258 flops | chain 3 of 1,260 flops: `irq_status[3]` and `irq_enable[3]` between `core_rdata[17]` and `core_rdata[29]`; the other chains unchanged |
| spares | 968 cells, 108 of them flops | 19 used: 2 flops, 13 gates and inverters (one nand2 a copy of a write strobe) and 4 buffers (two copies or repeats of decode terms, two repeaters), listed with their roles in `build/eco2/map/used_spares.csv`; 949 left, 106 of them flops |
| nets | | 50 rerouted: 19 new, 12 tapped nets keeping their wiring with a branch, 19 that lost a pin; no other net's wiring changed |
| views | of `build/eco` | of `build/eco2`, ECO 2's database |

### How release 2.1 is built

- `flow/eco2_src.mk` applies the patches in `eco/eco2/` (RTL, model and
  case generator, testbench) to a copy of the released sources under
  `build/eco2/src`, writes the cases again and synthesizes the patched RTL
  with the release's script. Release 2.0's own files are not changed.
- `flow/eco2_map.tcl` first compares its start with the taped-out base's
  digest, finds the change by comparing the patched synthesis with the
  released netlist, proves the existing nets that carry each needed term,
  cuts the read data ahead of the bridge's qualification (review fault
  M1), and maps the new logic and registers onto spares. The spare choice
  runs for each of 36 variants of the patch (copies or repeats of the four
  terms that only one-drive gates carry) and counts each tapped net's
  release slew. It chooses each new flop's clock leaf by its extracted
  arrival at every corner (M4), stitches both flops into chain 3, and
  writes the used-spare list that the own scan-chain and spare checks
  read (M2).
- `flow/eco2_route.tcl` holds every other net as special wiring in a
  scratch session, fitted to the router's path ends, routes the changed
  nets (a tapped net keeps its wiring and gains a branch through a via,
  `flow/eco2_taps.tcl`), splices their wiring into the mapped database,
  and `flow/eco2_finish.tcl` fails on any other net's wiring or any cell
  that differs from release 2.0's (M3).
- `signoff/efov_eco2.toml` keeps ports, pin order, pins, outline and base
  layers against release 2.0's database with no exception, with goals of
  no cell added, removed, resized or moved and at most 54 nets rerouted.
- `make eco2-masks` lists the GDS layers that differ from the digest of
  the taped-out base (M5) and fails on any that is not metal, via or fill.

## Release 2.0

Release 2.0 is the tape-out base. It builds the block once more from one
RTL, release 1.3's function (release 1.2's RTL with ECO 1's interrupt
enable and fit-failure interrupt folded in), so that the database of record
needs no patch, and it carries spare cells so that a change after tape-out
can be made in the metal layers alone. It is commit `c229d7e`. Its record
is one uninterrupted `make signoff SIGNOFF_ARGS=--record` from a clean
checkout of that commit beside the locked limits, with eight threads and a
build that began empty, then `signoff run signoff/efov.toml --release` on
the same database in the same checkout
([runs/release-2.0.rst](runs/release-2.0.rst)). Every figure of release
2.0 in this README comes from that run unless it names another.

The sign-off ended `SIGNOFF PASS efov: 30 passed; not applicable: rebuilt,
levels, faults, record`, with every check passed in both modes at every
corner, `[frozen]` among them, the lock compared, both goals met and the
pending list empty. Every one of the project's own checks passed.
`signoff run signoff/efov.toml --release` on the same database ended
`SIGNOFF PASS efov: 31 passed; not applicable: rebuilt, levels, faults`. Release 2.0 is **signed off**.

The rebuild matched the taped-out base: the digest of every GDS layer and
placed component that the `36d5668` release run's database gave
(`signoff/efov_release20.digest`) passed on this run's database and GDS,
which repeat that run's byte for byte. The two earlier release runs, at
`f156581` and `36d5668`, were stopped by `[frozen]` alone, whose start then
held release 1.3's die, rows and pins without a component, which the check
cannot read as a netlist. The start now carries release 1.3's ten macros
in their places.

### What changed for the chip

| item | release 1.3 | release 2.0 |
| --- | --- | --- |
| die, core, ports, pin order, pin shapes | | unchanged; the own interface check compares the abstract with release 1.3's, pin by pin |
| function at the ports and registers | release 1.2's with `IRQ_ENABLE` and `IRQ_STATUS` bit 2 | the same |
| layout | release 1.2's database with ECO 1 | placed and routed anew |
| spare cells | none | 54 islands and a group in each of the five pin channels, 968 cells, 1.31% of the standard-cell area |
| scan chains | 1,256, 1,256, 1,263, 1,257, 1,257, 1,256 and 1,257 flops on `clk`, 81 on `reg_clk` | chains stitched anew: 1,257, 1,257, 1,259, 1,258, 1,257, 1,257 and 1,257 flops on `clk`, 81 on `reg_clk`; the 108 spare flops in none |
| views | GDS, LEF, Liberty, netlist, SPEF, SDC, reports | the same and the spare map |

The spares and how a metal-only change uses them are described in
[doc/integration.rst](doc/integration.rst) (Spare cells). The chip's
clock insertion, power and scan chain lengths move with the new layout;
the integration notes give release 2.0's figures.

### How release 2.0 is built

- `flow/spares.tcl` places the spares after global placement, after the
  scan chains are stitched: islands on a staggered lattice that keeps
  every standard-cell row point within 250 um of an island, and a group
  in the middle of each pin channel. Gate inputs are tied to the group's
  own ties and outputs open; a spare flop has its data, scan data and scan
  enable tied low, its reset tied high and its clock on the net that most
  registers around its island use, so that the tree gives it a leaf. The
  spares are FIRM, and gates and ties `dont_touch`.
- Each input repeater deep in a pin channel gets an antenna diode when it
  is placed, and the route stage is antenna-clean by the router's check.
- The flow's constraints cut every path from `test_mode`, which both modes
  hold constant, and every stage prints setup and hold in `func` and
  `shift` at the slow and fast corners with the modes' own constraints.
- Every legalization counts, per pin channel, the cells by kind, the cells
  that it moved in and the foreign cells.
- The ECO round on the sign-off's extraction gives a net over 600 um to
  its farthest load its strong buffer halfway there, unless that point
  lies over a macro or its halo, where the buffer stays beside the
  driver, and moves a spare
  flop clocked later than the skew limit allows onto the nearest leaf net
  with room that is clocked early enough.
- `signoff/efov.toml` holds release 1.3's ports, pin order, pins and
  outline under `[frozen]`, from a DEF of release 1.3's floorplan: die,
  core rows, pins, supply pins and the ten macros in their places, without
  standard cells or wiring (`signoff/efov_release13.def`, written by `make
  frozen-start` from that release's final database, which reads the DEF
  back and compares it with the source).
- `make signoff` compares the rebuilt database and GDS with the digest of
  the taped-out base (`make check-base`) before the sign-off and fails on
  any difference, naming the layers and the component bins that differ.

## Status

Closed (release 2.1 adds):
- ECO 2: the input-error interrupt in `IRQ_STATUS` and `IRQ_ENABLE` bit 3,
  as patches to release 2.0's RTL, model, case generator and testbench
  (bench of 12 runs, mutants 27 of 30 and 18 of 20 in control logic,
  coverage 99.8% of lines and 99.5% of branches, in CI), mapped onto 19
  of release 2.0's spares and routed in the metal and via layers alone;
- release 2.1's sign-off at level `efov_eco2` with `[frozen]` keeping
  ports, pin order, pins, outline and base layers against release 2.0,
  its eight goals (no cell added, removed, resized or moved, at most 54
  nets rerouted, and the specification's goals) and `--release`;
- every own check on both databases, the scan flush with chain 3 two
  flops longer, the own spare and scan-chain checks with the used-spare
  list (fault M2);
- the mask comparison with the taped-out base: nine metal and via layers
  change, none other (fault M5);
- the review rows M1 to M5 with their tests and runs, and three route
  faults that the trials found, each fixed and recorded
  ([runs/eco2_trial.rst](runs/eco2_trial.rst)).

Closed (release 2.0 and before):
- the specification, interface, design review (the release 2.0 review's
  five faults with their tests and runs), reference model and generated
  cases;
- release 1.3's function as the one RTL of the design, bit-exact against
  the model in the top-level bench (10 runs, `frame_cycles` 30,229;
  mutants 27 of 30 over all modules and 19 of 20 in control logic; coverage 99.8% of lines and 99.5% of branches);
- spare cells: 54 islands and five channel groups, 968 cells, within reach
  and area, tied, in no chain, kept by every stage (gates and ties
  `dont_touch`), with their map as a hand-off view (own spare check);
- the tests of the four mutants that the block's testbench does not show
  (see Open for the sign-off's count);
- release 1.3's interface: die, core, ports, pin order and pin shapes, by
  the sign-off's `[frozen]` on a start of release 1.3's floorplan with its
  macros, and by the own interface check;
- the taped-out base: the digest of release 2.0's GDS layers and placed
  components, checked by `make signoff` on every rebuild;
- the route stage antenna-clean by the router's check (weakness 2);
- the flow's constraints time no path from `test_mode`, and every stage
  prints setup and hold in `func` and `shift` at the slow and fast corners
  (weakness 3);
- release 2.0's sign-off: `SIGNOFF PASS` at level `efov`, every check in
  both modes at every corner (setup +0.261 ns, hold +0.044 ns, DRC, LVS,
  antenna, IR drop, electrical, `[frozen]`), both goals, and `--release`
  passing;
- every own check on the final database: clock insertion, skew and slew
  at every corner and mode, the trunk rule, scan chains and scan flush,
  four-state reset simulation, idle power, utilization, TopMetal2, the SDC
  grade, spares and the interface;
- the hand-off views (`make views` on `build/eco` for release 2.0, on
  `build/eco2` for release 2.1), the spare map among them, and the
  integration notes;
- the own scan-chain and spare checks reading the used-spare list (fault
  M2), each passing with it and failing without it on a scratch ECO;
- the release 2.0 review's cover for fault S3: release 2.1 uses spare
  flops, gates and drive-4 and drive-8 buffers, with antenna repair by
  jumpers and layer changes alone, under `[frozen] base_layers`.

Open:
- Release 2.1's route of the changed nets rests on three fixes of its own
  that the plan did not have (runs/eco2_trial.rst): held wires shortened
  by half their width at each end for the router, which reads them as
  paths and extends them; tapped nets that keep their wiring and gain a
  branch through a via at a segment's end; and the spare choice's
  variants with copies of the decode terms. 79 of release 2.0's 742 spare
  outputs have no clear Metal2 landing under release 2.0's wiring, so a
  metal-only change cannot use them; a base-layer change would need
  routing keep-outs over spare pins.
- Release 2.1's worst slew estimate at mapping is 0.799 ns, on the net of
  a one-drive nand2 copy of the `IRQ_ENABLE` write strobe over 376 um,
  which no spare buffer within 150 um could repeat; the sign-off found no
  pin over the 0.9 ns limit.
- The route stage's check that a branch reaches its pin, and the splice's
  stop on a net of two or more pins without wiring, were not seen failing
  on a bad input.
- `flow/eco2_finish.tcl` repeats 48 lines of `flow/finish.tcl`'s output
  steps, because `flow/finish.tcl` stays as release 2.0 built it.
- The base digest holds bins of components, not each component, so a
  clean checkout names the bin that differs and the components in it; the
  component itself is named only where the base's component list is on the
  machine.
- Placement over the macro columns (weakness 1) stays. The placer leaves
  607 free cells in the macro columns, and legalization at placement moves
  404 cells into the pin channels, the longest 365 um, although each of
  them is on a net that reaches its channel's pins. Two clock-tree cells in
  channels reach none of their channel's pins. Moving the leftovers beside
  the columns before legalization, by nearness and by their pins, crowded
  the channel mouths and cost slew and hold at the route stage, and a
  placer region placed the whole netlist again with 13% more wire. A
  lower overflow target for the placer (0.05) left 127 cells there for 9%
  more wire and three foreign cells in the channels, and 0.02 diverged.
  None was kept ([runs/release-2.0-layout.rst](runs/release-2.0-layout.rst)).
  Of the 434 logic cells and buffers among the 607, 97 stand over a macro
  and 320 inside the pin channels, beside the channel cells that they
  connect.
- The flow times `scan_en` as data at the core clock, a path that neither
  mode times, because cutting it left the enable tree to slew repair alone
  (56 pins over the slew limit on the global routes).
- Of the 108 spare flops only island `i10`'s are on the ungated `clk`
  net; the rest are on unit or capture gates, as most registers are, and
  the nearest ungated `clk` leaf with room lies up to 1.9 mm from a group.
  A metal-only change that needs a free-running clock there must rewire
  it. The spare flops' clock choice takes a `reg_clk` net where it is the
  majority of an island's 16 nearest registers, which the spare check
  would fail (no island in this layout). The ECO round's move of a late
  spare flop reckons the new wire at 0.2 ns a millimetre.
- The spare check's trace of the core reset follows the synchronizer's flops through buffers
  and the bypass multiplexer only, so another netlist shape makes it fail
  rather than pass.
- The sign-off's mutant draw still reports four survivors, since it runs
  the block's own testbench, whose ports do not show them. Unit tests
  catch three (`make unit-mutants`, in CI): the warp unit's start guard
  (`efov_warp`, a start in the last cycle of a frame, a rule of the unit
  rather than of the specification, since the sequencer never starts a
  busy warp), and the search and mosaic unit gates held open
  (`efov_ctrl`, seen in the top unit testbench's gate monitor). The
  fourth, a clamp in `efov_warp_rows`, is proved equivalent by
  k-induction where the warp unit reads its rows, under the coefficient
  range that the angle limit gives. The sign-off's mutant bars pass with
  all four.
- The spare check repeats six lines of the flow's channel search, so that
  it reads the layout without the flow's code.
- The ECO round dropped one of its 19 new strong buffers in the release
  run, since legalization found it no room within 20 um of its driver. Its
  net kept the flow's driver and passed the slew limit at sign-off. Of the
  19 nets over 600 um, 14 have their halfway point over a macro, so their
  buffers stand beside the driver.

## Targets

| target | limit | release 2.1 | release 2.0 | release 1.3 | from |
| --- | --- | --- | --- | --- | --- |
| frame time (`frame_cycles`) | under 36,000 | 30,229 | 30,229, worst frame of the workload | 30,229 | sign-off bench |
| setup, slow corner, OCV and aging | slack >= 0 | +0.261 ns | +0.261 ns | +0.260 ns | sign-off |
| hold, slow and fast | slack >= 0 | +0.044 ns | +0.044 ns | +0.049 ns | sign-off |
| transitions, data | 0.9 ns | none over (worst 0.840 ns) | no pin over at any corner or mode (worst 0.840 ns) | none over (worst 0.853 ns) | sign-off |
| transitions, clock | 0.4 ns | 0.183 ns | 0.183 ns worst tree pin at the slow corner | 0.183 ns | own clock-tree check |
| skew, insertion | 0.6 ns, 3.0 ns | 0.525 ns, 2.463 ns | 0.525 ns, 2.463 ns at the slow corner | 0.467 ns, 2.465 ns | own clock-tree check |
| trunk rule | 100% | 100.00% | 100.00% (159,617.9 um of trunk, 1,546.8 um of it pin access) | 100.00% | own trunk check |
| idle power | <= 15% of busy | 9.1% (4.14 against 45.36 mW) | 9.1% (4.13 against 45.35 mW) | 8.7% | own idle-power check |
| static IR drop | <= 2% a rail | 0.10% (1.25 mV) | 0.10% (1.25 mV) | 0.10% (1.22 mV) | sign-off, fed at the crossings of four TopMetal2 straps |
| utilization | 52% at the floorplan | 52.5%, 57.0% | 52.5% at the floorplan, 57.0% routed | 52.4%, 56.7% | own utilization check |
| cells | about 61,000 placed (planned) | 68,987 placed (release 2.0's), 107,713 synthesized from the patched RTL | 68,987 placed, 108,011 synthesized with buffers | 67,789, 108,011 | own utilization check, sign-off size |
| TopMetal2 | nothing drawn, TM2.bR | 0 shapes | 0 shapes | 0 shapes | own TopMetal2 check |
| die area (goal) | 5,753,000 to 5,753,300 um2 | 5,753,136 um2 | 5,753,136 um2 (2,949.60 x 1,950.48 um) | the same | sign-off goals |
| pins and outline (plan) | release 1.3's | as release 2.0's | 219 pins and the size as in release 1.3's abstract | | sign-off `[frozen]`, own interface check |
| taped-out base (plan) | the committed digest; a metal-only change alters metal, via and fill layers only | 9 layers differ, all metal and via | 34 layers and 264,449 components as in the digest | | own digest check, mask comparison |
| cells changed (goal of release 2.1) | none added, removed, resized or moved | none | | | sign-off `[frozen]` and goals |
| nets rerouted (goal of release 2.1) | at most 54 | 50 | | | sign-off goals |
| spares (plan) | 1% to 2% of the cell area, every row point within 250 um of an island | 19 used, 949 left | 1.31%, 212.1 um at worst | none | own spare check |
| antenna at the route stage (plan) | clean by the router's check | 0 nets | 0 nets | 10 nets (release 1.2's route stage) | route stage |

The release 2.1 column is from the release 2.1 run, the release 1.3
column from release 1.3's record
([runs/release-1.3.rst](runs/release-1.3.rst)). The runs behind these
figures are in [runs/README.rst](runs/README.rst).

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
| `flow/` | synthesis, floorplan, grid, scan, placement, spares, clock tree, routing, finishing, ECO and views scripts |
| `scripts/` | grade derivation, calibration, build helpers, views, the release 1.3 interface start and the project's own checks |
| `signoff/` | sign-off configuration of both levels, locked limits, release 1.3's interface (DEF and abstract), the base digest and pending items |
| `eco/eco2/` | ECO 2's RTL, model and testbench patches |
| `designs/` | the design description of the patched design |
| `runs/` | run table, run records and the layout pictures |

## Tools

The project needs the installed `signoff` command, which is its sign-off:
only `SIGNOFF PASS` counts as signed off. It also needs Yosys (with
`read_slang`), OpenROAD, OpenSTA, Verilator 5, Icarus Verilog, KLayout,
Python 3 with NumPy, GNU make and git, and the IHP SG13G2 kit in
`$PDK_ROOT` with the flow platform in `$FLOW_HOME`.

## Use

| command | does |
| --- | --- |
| `bash .ci/run` | the test command: installs what it needs, then `make ci` |
| `make ci` | lock, design, bench, mutants and coverage of release 2.0 and of the ECO 2 patched design, the unit tests of the surviving mutants, the flow through global placement with its checks in every mode, `signoff run --early` and the floorplan and scan check |
| `make unit-mutants` | the warp and top unit testbenches on the mutants that the block's ports do not show, and the equivalence proof of the warp row clamp's mutant |
| `make place` | synthesis through detailed placement |
| `make signoff` | every stage to GDS, the ECO round on the sign-off's extraction and the base digest check (release 2.0), the sign-off of level `efov` on `build/eco` beside the project's own checks and its views in `build/views-2.0`; then ECO 2 on that database (release 2.1), the sign-off of level `efov_eco2` on `build/eco2` beside the own checks and the mask comparison, its picture and the hand-off views in `build/views` (`SIGNOFF_ARGS=--record` also writes the figures of both levels into `runs/signoff.csv`) |
| `make checks CHECK_RUN=DIR` | the project's own checks on a finished run |
| `make power-breakdown POWER_RUN=DIR POWER_OUT=DIR` | busy and idle power of a finished run by unit and by group at the typical corner, in the own idle-power check's windows ([runs/power_breakdown.rst](runs/power_breakdown.rst)) |
| `make power-activity ACTIVITY_RTL="FILES"` | the load share of every register group of 8 bits or more, the opening of every clock gate and the register clock-pin cycles of the workload's busy window, from an RTL run (default the files of `design.json`) |
| `make views` | the hand-off views of a finished run (`VIEWS_RUN`, default `build/flow`) into `build/views` |
| `make eco` | the ECO round on the flow's finished database, into `build/eco` |
| `make pictures`, `make channel-picture` | the layout and routing density pictures of a finished run, and the upper frame channel at placement |
| `make frozen-start FROZEN_SOURCE=ODB` | release 1.3's floorplan (die, rows, pins, macros) as a DEF, from that release's final database, read back and compared |
| `make base-digest BASE_RUN=DIR`, `make check-base` | the digest of the taped-out base from release 2.0's release database, and the comparison of `build/eco` with it |
| `make eco2-src`, `make eco2-synth`, `make eco2-bench` | ECO 2's patched copy, its synthesis, and its bench, mutants and coverage |
| `make eco2-map`, `make eco2`, `make signoff-eco2`, `make eco2-checks`, `make eco2-masks` | ECO 2's mapping onto the spares, its route and finishing, its sign-off, own checks and changed masks (`ECO2_BASE`, `ECO2_OUT` for a trial) |
| `make supply-sources` | the sign-off's supply feed points, from the grid stage |
| `make model` | the model's self-checks and a regeneration check of `tests/cases/` |

The views are the routed GDS, the LEF abstract, Liberty at the slow,
typical and fast corners, the netlist, SPEF at each corner, the SDC of each
mode standing alone, the spare map, and the trunk-rule, idle-power and
clock-tree reports. [doc/integration.rst](doc/integration.rst) describes
them. `build/` holds every result and can be deleted at any time; `make`
redoes a stage when the content of one of its inputs changed, and runs
with eight threads so that its results repeat.

## Rebuilding a release

Each release is rebuilt from its own commit, beside the files that were
locked for it: the sign-off's lock item compares the checkout with a folder
named `shared/lock` beside it, and for an old release those are that
commit's own copies of the RTL, the reference model and case generator,
the testbench, the generated cases and the limits of its levels. The
present lock holds release 2.0's files, against which an old commit's lock
item fails. `scripts/build/release_lock.sh` writes such a lock from a
commit of this repository's history. For release 1.3:

```
release=/scratch/release-1.3
git clone . $release/efov
git -C $release/efov checkout 8ce0802
scripts/build/release_lock.sh 8ce0802 $release/shared
cd $release/efov
ln -s /scratch/empty-build build
make signoff
```

| release | commit | levels | record |
| --- | --- | --- | --- |
| 2.1 | `bb08645` | `efov` (release 2.0's database, rebuilt) and `efov_eco2` | [runs/release-2.1.rst](runs/release-2.1.rst) |
| 2.0 | `c229d7e` | `efov` | [runs/release-2.0.rst](runs/release-2.0.rst) |
| 1.3 | `8ce0802` | `efov` (release 1.2's database) and `efov_eco1` | [runs/release-1.3.rst](runs/release-1.3.rst) |
| 1.2 | `28229c6` | `efov` | [runs/release-1.2.rst](runs/release-1.2.rst) |

The lock item was tried this way at commit `8ce0802` (levels `efov` and
`efov_eco1`) and `28229c6` (level `efov`): it passed beside each commit's
own lock (49 and 48 files) and failed beside the present one, on the five
files that release 2.0's lock changed.

