# Ilchester-EFOV

Ilchester-EFOV is the extended-field-of-view (panoramic) mosaicking engine
of an ultrasound system ASIC. It takes 128 x 128 B-mode frames from the scan
converter, matches 32 kernels of the previous frame against each new frame,
fits the motion vectors to a small-angle rigid transform, and warps and
blends the frame into a 256 x 128 mosaic window whose finished tile columns
stream out. It is one flat block, `efov`, in IHP SG13G2 with ten SRAM
macros and 51 search elements, at 100 MHz at the slow corner (1.08 V,
125 C), to the long-life grade.

The latest signed-off release is 3.0 (commit `eaae67c`, its sign-off
figures and base digest committed in `33414db`): a new tape-out base built
from one RTL with release 2.1's function, whose busy and idle power are
cut by 130 leaf clock gates beside the eight unit gates. It keeps release
2.0's die, core, ports, pin order, pin shapes and macro places. Every
release, its record and how to rebuild it are in
[doc/releases.rst](doc/releases.rst).

![Routed layout of release 3.0: macro columns west and east, logic between](runs/release-3.0.png)

The picture is release 3.0's routed layout with Metal2 to TopMetal1 shown
([runs/release-3.0.rst](runs/release-3.0.rst)).

## Targets

| target | limit | release 3.0 (`eaae67c`) | release 2.0 (`c229d7e`) | from |
| --- | --- | --- | --- | --- |
| frame time (`frame_cycles`) | under 36,000; 30,229 in release 3.0 | 30,229 | 30,229 | sign-off bench |
| setup, slow corner, OCV and aging | slack >= 0 | +0.432 ns | +0.261 ns | sign-off |
| hold, slow and fast | slack >= 0 | +0.040 ns (fast corner) | +0.044 ns | sign-off |
| transitions, data | 0.9 ns | worst 0.847 ns | worst 0.840 ns | sign-off |
| transitions, clock | 0.4 ns; 150 ps at register clock pins, typical corner | 0.219 ns; 44.0 ps | 0.183 ns | own clock-tree check; sign-off `clocks` |
| skew, insertion | 0.6 ns, 3.0 ns | 0.527 ns, 2.615 ns | 0.525 ns, 2.463 ns | own clock-tree check |
| trunk rule | 100% | 100.00% (172,637 um) | 100.00% (159,618 um) | own trunk check |
| busy power (`power_mw`, workload, typical corner) | at most 42.0 mW in release 3.0 | 31.379 mW | 48.77 mW | sign-off goal |
| idle power, standard cells | at most 15% of busy; at most 3.5 mW in release 3.0 | 1.258 mW, 4.5% of 27.923 mW | 4.13 mW, 9.1% of 45.35 mW | own idle-power check |
| average standard-cell power at 250 frames/s | stated in release 3.0 | 3.27 mW | 7.26 mW (release 2.1's breakdown) | power breakdown |
| clock-gating share of register clock-pin cycles | stated in release 3.0 | 77.9% of the free-running count removed | 56.0% (release 2.1's RTL) | RTL activity of the workload |
| clock gates | stated in release 3.0 | 138 (8 unit, 130 leaf) | 11 (8 unit, 3 leaf) | own clock-tree check |
| static IR drop | <= 2% a rail | 0.08% (1.00 mV) | 0.10% (1.25 mV) | sign-off, fed at the crossings of four TopMetal2 straps |
| utilization | 52% at the floorplan | 51.9%, 56.0% routed | 52.5%, 57.0% routed | own utilization check |
| cells, area | about 61,000 placed (planned); stated in release 3.0 | 63,987 placed, 98,583 synthesized, 1,168,434 um2 | 68,987 placed, 108,011 synthesized, 1,224,161 um2 | own utilization check, sign-off |
| TopMetal2 | nothing drawn, TM2.bR | 0 shapes | 0 shapes | own TopMetal2 check |
| die area (goal) | 5,753,000 to 5,753,300 um2 | 5,753,136 um2 | 5,753,136 um2 | sign-off goals |
| pins and outline (plan) | release 1.3's | 219 pins as in release 1.3's abstract | 219 pins | sign-off `[frozen]`, own interface check |
| macro places (plan) | release 2.0's | the ten macros' places and orientations as release 2.0's | release 1.3's places | comparison of the DEFs |
| base digest (plan) | written by the release run, compared by every rebuild | `signoff/efov_release30.digest`, 34 layers, 260,541 components | `efov_release20.digest` (release 2.0) | `make signoff` |
| spares (plan) | 1% to 2% of the cell area, every row point within 250 um of an island; in release 3.0 a free Metal1 and Metal2 access point at every spare pin | 1.37%, 212.1 um at worst; 2,540 pins, none without an access point | 1.31%, 212.1 um | own spare check |
| antenna at the route stage (plan) | clean by the router's check | 0 nets | 0 nets | route stage |

Both figure columns come from release runs: `make signoff
SIGNOFF_ARGS=--record` in a clean checkout with eight threads, then
`--release` on the same database. Release 3.0's is at `eaae67c`
([runs/release-3.0.rst](runs/release-3.0.rst)); release 2.0's at
`c229d7e` ([runs/release-2.0.rst](runs/release-2.0.rst)). The average and
the gating share come from `make power-breakdown` on each release's
database and `make power-activity` on each RTL; release 2.0's power
figures that its run did not record come from the breakdown of release
2.1's database ([runs/power_breakdown.rst](runs/power_breakdown.rst)),
which keeps release 2.0's cells. Release 2.1, release 2.0's layout with
50 nets rewired, gave 48.79 mW busy and 4.14 mW idle. The 3.5 mW idle
bound joined the own idle-power check after the release run; the run's
check applied the 15% bound, and the check with both bounds passed on
the release database afterwards and failed on release 2.1's (4.14 mW). The runs behind these figures are in
[runs/README.rst](runs/README.rst).

## Status

Closed:
- release 3.0, signed off at level `efov` with `--release` passing, its
  base digest committed, every own check passing on its database and its
  views built ([runs/release-3.0.rst](runs/release-3.0.rst));
- release 2.1's function as the one RTL, model, case generator and
  testbench of the design (12 runs, `frame_cycles` 30,229; on release
  3.0's RTL mutants 27 of 30 and 19 of 20 in control logic, coverage
  99.8% of lines and 99.3% of branches);
- the breakdown of release 2.1's busy and idle power by unit and group,
  with the load share of every register group of 8 bits or more
  ([runs/power_breakdown.rst](runs/power_breakdown.rst)), and the same
  breakdown of release 3.0's database (busy standard cells 27.9 mW against
  45.4 mW, the clock network 19.4 mW against 35.4 mW);
- 130 leaf gates in the RTL (61 in the search unit: the vector store that
  holds and loads on a write, the dump chain, the read captures and the
  compare's holding groups; 69 in the other units), listed in the
  specification with their enables and open shares;
- the tree stage with each leaf gate behind a buffer one level above its
  leaf buffers, balanced with the gate counted as a stage (review faults
  P1 and P2), its trial on the gated placement
  ([runs/trial_tree.rst](runs/trial_tree.rst)) and the release run's own
  clock-tree check and sign-off `clocks` and `slack` in both modes at
  every corner; the power goal (P3) met at 31.379 mW;
- a Via1 landing kept at every open spare pin by the route stage and the
  ECO round, and the own spare check of it, which fails release 2.0's
  database on 84 open outputs;
- releases 1.2, 1.3, 2.0 and 2.1, signed off, with the steps to rebuild
  each from its commit beside a lock written for it
  ([doc/releases.rst](doc/releases.rst); only the `lock` item has been
  tried that way);
- the specification, interface, design review and integration notes, the
  reference model and the generated cases; the hand-off views (`make
  views`), the spare map among them.

Open: nothing of release 3.0. `signoff/pending` is empty. A rebuild of
release 3.0 in a clean checkout of `c3b37fc` (`make check-base`, eight
threads, 12:55 to 14:34) matched the committed digest (`base_digest: PASS
34 layers and 260541 components`), and its `build/eco/final.def` is the
release run's byte for byte.

Open weaknesses that still apply:
- The base digest holds bins of components, not each component, so a
  clean checkout names the bin that differs and the components in it.
  The component itself is named only where the base's component list is
  on the machine.
- Placement over the macro columns stays. The placer leaves 579 free
  cells in the macro columns in release 3.0 (607 in release 2.0). Moving
  them beside the columns, a placer region and lower overflow targets
  were tried for release 2.0, and none was kept
  ([runs/release-2.0-layout.rst](runs/release-2.0-layout.rst)).
- The flow times `scan_en` as data at the core clock, a path that neither
  mode times, because cutting it left the enable tree to slew repair alone
  (56 pins over the slew limit on the global routes).
- No spare flop is on the free-running `clk`. Spare flops take the clock
  net of most of the 16 nearest core registers: in release 3.0 the flops
  of 35 islands are on unit-gate clocks and those of 19 on leaf-gate
  clocks (global placement's log), some of which open in under 1% of busy
  cycles. A metal-only change that needs a free-running clock must
  rewire the flop's clock; the nearest ungated `clk` net with room lies
  up to 1.8 mm from a group. The ECO round's move of a late spare flop
  reckons the new wire at 0.2 ns a millimetre.
- Code repeats that were left: each clock gate instance is six lines of
  the same shape in the RTL, `scripts/power/breakdown.tcl` repeats the
  idle-power check's net and pin dump, and `scripts/checks/clock_pin_slew.tcl`
  repeats the clock-pin walk of the clock-tree check.
- The spare check's trace of the core reset follows the synchronizer's
  flops through buffers and the bypass multiplexer only, so another
  netlist shape makes it fail rather than pass. It also repeats six lines
  of the flow's channel search.
- The sign-off's mutant draw on the gated RTL reports four survivors
  that the block's ports do not show: the warp unit's start guard, a
  zero-fraction flag in `efov_warp_rows`, and the search and mosaic unit
  gates of `efov_ctrl` held open. Unit tests catch the start guard and
  the two unit gates (`make unit-mutants`), and k-induction proves the
  `efov_warp_rows` mutants equivalent where the warp unit reads its rows.
- 130 leaf gates bring 130 gate cells, 130 buffers and short trunk nets
  under the double-width rule; the search unit's 32 vector-store gates
  alone add 32 gates, 32 buffers and 96 leaf buffers. The unit gate of
  the search stays open during the fit, which reads the vector store,
  though the store now holds without a clock.
- A leaf gate whose registers span more than eight 120 um clusters
  stands two levels above its leaf buffers (`u_mosaic.u_cg_tile_data`),
  and the shortest delay stage leaves a gated group up to about 0.1 ns
  early of its tap.
- The ECO round can drop a new strong buffer when legalization finds no
  room within 20 um of its driver, and nets over 600 um whose halfway
  point lies over a macro keep their buffer beside the driver (20 in
  release 3.0's run).
- Hold at the fast corner is +0.040 ns, and the flow's finished database
  reads -0.001 ns before the ECO round repairs it.

## Repository

| folder | contents |
| --- | --- |
| `doc/` | specification, interface, design review, integration notes, releases (reStructuredText) |
| `model/` | bit-exact reference model and the generator of `tests/cases/` |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | self-checking top-level testbench |
| `tests/cases/`, `tests/unit/` | generated stimulus and expected outputs, unit benches of the RTL |
| `constraints/` | SDC by mode and the generated grade |
| `flow/` | synthesis, floorplan, grid, scan, placement, spares, clock tree, routing, finishing, ECO round, digest and views |
| `scripts/` | grade derivation, calibration, build helpers, views, the release 1.3 interface start and the own checks |
| `signoff/` | sign-off configuration, locked limits, release 1.3's interface (DEF and abstract), supply feed points and pending items |
| `runs/` | run table, run records and the layout pictures |

## Tools

The project needs the installed `signoff` command, which is its sign-off:
only `SIGNOFF PASS` counts as signed off. It also needs Yosys (with
`read_slang`), OpenROAD, OpenSTA, Verilator 5, Icarus Verilog, KLayout,
Python 3 with NumPy, GNU make, rsync and git, and the IHP SG13G2 kit in
`$PDK_ROOT` with the flow platform in `$FLOW_HOME`.

## Use

| command | does |
| --- | --- |
| `bash .ci/run` | the test command: installs what it needs, then `make ci` |
| `make ci` | the model's checks, lock, design, bench, mutants and coverage, the unit tests of the surviving mutants, the self-test's fault bench, the flow through global placement with its checks in every mode, `signoff run --early` and the floorplan and scan check |
| `make bench` | lock, design, bench, mutants and coverage |
| `make unit-mutants` | the warp and top unit benches on the mutants that the block's ports do not show, and the proof of the warp row clamp's mutant |
| `make mbist-faults` | the self-test on the kit's macro model behind a fault wrapper: 40 array faults and more, each found with its macro, address and bit; the bench seen failing on a broken compare, on accesses around an `A_BIST_EN` change and on two encoder mutants ([tests/mbist/README.rst](tests/mbist/README.rst)) |
| `make model` | the model's self-checks and a regeneration check of `tests/cases/` |
| `make place` | synthesis through detailed placement |
| `make signoff` | every stage to GDS, the ECO round on the sign-off's extraction, the sign-off of level `efov` on `build/eco` beside the own checks and the fault bench, the base digest (written where none is committed, else compared) and the views in `build/views`; `SIGNOFF_ARGS=--record` also writes the figures into `runs/signoff.csv` |
| `make power-self-test POWER_RUN=DIR` | the sign-off's power and ir checks with the self-test as workload, in `build/signoff/efov-self-test` |
| `make read-paths READ_RUN=DIR` | each macro's worst read path, from `A_DOUT` to its capture flops, in `func` at the slow corner |
| `make base-digest` | release 4.0's base digest, `signoff/efov_release40.digest`, from `build/eco` of the release run |
| `make check-base` | the comparison of `build/eco` with the committed base digest |
| `make checks CHECK_RUN=DIR` | the own checks on a finished run |
| `make trial-tree TRIAL_PLACE=DIR TRIAL_OUT=DIR` | the tree stage on a copy of a placed database in its own folder, with the own clock-tree, clock-pin slew and port-window checks at every corner and mode and each mode's setup and hold ([runs/trial_tree.rst](runs/trial_tree.rst)) |
| `make power-breakdown POWER_RUN=DIR POWER_OUT=DIR` | busy and idle power of a finished run by unit and by group at the typical corner, in the own idle-power check's windows ([runs/power_breakdown.rst](runs/power_breakdown.rst)) |
| `make power-activity ACTIVITY_RTL="FILES"` | the load share of every register group of 8 bits or more, the opening of every clock gate and the register clock-pin cycles of the workload's busy window, from an RTL run (default the files of `design.json`) |
| `make views` | the hand-off views of a finished run (`VIEWS_RUN`, default `build/flow`) into `build/views` |
| `make eco` | the ECO round on the flow's finished database, into `build/eco` |
| `make pictures`, `make channel-picture` | the layout and routing density pictures of a finished run, and the upper frame channel at placement |
| `make frozen-start FROZEN_SOURCE=ODB` | release 1.3's floorplan (die, rows, pins, macros) as a DEF, from that release's final database |
| `make supply-sources` | the sign-off's supply feed points, from the grid stage |

The views are the routed GDS, the LEF abstract, Liberty at the slow,
typical and fast corners, the netlist, SPEF at each corner, the SDC of each
mode standing alone, the spare map, and the trunk-rule, idle-power and
clock-tree reports ([doc/integration.rst](doc/integration.rst)). `build/`
holds every result and can be deleted at any time. `make` redoes a stage
when the content of one of its inputs changed, and runs with eight threads
so that its results repeat.

## Rebuilding release 3.0

`make signoff` at the head rebuilds release 3.0 in a checkout whose build
began empty, beside the present lock in `shared/lock`, and compares the
rebuilt GDS layers and placed components with
`signoff/efov_release30.digest` before the views; `make check-base` runs
the flow and the ECO round and that comparison alone. Both run at the
release run's eight threads.

## Rebuilding releases 2.0 and 2.1

Releases 2.0 and 2.1 are rebuilt from commit `bb08645`, whose `make
signoff` builds release 2.0 and then ECO 2 on it, beside a lock written
for that commit. `signoff lock` reads the lock from `shared/lock` beside
the checkout, so the lock goes there:

```
release=/scratch/release-2.1
git clone . $release/efov
git -C $release/efov checkout bb08645
scripts/build/release_lock.sh bb08645 $release/shared
mkdir $release/build
cd $release/efov
ln -s $release/build build
make signoff
```

At `bb08645`, `signoff run --only lock` passed beside such a lock for
both levels and failed beside the present one, on the model, the case
generator, the testbench and two case scripts. Every release and its
commit are listed in [doc/releases.rst](doc/releases.rst).
