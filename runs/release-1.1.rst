Release 1.1
===========

Release 1.1 is commit ``628ed1a``. Its record is one ``make signoff``
from a clean checkout of that commit beside the locked limits: ``git
clone`` into an empty folder, ``build`` a link to an empty folder,
``FLOW_THREADS=8`` and ``make signoff SIGNOFF_ARGS=--record``, which also
wrote the sign-off's figures into ``runs/signoff.csv``. It ran on a
machine of 15 cores and 48 GB from 15:33 to 17:33 UTC on 2026-12-25:
2 h 0 min wall clock, with 8.3 GB in the largest process: 54 min to
the flow's GDS (16:27), 13 min for the extraction, the ECO round and its
finishing (16:40), 40 min of sign-off (17:20), 11 min of own checks and
2 min of views. Every stage ran
from synthesis to GDS, then the ECO round on the sign-off's extraction of
the flow's database, the full sign-off of the ECO's database
(``build/eco``), the own checks and the views; nothing came from an
earlier build. The flow's stages gave the same figures as release 1.0
(:doc:`release-1.0`): placement, routing, and the sign-off figures that
the ECO started from (39 slew pins, hold +0.018 ns).

The sign-off's verdict::

   SIGNOFF PASS efov: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The block is signed off. ``make signoff`` ended with status 2 because
one own check failed: the trunk rule, at 97.89% of trunk length against
100%. Every other own check passed and every view was built and passed
its check.

``signoff run signoff/efov.toml --release -D run=build/eco`` ran in the
same checkout on the same database, started while the run above was in
its sign-off, with its own output folder::

   SIGNOFF PASS efov: 30 passed; not applicable: frozen, rebuilt, levels, faults

(its ``record`` check compared the figures with the ``runs/signoff.csv``
of release 1.0 in the commit, and passed).

The pictures ``final.png`` and ``density.png`` in this folder were drawn
from ``build/eco`` of this run with the commands of ``make pictures``
(``flow/layout_image.py``, ``flow/density_map.py``).

ECO round
---------

::

   eco: 2288 clock nets out of repair, 622 of them trunks
   eco: at start slew 39 capacitance 0 setup -0.44730931336145674 hold 0.01845890159637863
   eco: 26 nets over 95% of the slew limit or over the capacitance limit, 24 get a strong driver, 2 a stronger one
   eco: legalization dropped 1 new buffers and reverted 0 resized cells moved over 20.0 um
   eco: after round 1 slew 0 capacitance 0 setup -0.44730931336145674 hold 0.047865601725908355
   eco: 27 cells new or resized, 55 nets rewired
   eco: 622 trunk nets held
   eco: 1 antenna diodes
   eco: 622 trunk nets unchanged, 13 of 1666 leaf nets rerouted and checked

The stage's setup figure is the flow constraints' ``test_mode`` to
``scan_out[7]`` path, which the sign-off's modes hold by case analysis.

Sign-off
--------

::

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        12 of 12 items passed, 19 s
   PASS  size         2 of 2 items passed, 24 s
   PASS  placement    3 of 3 items passed, 29 s
   PASS  structure    6 of 6 items passed, 39 s
   PASS  antenna      1 of 1 items passed, 65 s
   PASS  parasitics   3 of 3 items passed, 104 s
   PASS  electrical   19 of 19 items passed, 106 s
   PASS  slack        39 of 39 items passed, 109 s
   PASS  corners      12 of 12 items passed, 116 s
   PASS  grid         7 of 7 items passed, 118 s
   PASS  crossings    8 of 8 items passed, 124 s
   PASS  equiv        6 of 6 items passed, 136 s
   PASS  coverage     9 of 9 items passed, 153 s
   PASS  macros       11 of 11 items passed, 153 s
   PASS  constrained  19 of 19 items passed, 190 s
   PASS  clocks       16 of 16 items passed, 191 s
   PASS  exceptions   3 of 3 items passed, 192 s
   PASS  sdc          23 of 23 items passed, 194 s
   PASS  mutants      2 of 2 items passed, 257 s
   PASS  gatesim      16 of 16 items passed, 292 s
   PASS  routing      6 of 6 items passed, 453 s
   PASS  power        4 of 4 items passed, 466 s
   PASS  rtl          6 of 6 items passed, 710 s
   PASS  ir           2 of 2 items passed, 732 s
   PASS  lvs          11 of 11 items passed, 837 s
   PASS  drc          3 of 3 items passed, 2371 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   figures: bench_frame_cycles=30229 bench_busy_from_ns=26223 bench_busy_to_ns=2.5108e+06 bench_idle_from_ns=2.5586e+06 bench_idle_to_ns=2.7586e+06 synth_cells=1.0762e+05 die_area_um2=5.7531e+06 core_area_um2=5.5706e+06 cell_area_um2=1.2039e+06 wire_length_um=5.4688e+06 power_mw=48.743 period_ns=10 setup_slack_ns=0.23018 hold_slack_ns=0.047101 timed_endpoints=39995 exceptions=14 excepted_endpoints=31
   SIGNOFF PASS efov: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Own checks
----------

::

   sdc_grade: PASS constraints/efov_func.sdc
   sdc_grade: PASS constraints/efov_shift.sdc
   sdc_grade: PASS constraints/efov_flow.sdc
   four_state: 2983 samples, 0 unknown outputs
   four_state: PASS
   utilization: final 67694 cells, 1200850 um2, macros 1956399 um2, 56.7% of the core, 33.2% of the core outside the macros
   utilization: PASS floorplan 52.4% (target 52%), final 56.7%
   trunk_rule: 622 trunk nets, 1666 leaf nets, 140120.1 um of trunk, 63299.1 on Metal4 and 71039.2 on Metal5 at double width, 2893.0 pin access, 2888.8 elsewhere, 97.89% of the trunk length outside pin access on the rule
   trunk_rule: FAIL 274 trunk nets miss the rule
   topmetal2: PASS build/eco/final.gds
   clock_tree: slow func clk 8808 sinks, insertion 2.001 to 2.466 ns, skew 0.465 ns (latest u_search.frame_capture[252]/CLK, earliest u_mosaic_store.u_bank3.u_macro/A_CLK)
   clock_tree: slow func reg_clk 81 sinks, insertion 0.550 to 0.567 ns, skew 0.017 ns (latest u_regs.u_bridge.access_wdata[28]/CLK, earliest u_regs.u_bridge.reg_rdata[22]/CLK)
   clock_tree: slow func 15477 tree pins, worst slew 0.183 ns at u_cg_search_drive_repeat_30_buffer/A, 0 over 0.4 ns
   clock_tree: slow func PASS
   clock_tree: slow shift PASS
   clock_tree: typ func clk 8808 sinks, insertion 1.291 to 1.614 ns, skew 0.323 ns (latest u_search.frame_capture[252]/CLK, earliest u_mosaic_store.u_bank3.u_macro/A_CLK)
   clock_tree: typ func reg_clk 81 sinks, insertion 0.350 to 0.365 ns, skew 0.016 ns (latest u_regs.u_bridge.access_wdata[30]/CLK, earliest u_regs.u_bridge.reg_rdata[22]/CLK)
   clock_tree: typ func PASS
   clock_tree: typ shift PASS
   clock_tree: fast func clk 8808 sinks, insertion 0.893 to 1.122 ns, skew 0.228 ns (latest u_search.frame_capture[183]/CLK, earliest u_mosaic_store.u_bank3.u_macro/A_CLK)
   clock_tree: fast func reg_clk 81 sinks, insertion 0.232 to 0.249 ns, skew 0.017 ns (latest u_regs.u_bridge.reg_rdata[10]/CLK, earliest u_regs.u_bridge.reg_rdata[22]/CLK)
   clock_tree: fast func PASS
   clock_tree: fast shift PASS
   scan_chains: PASS 8 chains, every clock gate on scan_en
   scan_flush: PASS
   idle_power: idle standard cells 3.9328 mW, clock tree 2.4276 mW, macros 0.0055 mW, 99.5% of the pins annotated
   idle_power: idle 3.9328 mW over 200000 ns, busy 45.3227 mW over 2484532 ns, 8.7% (limit 15%)
   idle_power: PASS

Views
-----

::

   lef: PASS build/views/efov.lef
   liberty: slow clk 1.782 to 2.211 ns, reg_clk 0.434 to 0.450 ns
   liberty: PASS build/views/efov_slow.lib
   liberty: typ clk 1.154 to 1.453 ns, reg_clk 0.280 to 0.295 ns
   liberty: PASS build/views/efov_typ.lib
   liberty: fast clk 0.802 to 1.014 ns, reg_clk 0.190 to 0.206 ns
   liberty: PASS build/views/efov_fast.lib
   sdc: func PASS build/views/efov_func.sdc
   sdc: shift PASS build/views/efov_shift.sdc
   port_table: 26 rows for 219 ports written to build/views/port_table.rst
   views: report trunk_rule: FAIL 274 trunk nets miss the rule
   views: report idle_power: PASS
   views: report clock_tree: slow func PASS
   views: report clock_tree: slow shift PASS
   views: report clock_tree: typ func PASS
   views: report clock_tree: typ shift PASS
   views: report clock_tree: fast func PASS
   views: report clock_tree: fast shift PASS
   views: build/eco -> build/views
   views: 1189 SHA256SUMS
   views: 2896 clock_tree.rpt
   views: 91517708 efov.gds
   views: 38070 efov.lef
   views: 16096062 efov.v
   views: 173777 efov_fast.lib
   views: 78386576 efov_fast.spef
   views: 84306 efov_func.sdc
   views: 86991 efov_shift.sdc
   views: 173777 efov_slow.lib
   views: 78336792 efov_slow.spef
   views: 173775 efov_typ.lib
   views: 78352661 efov_typ.spef
   views: 334 idle_power.rpt
   views: 2545 port_table.rst
   views: 81977 trunk_rule.rpt

The port table written from this run matched the one in the integration
notes.

Open in release 1.1
-------------------

- trunk rule: 97.89% of trunk length, 274 of 622 trunk nets miss
  (2,888.8 um of 140,120.1 um), the own check's only failure.
