Release 3.0, first release run
==============================

The first release run of release 3.0 was one ``make signoff
SIGNOFF_ARGS=--record`` at commit ``24cc2e7`` with eight threads, in a
clean checkout (``git clone``, ``build`` a link to an empty folder) beside
the locked limits, on a machine of 15 cores and 48 GB, from 06:24 to
08:43 UTC on 2026-12-27 (2 h 19 min), and it ended with exit status 2.
It built the gated layout to the end and ran the whole sign-off and every
own check, but it is not a release. The sign-off ended::

   SIGNOFF FAIL efov (not signed off): 23 passed; failed: bench, coverage, mutants, gatesim, power, ir, goals; not applicable: rebuilt, levels, faults, record

The bench could not find its cases, and the own clock-tree and spare
checks failed. The fixes are in commit ``4fc5113``. Release 3.0 is not
signed off.

.. figure:: release-3.0-first-run.png

   The routed layout of the first run (``build/eco``), Metal2 to
   TopMetal1, drawn by ``flow/layout_image.py``.

What failed
-----------

The testbench reads its cases from ``build/eco2/src/tests/cases/``, which
``make bench`` fills but ``make signoff`` did not, so in the clean
checkout every run of the bench stopped at once::

   FAIL  bench        0 of 12 items passed, 69 s
           fail run/test=workload: BENCH FAIL with 2 errors in workload, after: FAIL at 21363.3 ns: case files missing or empty in build/eco2/src/tests/cases/sweep/
   ERROR coverage     1 of 2 items passed, 70 s
   ERROR mutants      0 of 1 items passed, 75 s
   ERROR power        0 of 1 items passed, 397 s
   ERROR ir           0 of 1 items passed, 397 s
   FAIL  gatesim      0 of 24 items passed, 514 s

The own idle-power check stopped the same way (``the workload run on the
routed netlist does not pass``). ``make signoff`` and the idle-power check
now copy the cases first. In the same checkout, after ``make
bench-cases``, ``signoff run signoff/efov.toml -D run=build/eco --only
bench,power,ir,gatesim,coverage,mutants --out build/signoff/efov-cases``
passed all six::

   PASS  bench        16 of 16 items passed, 234 s
   PASS  coverage     9 of 9 items passed, 272 s
   PASS  power        4 of 4 items passed, 277 s
   PASS  gatesim      24 of 24 items passed, 346 s
   PASS  ir           2 of 2 items passed, 566 s
   PASS  mutants      2 of 2 items passed, 700 s
   figures: bench_frame_cycles=30229 ... power_mw=31.334

The own clock-tree check failed at the slow corner::

   clock_tree: slow func clk 8897 sinks, insertion 1.962 to 2.616 ns, skew 0.654 ns (latest u_input.g_capture[0].word[63]/CLK, earliest u_mosaic_store.u_bank2.u_macro/A_CLK)
   clock_tree: slow func 14902 tree pins, worst slew 0.472 ns at u_input_g_capture__0___u_cg_capture_level1_1_buffer/A, 1 over 0.4 ns
   clock_tree: slow func 138 clock gates, 2521 clock nets, 0 gates not one level above a leaf buffer, 2 nets over 8 loads

The capture gate of the input unit's frame bank 0 clocks registers in the
upper frame channel and east of it, so the tree stage put a level of two
strong buffers under the gate's ``sg13g2_buf_8``, one beside it and one
394 um east. That net, double width on Metal4 and Metal5 out of the
channel, routed at 0.472 ns of slew and made the gate's registers 0.2 ns
late, which set the skew. The trial tree's placement estimate of the
same net had been 0.147 ns. Such a gate now gets a ``sg13g2_buf_16`` and
repeaters at most 250 um apart on that net. The two crowded nets were tap
nets with eight loads and one or two antenna diodes from the route stage;
the own check now counts no diode as fanout, as the sign-off's
``electrical`` check does (which passed).

The own spare check failed on island ``i04``::

   spares: spare_i04_flop_0/CLK is on u_regs_u_bridge_u_cg_read_data_leaf_2, which does not trace back to clk

The island's 16 nearest registers were mostly the bridge's ``reg_rdata``,
now on a gated ``reg_clk`` leaf, and the clock choice took a ``reg_clk``
net with a majority. Spare flops now take the clock of the nearest core
registers alone.

The tree stage with the fix was built again on this run's placement
(``make trial-tree``, commit ``4fc5113``): every own check passed, with
skew 0.489 ns, 91 repeaters on long trunk branches where there had been
75, and the worst clock slew 0.147 ns, with placement estimates. The same
tree was then routed and finished on a copy of this run's placement (the
flow's tree, route, trunk route, detailed route and finishing scripts of
``4fc5113``, eight threads, 08:13 to 09:15, without the ECO round and the
sign-off), and the own clock-tree check passed on it in ``func`` at every
corner::

   clock_tree: slow func clk 8897 sinks, insertion 2.088 to 2.622 ns, skew 0.534 ns (latest spare_i16_flop_1/CLK, earliest u_kernel_store.u_bank0.u_macro/A_CLK)
   clock_tree: slow func 14995 tree pins, worst slew 0.218 ns at u_cg_search_drive_repeat_26_buffer/A, 0 over 0.4 ns
   clock_tree: slow func 138 clock gates, 2568 clock nets, 0 gates not one level above a leaf buffer, 0 nets over 8 loads
   clock_tree: slow func PASS

That copy kept this run's spares, so its island ``i04`` still has the
``reg_clk`` leaf; the spare fix was seen only in the global placement of
``make ci`` at the head (``spares: island i04 ... flops on
u_regs.u_bridge.clk_core_read_data``).

What passed
-----------

Every other check of the sign-off passed: ``lock``, ``design``, ``size``,
``structure``, ``placement``, ``antenna``, ``grid``, ``parasitics``,
``electrical``, ``slack`` (39 of 39: setup +0.481 ns at the slow corner,
hold +0.040 ns at the fast corner, both in ``func``), ``corners``, ``crossings``,
``equiv``, ``macros``, ``frozen``, ``clocks`` (16 of 16, the 150 ps
clock-pin slew at the typical corner and the port windows), ``sdc``,
``constrained``, ``exceptions``, ``routing``, ``rtl``, ``lvs`` and
``drc`` (2,858 s, with the kit's deck and its extra rules). ``goals``
failed for want of ``power_mw``, and its other goals, ``die_area_um2`` at
5,753,136 um2 and ``bench_frame_cycles`` at 30,229 (from the run with the
cases), are within their bounds. Every
other own check passed: the SDC grade, four-state reset simulation,
utilization, the trunk rule (882 trunk nets, 175,272 um, 100.00%),
TopMetal2, scan chains and the scan flush (eight chains, every clock gate
on ``scan_en``), the interface (219 pins as in release 1.3's abstract),
and the new spare access check (2,540 spare pins, none without an access
point).

.. list-table::
   :header-rows: 1

   * - stage
     - figure
   * - synthesis
     - 98,583 cells, 8,862 flops, 138 clock gates (release 2.1: 107,713 and 11)
   * - placement
     - 60,584 cells, setup +0.084 ns, 579 free cells in the macro columns
   * - tree
     - 130 leaf gates, 854 leaf buffers, setup +0.075 ns, hold +0.100 ns
   * - global route
     - no overflow, 6,718,284 um, 7 slew misses after repair (release 2.0: 2)
   * - detailed route
     - no marker, 129 and 4 antenna diodes, 742 spare landings kept
   * - finishing
     - setup +0.481 ns, hold +0.031 ns (release 2.0: -0.399 and +0.044)
   * - ECO round
     - 33 cells new or resized, setup +0.481 ns, hold +0.040 ns
   * - final
     - 63,934 cells, 1,163,043 um2 of standard cells, 56.0% of the core

Power
-----

``power_mw`` of the workload's busy window at the typical corner is
31.334 mW, against the goal of 42.0 mW and release 2.0's 48.77 mW. The
breakdown of this run's database (``make power-breakdown
POWER_RUN=<this run>/build/eco``, scripts of ``214a460``) gives, against
release 2.1's (:doc:`power_breakdown`):

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.1
     - first run of release 3.0
   * - busy, with macros
     - 48.548 mW
     - 31.061 mW
   * - busy, standard cells
     - 45.365 mW
     - 27.878 mW
   * - idle, standard cells
     - 4.144 mW (9.1% of busy)
     - 1.238 mW (4.4% of busy)
   * - clock tree above the leaves, busy
     - 7.805 mW
     - 5.699 mW
   * - leaf nets and register clock pins, busy
     - 27.604 mW
     - 13.668 mW
   * - register data, busy
     - 5.060 mW
     - 4.120 mW
   * - logic, busy
     - 4.896 mW
     - 4.391 mW
   * - ``u_search``, busy
     - 18.775 mW
     - 12.108 mW
   * - average of the standard cells at 250 frames a second
     - 7.26 mW
     - 3.25 mW
   * - clock gates
     - 11 (8 unit, 3 leaf)
     - 138 (8 unit, 130 leaf)

The register clock-pin cycles of the busy window, from ``make
power-activity`` on each RTL, fall from 3,931 to 1,967 a cycle. All gates
remove 77.9% of the free-running count, where release 2.1's removed 56.0%,
and the leaf gates remove 45.9% of what the unit gates leave, where
release 2.1's removed 1.8%.

These figures come from a layout that is not signed off. The fixes in
``4fc5113`` change the tree of two gates and the clock net of two spare
flops, so the next release run should give figures close to them, but
none of them is a release figure.

Not run
-------

The sign-off's ``record`` item wrote this run's figures into the
checkout's ``runs/signoff.csv``, which is not committed, since the run is
not a release. ``--release`` was not run. ``make signoff`` wrote the base
digest (``base_digest: no committed signoff/efov_release30.digest,
written from this run``), which is not committed either, and the views
stopped on the missing idle-power report. The tree fix was checked only with
placement estimates and one routed copy without the ECO round, not
signed off.
