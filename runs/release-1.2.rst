Release 1.2
===========

Release 1.2 is commit ``28229c6``. Its record is one ``make signoff``
from a clean checkout of that commit beside the locked limits: ``git
clone`` into an empty folder, ``build`` a link to an empty folder,
``FLOW_THREADS=8`` and ``make signoff SIGNOFF_ARGS=--record``, which also
wrote the sign-off's figures into ``runs/signoff.csv``. It ran on a
machine of 15 cores and 48 GB from 20:32 to 22:25 UTC on 2026-12-25:
1 h 53 min wall clock, with 6.7 GB at most in the memory figures that
the stages' logs report: 19 min to the global routes (20:51), 2.5 min for the
trunks' detailed route (20:54), 26 min for every other net (21:20), the
flow's GDS at 21:21, the extraction, the ECO round and its finishing by
21:37, 36 min of sign-off (22:13), then the own checks and the views.
Every stage ran from synthesis to GDS, then the ECO round on the
sign-off's extraction of the flow's database, the full sign-off of the
ECO's database (``build/eco``), the own checks and the views; nothing
came from an earlier build. The change from release 1.1 is the route
stage's (:doc:`trunk_rule`); the stages before it gave the same figures
as in release 1.1.

The sign-off's verdict::

   SIGNOFF PASS efov: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``make signoff`` ended with status 0: the sign-off passed, every own
check passed, the trunk rule at 100.00% of trunk length among them, and
every view was built and passed its check.

``signoff run signoff/efov.toml --release -D run=build/eco`` ran in the
same checkout on the same database, started while the run above was in
its sign-off (21:40), with its own output folder::

   SIGNOFF PASS efov: 30 passed; not applicable: frozen, rebuilt, levels, faults

(its ``record`` check compared the figures with the ``runs/signoff.csv``
of release 1.1 in the commit, and passed).

The pictures ``final.png`` and ``density.png`` in this folder were drawn
from ``build/eco`` of this run with the commands of the ``pictures``
target (``flow/layout_image.py``, ``flow/density_map.py``).

Route stage
-----------

::

   route: round 1, 287 slew and 3 capacitance misses on global-route parasitics
   route: round 2, 78 slew and 0 capacitance misses on global-route parasitics
   route: 26 nets long on their routes get a strong driver
   route: after repair, 0 slew and 0 capacitance misses on global-route parasitics
   route: 622 trunk nets routed alone, 66774 nets set aside
   route: trunk antenna round 0, 2 diodes
   route: trunk antenna round 1, 0 diodes
   route: 622 trunk nets held
   route: signal antenna round 0, 75 diodes
   route: signal antenna round 1, 6 diodes
   route: signal antenna round 2, 42 diodes

The trunks' route had no Metal2 or Metal3 wire and no marker, and the
signal route ended with no marker. The route stage's final
``check_antennas`` found 10 nets over the ratio, the channel mouth nets
of the trials (:doc:`trunk_rule`); the ECO round's antenna repair took
them, and the sign-off's antenna check passed.

ECO round
---------

::

   eco: 2288 clock nets out of repair, 622 of them trunks
   eco: at start slew 36 capacitance 0 setup -0.4290443677329656 hold 0.033441250715122425
   eco: 29 nets over 95% of the slew limit or over the capacitance limit, 22 get a strong driver, 7 a stronger one
   eco: legalization dropped 1 new buffers and reverted 0 resized cells moved over 20.0 um
   eco: after round 1 slew 0 capacitance 0 setup -0.4290443677329656 hold 0.048967831175929386
   eco: 29 cells new or resized, 59 nets rewired
   eco: 622 trunk nets held
   eco: 46 antenna diodes
   eco: 622 trunk nets unchanged, 1 of 1666 leaf nets rerouted and checked

The stage's setup figure is the flow constraints' ``test_mode`` to
``scan_out[7]`` path, which the sign-off's modes hold by case analysis.

Sign-off
--------

::

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        12 of 12 items passed, 15 s
   PASS  size         2 of 2 items passed, 20 s
   PASS  placement    3 of 3 items passed, 22 s
   PASS  structure    6 of 6 items passed, 30 s
   PASS  antenna      1 of 1 items passed, 72 s
   PASS  grid         7 of 7 items passed, 92 s
   PASS  crossings    8 of 8 items passed, 102 s
   PASS  equiv        6 of 6 items passed, 115 s
   PASS  macros       11 of 11 items passed, 124 s
   PASS  parasitics   3 of 3 items passed, 129 s
   PASS  electrical   19 of 19 items passed, 130 s
   PASS  coverage     9 of 9 items passed, 131 s
   PASS  corners      12 of 12 items passed, 131 s
   PASS  slack        39 of 39 items passed, 131 s
   PASS  clocks       16 of 16 items passed, 213 s
   PASS  constrained  19 of 19 items passed, 213 s
   PASS  exceptions   3 of 3 items passed, 214 s
   PASS  sdc          23 of 23 items passed, 214 s
   PASS  mutants      2 of 2 items passed, 251 s
   PASS  gatesim      16 of 16 items passed, 258 s
   PASS  routing      6 of 6 items passed, 405 s
   PASS  power        4 of 4 items passed, 409 s
   PASS  rtl          6 of 6 items passed, 580 s
   PASS  ir           2 of 2 items passed, 599 s
   PASS  lvs          11 of 11 items passed, 700 s
   PASS  drc          3 of 3 items passed, 2156 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   figures: bench_frame_cycles=30229 bench_busy_from_ns=26223 bench_busy_to_ns=2.5108e+06 bench_idle_from_ns=2.5586e+06 bench_idle_to_ns=2.7586e+06 synth_cells=1.0762e+05 die_area_um2=5.7531e+06 core_area_um2=5.5706e+06 cell_area_um2=1.203e+06 wire_length_um=5.4728e+06 power_mw=48.713 period_ns=10 setup_slack_ns=0.26044 hold_slack_ns=0.0493 timed_endpoints=39995 exceptions=14 excepted_endpoints=3162 max_delays_ns=10
   SIGNOFF PASS efov: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Own checks
----------

::

   sdc_grade: PASS constraints/efov_func.sdc
   sdc_grade: PASS constraints/efov_shift.sdc
   sdc_grade: PASS constraints/efov_flow.sdc
   four_state: 2983 samples, 0 unknown outputs
   four_state: PASS
   utilization: floorplan core 2889.60 x 1927.80 um (1.499:1), cells 965157 um2, macros 1956399 um2, 52.4%
   utilization: final 67691 cells, 1200895 um2, macros 1956399 um2, 56.7% of the core, 33.2% of the core outside the macros
   utilization: PASS floorplan 52.4% (target 52%), final 56.7%
   trunk_rule: 622 trunk nets, 1666 leaf nets, 140252.0 um of trunk, 65010.0 on Metal4 and 73328.9 on Metal5 at double width, 1913.1 pin access, 0.0 elsewhere, 100.00% of the trunk length outside pin access on the rule
   trunk_rule: PASS
   topmetal2: PASS build/eco/final.gds
   clock_tree: slow func clk 8808 sinks, insertion 1.998 to 2.465 ns, skew 0.467 ns (latest u_search.frame_capture[252]/CLK, earliest u_mosaic_store.u_bank3.u_macro/A_CLK)
   clock_tree: slow func reg_clk 81 sinks, insertion 0.543 to 0.563 ns, skew 0.020 ns (latest u_regs.u_bridge.access_wdata[20]/CLK, earliest u_regs.u_bridge.access_addr[3]/CLK)
   clock_tree: slow func 15477 tree pins, worst slew 0.183 ns at u_cg_search_drive_repeat_30_buffer/A, 0 over 0.4 ns
   clock_tree: slow func PASS
   clock_tree: slow shift clk 8808 sinks, insertion 1.998 to 2.465 ns, skew 0.467 ns (latest u_search.frame_capture[252]/CLK, earliest u_mosaic_store.u_bank3.u_macro/A_CLK)
   clock_tree: slow shift reg_clk 81 sinks, insertion 0.543 to 0.563 ns, skew 0.020 ns (latest u_regs.u_bridge.access_wdata[20]/CLK, earliest u_regs.u_bridge.access_addr[3]/CLK)
   clock_tree: slow shift 15477 tree pins, worst slew 0.183 ns at u_cg_search_drive_repeat_30_buffer/A, 0 over 0.4 ns
   clock_tree: slow shift PASS
   clock_tree: typ func clk 8808 sinks, insertion 1.291 to 1.617 ns, skew 0.326 ns (latest u_search.frame_capture[252]/CLK, earliest u_mosaic_store.u_bank3.u_macro/A_CLK)
   clock_tree: typ func reg_clk 81 sinks, insertion 0.344 to 0.363 ns, skew 0.019 ns (latest u_regs.u_bridge.access_wdata[20]/CLK, earliest u_regs.u_bridge.access_addr[3]/CLK)
   clock_tree: typ func 15477 tree pins, worst slew 0.146 ns at u_cg_search_drive_repeat_30_buffer/A, 0 over 0.4 ns
   clock_tree: typ func PASS
   clock_tree: typ shift clk 8808 sinks, insertion 1.291 to 1.617 ns, skew 0.326 ns (latest u_search.frame_capture[252]/CLK, earliest u_mosaic_store.u_bank3.u_macro/A_CLK)
   clock_tree: typ shift reg_clk 81 sinks, insertion 0.344 to 0.363 ns, skew 0.019 ns (latest u_regs.u_bridge.access_wdata[20]/CLK, earliest u_regs.u_bridge.access_addr[3]/CLK)
   clock_tree: typ shift 15477 tree pins, worst slew 0.146 ns at u_cg_search_drive_repeat_30_buffer/A, 0 over 0.4 ns
   clock_tree: typ shift PASS
   clock_tree: fast func clk 8808 sinks, insertion 0.895 to 1.125 ns, skew 0.230 ns (latest u_search.frame_capture[252]/CLK, earliest u_mosaic_store.u_bank3.u_macro/A_CLK)
   clock_tree: fast func reg_clk 81 sinks, insertion 0.226 to 0.246 ns, skew 0.020 ns (latest u_regs.u_bridge.access_wdata[20]/CLK, earliest u_regs.u_bridge.access_addr[3]/CLK)
   clock_tree: fast func 15477 tree pins, worst slew 0.126 ns at u_cg_search_drive_repeat_30_buffer/A, 0 over 0.4 ns
   clock_tree: fast func PASS
   clock_tree: fast shift clk 8808 sinks, insertion 0.895 to 1.125 ns, skew 0.230 ns (latest u_search.frame_capture[252]/CLK, earliest u_mosaic_store.u_bank3.u_macro/A_CLK)
   clock_tree: fast shift reg_clk 81 sinks, insertion 0.226 to 0.246 ns, skew 0.020 ns (latest u_regs.u_bridge.access_wdata[20]/CLK, earliest u_regs.u_bridge.access_addr[3]/CLK)
   clock_tree: fast shift 15477 tree pins, worst slew 0.126 ns at u_cg_search_drive_repeat_30_buffer/A, 0 over 0.4 ns
   clock_tree: fast shift PASS
   scan_chains: 11 clock gates, 8879 scan flops
   scan_chains: chain 0, 1256 flops, last u_fit.u_divider.remainder\[42\]
   scan_chains: chain 1, 1256 flops, last u_fit.u_divider.remainder\[30\]
   scan_chains: chain 2, 1259 flops, last u_regs.u_bridge.u_port_reset_sync.q
   scan_chains: chain 3, 1257 flops, last u_core_reset.stage2
   scan_chains: chain 4, 1257 flops, last u_fit.keep\[24\]
   scan_chains: chain 5, 1256 flops, last u_fit.u_multiplier.tree_sum\[35\]
   scan_chains: chain 6, 1257 flops, last u_warp.u_blend.captured\[253\]
   scan_chains: chain 7, 81 flops, last u_regs.u_bridge.reg_rdata\[22\]
   scan_chains: PASS 8 chains, every clock gate on scan_en
   scan_flush: chain 0, 1256 flops, 260 bits out, 0 wrong
   scan_flush: chain 1, 1256 flops, 260 bits out, 0 wrong
   scan_flush: chain 2, 1259 flops, 257 bits out, 0 wrong
   scan_flush: chain 3, 1257 flops, 259 bits out, 0 wrong
   scan_flush: chain 4, 1257 flops, 259 bits out, 0 wrong
   scan_flush: chain 5, 1256 flops, 260 bits out, 0 wrong
   scan_flush: chain 6, 1257 flops, 259 bits out, 0 wrong
   scan_flush: chain 7, 81 flops, 337 bits out, 0 wrong
   scan_flush: PASS
   idle_power: dumped 26223.0 to 2510755.0 ns into build/eco/checks/idle_power/busy.vcd
   idle_power: busy standard cells 45.2925 mW, clock tree 21.0386 mW, macros 3.1836 mW, 99.5% of the pins annotated
   idle_power: dumped 2558595.0 to 2758595.0 ns into build/eco/checks/idle_power/idle.vcd
   idle_power: idle standard cells 3.9310 mW, clock tree 2.4258 mW, macros 0.0055 mW, 99.5% of the pins annotated
   idle_power: idle 3.9310 mW over 200000 ns, busy 45.2925 mW over 2484532 ns, 8.7% (limit 15%)
   idle_power: PASS

Views
-----

::

   lef: VSS 39 straps on TopMetal1, 2.20 um wide, pitch 75.60 um, x 63.52 to 2936.32 um
   lef: VDD 38 straps on TopMetal1, 2.20 um wide, pitch 75.60 um, x 69.72 to 2866.92 um
   lef: 217 signal pins, obstructions on Metal1, Metal2, Metal3, Metal4, Metal5, TopMetal1
   lef: PASS build/views/efov.lef
   liberty: slow clk 1.782 to 2.213 ns, reg_clk 0.428 to 0.447 ns
   liberty: PASS build/views/efov_slow.lib
   liberty: typ clk 1.155 to 1.457 ns, reg_clk 0.275 to 0.293 ns
   liberty: PASS build/views/efov_typ.lib
   liberty: fast clk 0.805 to 1.018 ns, reg_clk 0.184 to 0.203 ns
   liberty: PASS build/views/efov_fast.lib
   sdc: func 408 port delays, grade derate early cell_delay 0.95, derate early net_delay 0.95, derate late cell_delay 1.092, derate late net_delay 1.05, data transition 0.9, clock transition 0.4, fanout 8
   sdc: func PASS build/views/efov_func.sdc
   sdc: shift 424 port delays, grade derate early cell_delay 0.95, derate early net_delay 0.95, derate late cell_delay 1.092, derate late net_delay 1.05, data transition 0.9, clock transition 0.4, fanout 8
   sdc: shift PASS build/views/efov_shift.sdc
   port_table: 26 rows for 219 ports written to build/views/port_table.rst
   views: report trunk_rule: PASS
   views: report idle_power: PASS
   views: report clock_tree: slow func PASS
   views: report clock_tree: slow shift PASS
   views: report clock_tree: typ func PASS
   views: report clock_tree: typ shift PASS
   views: report clock_tree: fast func PASS
   views: report clock_tree: fast shift PASS
   views: build/eco -> build/views
   views: 1189 SHA256SUMS
   views: 2908 clock_tree.rpt
   views: 91474652 efov.gds
   views: 38070 efov.lef
   views: 16086792 efov.v
   views: 173777 efov_fast.lib
   views: 78024743 efov_fast.spef
   views: 85989 efov_func.sdc
   views: 88760 efov_shift.sdc
   views: 173777 efov_slow.lib
   views: 77975763 efov_slow.spef
   views: 173775 efov_typ.lib
   views: 77991455 efov_typ.spef
   views: 334 idle_power.rpt
   views: 2545 port_table.rst
   views: 72487 trunk_rule.rpt

The port table written from this run matched the one in the integration
notes.

Against release 1.1
-------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - setup slack, slow corner
     - +0.230 ns
     - +0.260 ns
   * - hold slack
     - +0.047 ns
     - +0.049 ns
   * - power, typical corner, workload
     - 48.74 mW
     - 48.71 mW
   * - clock insertion and skew, slow
     - 2.001 to 2.466 ns, 0.465 ns
     - 1.998 to 2.465 ns, 0.467 ns
   * - worst clock slew, slow
     - 0.183 ns
     - 0.183 ns
   * - trunk rule
     - 97.89%, 274 nets miss
     - 100.00%
   * - trunk length, of it pin access
     - 140,120.1 um, 2,893.0 um
     - 140,252.0 um, 1,913.1 um
   * - placed cells, cell area
     - 67,694, 1,203,876 um2
     - 67,691, 1,202,990 um2
   * - wire length
     - 5,468,770 um
     - 5,472,765 um

Open in release 1.2
-------------------

Nothing of the sign-off or of the own checks. What stays listed in the
README: three surviving mutants, argued there, and the placer's cells
over the macro columns.
