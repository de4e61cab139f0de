# Ilchester-EFOV

Ilchester-EFOV is the extended-field-of-view (panoramic) mosaicking engine
of an ultrasound system ASIC. It takes 128 x 128 B-mode frames from the scan
converter, matches 32 kernels of the previous frame against each new frame,
fits the motion vectors to a small-angle rigid transform, and warps and
blends the frame into a 256 x 128 mosaic window whose finished tile columns
stream out. It is one flat block, `efov`, in IHP SG13G2 with ten SRAM
macros and 51 search elements, at 100 MHz at the slow corner (1.08 V,
125 C), to the long-life grade.

The latest release is 4.2 (commit `0a7ad67`, its sign-off figures and
base digest committed in `59c3c0b`): a new tape-out base with release
4.1's function and an antenna diode beside each SRAM macro input and each
cell input that a macro's read data drive. Measured with a strict copy of
the kit's antenna deck, release 4.1's GDS breaks the ratio at an SRAM
input, which the sign-off's antenna check
(`check_antennas`, on the macros' LEF abstracts) does not see; the own
check `check-antenna` runs a strict copy of the kit's antenna deck on
the GDS. Release 4.1 mended two faults of release 4.0's function (the
register port across a reset and 1/8-pixel motion vectors), and release
4.0 added the memory self-test of the ten SRAMs, run over the register
port. Release 4.2 keeps release 2.0's die, core, ports, pin order, pin
shapes and macro places. It is signed off at level `efov` (`SIGNOFF PASS efov`, 30 passed) with `--release` passing (31 passed, record 23 of 23) on the same database and every own check passing; its release run was resumed twice in its checkout, from the ECO round on, after two fixes of the round, and a clean `make signoff` at `5448c39`, without a stop, rebuilt the same base (its digest matched) and passed the sign-off, `--release` and every own check. Every release, its record and how to
rebuild it are in [doc/releases.rst](doc/releases.rst).

![Routed layout of release 4.2: macro columns west and east, logic between](runs/release-4.2.png)

The picture is release 4.2's routed layout with Metal2 to TopMetal1 shown
([runs/release-4.2.rst](runs/release-4.2.rst)).

## Targets

| target | limit | release 4.2 (`0a7ad67`) | release 4.1 (`ddbf82f`) | from |
| --- | --- | --- | --- | --- |
| antenna, GDS with the macros | the kit's ratio of 200 (`Ant.b`); in the strict copy a ratio up to 220 may stand | one gate over 200: an input of `_105503_` (`sg13g2_xnor2_1`) at 200.6, standing; none at a macro pin or a pin that a macro drives | fails: one gate inside `u_mosaic_store.u_bank1.u_macro`, under its `A_ADDR[4]` and `A_ADDR[9]` pins, at 233.0 from Metal2 up, on a rebuild that matched release 4.1's digest | own `check-antenna` (strict copy of the kit's deck) |
| antenna, router's check | no violation | none | none | sign-off `antenna` (`check_antennas`) |
| frame time (`frame_cycles`) | under 36,000 | 30,264 | 30,264 | sign-off bench |
| slow sweep (`drift` case) | transform moves half to twice the probe's motion | 0.87 to 1.05 of it in all four checks (0.1 and 0.2 pixel a frame); the RTL is release 4.1's | 0.87 to 1.05 | top-level testbench |
| self-test time, start taken to `self_test_done` | 20,490 core cycles (specification), goal in `signoff/efov.toml` | 20,486 from the start's acknowledge to `irq` | 20,486 | sign-off bench, goals |
| setup, slow corner, OCV and aging | slack >= 0 | +0.332 ns | +0.376 ns | sign-off |
| hold, slow and fast | slack >= 0 | +0.039 ns (fast corner) | +0.039 ns (fast corner) | sign-off |
| transitions, data | 0.9 ns | 0 pins over; nearest its limit a macro input, 0.580 ns against its 0.595 ns | worst 0.843 ns | sign-off |
| transitions, clock | 0.4 ns; 150 ps at register clock pins, typical corner | 0.229 ns; 60.7 ps | 0.227 ns; 57.7 ps | own clock-tree check; sign-off `clocks` |
| skew, insertion | 0.6 ns, 3.0 ns | 0.520 ns, 2.524 ns | 0.517 ns, 2.520 ns | own clock-tree check |
| trunk rule | 100% | 100.00% (179,549 um) | 100.00% (179,550 um) | own trunk check |
| busy power (`power_mw`, workload, typical corner) | at most 42.0 mW since release 3.0 | 30.096 mW | 30.076 mW | sign-off goal |
| idle power, standard cells | at most 15% of busy and at most 3.5 mW | 1.169 mW, 4.4% of 26.626 mW | 1.170 mW, 4.4% of 26.615 mW | own idle-power check |
| power during the self-test (typical corner) | stated | 87.12 mW: macros 53.11 mW, standard cells 34.01 mW | 87.04 mW: macros 53.08 mW, standard cells 33.97 mW | sign-off `power` with the self-test as workload |
| static IR drop | <= 2% a rail | 0.084% (1.01 mV); 0.105% (1.26 mV) during the self-test | 0.084% (1.01 mV); 0.105% (1.26 mV) during the self-test | sign-off `ir`, fed at the crossings of four TopMetal2 straps |
| utilization | 52% at the floorplan | 52.98% (53.0% printed), 57.2% routed | 52.98%, 57.2% routed | own utilization check (antenna diodes and fill left out) |
| cells, area | about 67,000 placed (planned) | 68,551 placed, 106,436 synthesized, 1,229,398 um2, and 5,041 antenna diodes, 4,256 of them at macro pins | 68,541 placed, 106,436 synthesized, 1,228,995 um2 | own utilization check, synthesis |
| TopMetal2 | nothing drawn, TM2.bR | 0 shapes | 0 shapes | own TopMetal2 check |
| die area (goal) | 5,753,000 to 5,753,300 um2 | 5,753,136 um2 | 5,753,136 um2 | sign-off goals |
| pins and outline (plan) | release 1.3's | 219 pins as in release 1.3's abstract | 219 pins | sign-off `[frozen]`, own interface check |
| base digest (plan) | written by the release run, compared by every rebuild | `signoff/efov_release42.digest`, 34 layers, 266,248 components | `efov_release41.digest`, 263,369 components | `make signoff` |
| spares (plan) | 1% to 2% of the cell area, every row point within 250 um of an island, a free access point at every spare pin | 1.28% (diodes counted in the cell area), 212.1 um at worst; 2,540 pins, none without an access point | 1.30%, 212.1 um; 2,540 pins | own spare check |
| functional read paths (plan) | each kept | +2.101 to +2.411 ns (frame and kernel), +1.239 to +1.310 ns (mosaic) | +2.132 to +2.413 ns, +1.259 to +1.321 ns | `make read-paths` |

Release 4.2's column comes from its release run, `make signoff
SIGNOFF_ARGS=--record` in a clean checkout with eight threads, begun at
`e5b26c4` and resumed in the same checkout at `222b2b8` and `0a7ad67`
from the ECO round on ([runs/release-4.2.rst](runs/release-4.2.rst)), then `--release`,
the self-test's power and IR and the read paths on the same database, and
`check-antenna` (run with the own checks). A clean run without a stop
at `5448c39` (the same RTL, flow and scripts) recorded the same figures
([runs/release-4.2.rst](runs/release-4.2.rst), Clean run). Release 4.1's
antenna figure comes from `check-antenna`'s script on a rebuild of
release 4.1 at `f4a2214` ([runs/release-4.2.rst](runs/release-4.2.rst),
Release 4.1's GDS in the strict check), and the rest of its column from
its release run at `ddbf82f`
([runs/release-4.1.rst](runs/release-4.1.rst)). The runs behind these
figures are in [runs/README.rst](runs/README.rst).

## Status

Closed:
- antennas at the macro pins: release 4.2 puts an `sg13g2_antennanp`
  beside each of the 2,848 connected SRAM inputs and the 1,408 cell
  inputs on the macros' read-data nets (`flow/diodes.tcl`, in the route
  stage and again in the ECO round), and the own check `check-antenna`,
  a strict copy of the kit's antenna deck in which a diode or a driver
  counts only from the metal that joins it, finds no gate over the ratio
  at a macro pin or a pin that a macro drives in its GDS
  ([runs/release-4.2.rst](runs/release-4.2.rst)); the check is seen
  failing on test layouts without a diode, with a diode that only Metal3
  joins and at a ratio of 230 ([runs/own_checks.rst](runs/own_checks.rst),
  Strict antenna check); on a rebuild of release 4.1 the check fails at
  a gate inside `u_mosaic_store.u_bank1.u_macro`, at 233.0;
- a clean `make signoff SIGNOFF_ARGS=--record` at `5448c39`, from an
  empty `build` and without a stop, rebuilt release 4.2's base (its digest
  matched), passed the sign-off (`SIGNOFF PASS efov`, 30 passed) and
  every own check, wrote the same figures byte for byte, and `--release`
  passed on its database (31 passed)
  ([runs/release-4.2.rst](runs/release-4.2.rst), Clean run);
- release 4.2, signed off at level `efov` (`SIGNOFF PASS efov`, 30 passed) with `--release` passing (31 passed, record 23 of 23) on the same database, its base digest committed, every own check (the strict antenna check among them) and the fault bench passing, its views built, and the self-test's power and IR run passing ([runs/release-4.2.rst](runs/release-4.2.rst));
- release 4.1, signed off at level `efov` (`SIGNOFF PASS efov`, 30 passed) with `--release` passing on the same database (31 passed, record 23 of 23), its base digest committed, every own check and the fault bench passing, its views built, and the self-test's power and IR run passing ([runs/release-4.1.rst](runs/release-4.1.rst)); measured with a strict copy of the kit's antenna deck, its GDS breaks the ratio at an SRAM input, which release 4.2 mends;
- the register port across a reset: a request acknowledged before a
  reset is not served again while the master still holds it, and a
  request raised during a reset, or before it without `reg_ack`, is
  served after it ([doc/interface.rst](doc/interface.rst), Resets at
  the ports), tested in the `resets` run for each reset with the bus
  changed and held, and seen failing on release 4.0's bridge;
- slow sweeps: 1/8-pixel vectors from an equiangular fit, the fit's
  shifts of 15 ([doc/specification.rst](doc/specification.rst), Motion
  vector and Fit), the model, every case regenerated, the `drift` case
  and its range checks against the planted motion, seen failing on
  release 4.0's RTL;
- the coverage exclusions: the reset synchronizer's `test_mode` bypass
  is counted, since `self_test_meet` drives `test_mode` to 1, and the
  sequencer's default arm names its ten state codes;
- the documents' corrections: the search step's length (`256 N + 17 k +
  10` cycles), `frame_cycles` and `FRAME_CYCLES` counted in edges, the
  flush's length, the second-best rule, `STATUS.pending_column`, a `CTRL`
  bit at 0, `DET_FLOOR` unsigned, `MOTION_*` after a failed fit, the
  handshake bound's condition on the clock periods, the edge at which a
  held self-test start is taken after reset, and `irq` over bits 4:0 in
  the integration notes;
- release 4.0, signed off; its release run was resumed twice, and a clean
  `make signoff` at `db82e14`, without a stop, rebuilt the same base (its
  digest matched), passed the sign-off and every own check and recorded
  the same figures, with `--release` passing on its database
  ([runs/release-4.0.rst](runs/release-4.0.rst), Clean run);
- releases 1.2 to 3.0, signed off, with the steps to rebuild each from its
  commit ([doc/releases.rst](doc/releases.rst)).

Open:
- one gate of release 4.2 stands over the kit's antenna ratio in the
  strict check: an input of `_105503_` (`sg13g2_xnor2_1`), on a net
  between standard cells, at 200.6 from Metal4 up, under the strict
  copy's allowance of 220; the router's check passes it;
- the sign-off's antenna check (`check_antennas`) reads the macros' LEF
  abstracts, not the metal and gates inside them, so it passed release
  4.1's faulty GDS; the own `check-antenna` stands beside it and takes
  over half an hour;
- release 4.1's clean run at `ddbf82f` rebuilt its database (the digest
  matched, `final.def` the same byte for byte) but had not finished its
  own checks and sign-off when its figures were written.

`signoff/pending` is empty.

No ECO script or patch serves release 4.2, which is a new layout. Those of
release 1.3 (ECO 1) and release 2.1 (ECO 2) are no longer in the tree and
run at their own commits, `8ce0802` and `bb08645`
([doc/releases.rst](doc/releases.rst), Rebuilding a release).

## Open weaknesses

- `A_BIST_EN` has no timing check in the macros' Liberty, so OpenSTA
  reports the one-period bound on it as "not a valid endpoint" (STA-1551)
  and times nothing there; the sign-off's `constrained` check passes with
  or without the line. The pin changes only with two quiet clock edges on
  each side, which the assertion on every macro and the fault bench check
  in simulation, with no margin beyond the datasheet's minimum.
- Each channel stage's compare stands at its channel's mouth, not in the
  channel as the plan has it; only its pin registers stand in the
  channel. With the compare inside, the frame channels stood at 51% of
  their rows and the first global route did not settle
  ([runs/release-4.0.rst](runs/release-4.0.rst), Trials).
- The sign-off's mutant draw leaves two survivors in the channel stages'
  lowest-failing-bit encoder, which the top-level testbench cannot reach
  since its checker test flips one fixed bit a macro. `make mbist-faults`
  catches both on faulty arrays, but the sign-off does not count that
  bench. The draw's other survivors are release 3.0's: the warp unit's
  start guard and the search unit gate held open during a first frame
  (caught by `make unit-mutants`) and two `efov_warp_rows` mutants that
  k-induction proves equivalent.
- The fault bench stands its own capture registers in for the units' read
  captures, so the search and mosaic units' capture gates are tested on
  good arrays by the top-level testbench alone.
- Two terms of the start rule have no effect that any test shows: `~advance`
  inside `mosaic_idle` (the sequencer's own `advance` term blocks that
  cycle already) and a held start in the mosaic unit gate's enable.
- The top-level testbench does not offer a frame while a held start waits
  on a pending column, nor write a start in the very cycle that a held one
  is taken (the register file's unit bench tests the second).
- While a test runs the search and mosaic unit gates are open for the read
  captures, so the search array's clock network runs through the test;
  the standard cells take 34.01 mW of the 87.12 mW during the test in release 4.2.
- The bench's twelve runs took about 36 s one after another on a quiet
  machine, against the 40 s that `design.json` allows; under the release
  runs' load the sign-off read 45 to 59 s and notes it. The `drift` case
  runs ten frames a sweep, not twenty, to stay within that time.
- The floorplan utilization is 52.98% against the 52% +/- 1 target, so
  almost no standard-cell area is left under the fixed outline. A
  1/16-pixel fraction, which also follows sweeps of 0.05 pixel a frame,
  came to 53.05% and was not kept ([runs/release-4.1.rst](runs/release-4.1.rst),
  Sub-pixel estimate).
- The 1/8-pixel fraction rounds a vertex below 1/16 pixel to zero, so a
  sweep of 0.05 pixel a frame (12.5 pixel/s at 250 frames/s) is followed
  at 0.07 to 0.26 of its speed in the model study of the record. The
  study's script was not kept.
- In a single frame, a shift of 0.2 pixel fits at 0.61 of itself in the
  model's slow-shift test, against its floor of 0.5. The model's
  whole-pixel test allows a vector 1/8 pixel off, which the equiangular
  fit gives where an exact match has unequal neighbour slopes.
- The register side's `served` flop has no reset, so after power-up
  `reg_req` must be 0 on one `reg_clk` edge before the first request; the
  testbench always starts with `reg_req` at 0, and a request held from
  power-up is not tested. With `reg_rst_n` alone, a repeated write of
  the same value would not show in the register, and only the testbench's
  check for a second `reg_ack` catches it.
- The ECO round's split of long nets at their channel mouths and its
  order of swaps after inserts were first run on release 4.1's layout,
  and its buffer near a weak driver on release 4.2's alone (nine drivers);
  legalization still dropped one new buffer of that round.
- A pin diode stands at least 10 um from its macro pin, past the halo, at
  17.9 um at the median and up to 55.7 um, since the rows next to the
  pins hold the capture flops and repeaters; 1,654 stand over 20 um away.
  A diode protects a gate at a layer only where the route joins them by
  that layer's metal or lower, which the router decides; the strict check
  found every macro pin protected in release 4.2's GDS, and a new route
  could leave one unprotected.
- The strict antenna check names a gate by its place in the GDS, not by
  its cell or net, and takes over half an hour at eight threads.
- The sign-off's DRC does not run the kit's density rules, which
  `signoff/efov.toml` leaves off, and DRC and LVS take the SRAM macros as
  the kit's black boxes. The timing views cover `func` only, the
  constraint views fix their reference registers at the slow corner, and
  the idle state has no IR-drop run.
- The base digest holds bins of components, not each component, so a
  clean checkout names the bin that differs and the components in it.
- Placement over the macro columns stays: the placer leaves 476 free cells
  in the macro columns (579 in release 3.0).
- The flow times `scan_en` as data at the core clock, a path that neither
  mode times, because cutting it left the enable tree to slew repair alone.
- No spare flop is on the free-running `clk`; spare flops take the clock
  of most of their 16 nearest core registers, and the nearest ungated
  `clk` net with room lies up to 1.7 mm from a group.
- Code repeats that were left: the quiet-cycle assertion is written out
  in both SRAM wrappers (40 lines), the five channel stage instances and
  the stores' self-test ports repeat their port lists, the fault bench
  repeats its store instances, each clock gate instance is six lines of
  the same shape in the RTL, `scripts/power/breakdown.tcl` repeats the
  idle-power check's net and pin dump, `scripts/checks/clock_pin_slew.tcl`
  repeats the clock-pin walk of the clock-tree check, and the spare
  check repeats six lines of the flow's channel search.
- The spare check's trace of the core reset follows the synchronizer's
  flops through buffers and the bypass multiplexer only, so another
  netlist shape makes it fail rather than pass.
- A leaf gate whose registers span more than eight 120 um clusters
  stands two levels above its leaf buffers (`u_mosaic.u_cg_tile_data`).
- The ECO round can drop a new strong buffer when legalization finds no
  room within 20 um of its driver. A net over 600 um whose halfway point
  lies over a macro gets a buffer at each far group's channel mouth, a
  place chosen by rule rather than by the route (18 nets in release
  4.2's run).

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
| `make ci` | the model's checks, lock, design, bench, mutants and coverage, the unit tests of the surviving mutants, the self-test's fault bench, the strict antenna check's test layouts, the flow through global placement with its checks in every mode, `signoff run --early` and the floorplan and scan check |
| `make bench` | lock, design, bench, mutants and coverage |
| `make unit-mutants` | the warp and top unit benches on the mutants that the block's ports do not show, and the proof of the warp row clamp's mutant |
| `make mbist-faults` | the self-test on the kit's macro model behind a fault wrapper: 40 array faults and more, each found with its macro, address and bit; the bench seen failing on a broken compare, on accesses around an `A_BIST_EN` change and on two encoder mutants ([tests/mbist/README.rst](tests/mbist/README.rst)) |
| `make model` | the model's self-checks and a regeneration check of `tests/cases/` |
| `make place` | synthesis through detailed placement |
| `make signoff` | every stage to GDS, the ECO round on the sign-off's extraction, the sign-off of level `efov` on `build/eco` beside the own checks and the fault bench, the base digest (written where none is committed, else compared) and the views in `build/views`; `SIGNOFF_ARGS=--record` also writes the figures into `runs/signoff.csv` |
| `make power-self-test POWER_RUN=DIR` | the sign-off's power and ir checks with the self-test as workload, in `build/signoff/efov-self-test` |
| `make read-paths READ_RUN=DIR` | each macro's worst read path, from `A_DOUT` to its capture flops, in `func` at the slow corner |
| `make base-digest` | release 4.2's base digest, `signoff/efov_release42.digest`, from `build/eco` of the release run |
| `make check-base` | the comparison of `build/eco` with the committed base digest |
| `make checks CHECK_RUN=DIR` | the own checks on a finished run |
| `make check-antenna CHECK_RUN=DIR` | the GDS's antenna ratios by a strict copy of the kit's antenna deck, in which a diode or driver counts only from the metal that joins it; one of the own checks (over half an hour) |
| `make antenna-cases` | the strict antenna check on five one-gate layouts, failing without a diode, with a diode that only Metal3 joins and at a ratio of 230, and passing with the diode on Metal1 and at 210 (standing) ([runs/own_checks.rst](runs/own_checks.rst), Strict antenna check) |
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

## Rebuilding releases 4.2, 4.1, 4.0 and 3.0

`make signoff` at the head rebuilds release 4.2 beside the present lock
in `shared/lock` and compares the rebuilt GDS layers and placed
components with `signoff/efov_release42.digest` before the views. A
clean run at `5448c39` matched it.

Release 4.1 is rebuilt by `make signoff` at `f4a2214` beside the present
lock, which compares the rebuild with `signoff/efov_release41.digest`. A
clean run at `ddbf82f` rebuilt the release's database byte for byte in
its DEF and matched the digest; its sign-off had not ended when this was
written. A clean `make check-base` at `f4a2214` matched the digest as
well.

Release 4.0 is rebuilt by `make signoff` at `db82e14` in a checkout whose
build began empty, beside the present lock in `shared/lock`, which
compares the rebuilt GDS layers and placed components with
`signoff/efov_release40.digest` before the views; `make check-base` runs
the flow and the ECO round and that comparison alone. Both run at the
release run's eight threads. Such a clean run matched the digest.

Release 3.0 is rebuilt from `eaae67c` (its digest is committed in
`33414db`) beside a lock that `scripts/build/release_lock.sh` writes for
that commit, as in the example below. At `eaae67c`, `signoff run --only
lock` passed beside such a lock (0 of 48 locked files changed) and failed
beside the present one, on `signoff/efov.limits.toml`, whose planned size
release 4.0 raised.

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
