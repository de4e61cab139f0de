Release 2.1
===========

Release 2.1 is commit ``bb08645``. Its record is one ``make signoff
SIGNOFF_ARGS=--record`` at that commit with eight threads (two for the
ECO 2 mapping), in a clean checkout (``git clone``, ``build`` a link to an
empty folder) beside the locked limits, on a machine of 15 cores and 48
GB, with no stop between, then ``signoff run signoff/efov_eco2.toml
--release`` in the same checkout on the same database. It ran from 23:16
on 2026-12-26 to 02:32 on 2026-12-27, 3 h 16 min wall clock, and ended
with status 0; the release run after it ran from 02:33 to 02:49.

The run first rebuilt release 2.0. Every stage figure and ``stage_timing``
line repeats release 2.0's record (:doc:`release-2.0`), and the database
and GDS matched the taped-out base's digest, before the sign-off of level
``efov`` and again at the start of the ECO 2 mapping::

   base_digest: PASS 34 layers and 264449 components as in signoff/efov_release20.digest

.. list-table::
   :header-rows: 1

   * - from
     - to
     - step
   * - 23:16
     - 23:25
     - synthesis, floorplan, grid, global placement with the spares and the scan chains
   * - 23:25
     - 23:32
     - detailed placement and the clock tree
   * - 23:32
     - 23:48
     - global routes and repair, the trunks' detailed route
   * - 23:48
     - 00:21
     - every other net's detailed route, finishing and the flow's GDS
   * - 00:21
     - 00:37
     - the sign-off's extraction of the flow's database, the ECO round and its finishing, the digest check
   * - 00:37
     - 01:24
     - the sign-off of level ``efov`` on ``build/eco``, beside the own checks (00:37 to 00:49)
   * - 01:24
     - 01:26
     - release 2.0's views, into ``build/views-2.0``
   * - 01:26
     - 01:27
     - ECO 2's patched sources, cases and synthesis
   * - 01:27
     - 01:37
     - the digest check of the start and the mapping onto the spares
   * - 01:37
     - 01:45
     - the route of the changed nets, the splice, the comparison with release 2.0 and the finishing
   * - 01:45
     - 02:29
     - the sign-off of level ``efov_eco2`` on ``build/eco2``, beside the own checks on it and the mask comparison (01:45 to 01:59)
   * - 02:29
     - 02:32
     - the picture of the changed routing and release 2.1's views, into ``build/views``

Release 2.0 rebuilt
-------------------

The sign-off of level ``efov`` on ``build/eco`` ended::

   SIGNOFF PASS efov: 30 passed; not applicable: rebuilt, levels, faults, record

with setup +0.261 ns and hold +0.044 ns, every own check passing on
``build/eco`` as in release 2.0's record, and release 2.0's views built
into ``build/views-2.0``. Its ``record`` item wrote the same 18 figures
into ``runs/signoff.csv``, so the file's ``efov`` rows did not change.

ECO 2
-----

The mapping (``build/eco2/map/map.log``) chose as the trial had, with
the same used-spare list and changed nets::

   eco2_map: change: new registers u_regs.irq_status[3] and u_regs.irq_enable[3], next state changed at u_regs.irq and u_regs.u_bridge.core_rdata[3], 108 spare flops unused
   eco2_map: terms carried by weak drivers alone: status_write, enable_write, status_address, enable_address; 36 variants of the patch
   eco2_map: variant 29 stands
   eco2_map: scan chain 3: u_regs.irq_status[3] then u_regs.irq_enable[3] between u_regs.u_bridge.core_rdata\[17\] and u_regs.u_bridge.core_rdata\[29\], 595.2 um of scan wire; the chain grows from 1258 to 1260 flops
   eco2_map: clock leaf clknet_4_15__leaf_clk_free_logic_0_leaf for u_regs.irq_status[3] at 137.2 um, arrival 2.420 1.572 1.102 ns (slow typ fast), 0.015 ns from the chain neighbours
   eco2_map: clock leaf clknet_leaf_65_clk_free_logic_0 for u_regs.irq_enable[3] at 78.2 um, arrival 2.440 1.577 1.097 ns (slow typ fast), 0.030 ns from the chain neighbours
   eco2_map: 19 spares used, 50 nets changed

The read term is ORed in at ``_186497_/A1``, ahead of the bridge's
qualification of ``core_rdata[3]`` (review fault M1), and the ``irq`` term
in front of the ``irq`` flop's D pin. The route stage held every other net
and ended::

   eco2_route: router markers (signal): 0
   eco2_route: router markers (antenna): 0
   eco2_route: antenna nets on the spliced database: 0
   eco2_route: nets compared 68059, changed and rerouted 50, other nets differing 0
   eco2_route: cells added 0, removed 0, moved 0, resized 0

Its ``final.def`` is byte for byte the trial's (``build/eco2-t8``).

Verdicts
--------

The sign-off of level ``efov_eco2`` on ``build/eco2``, with release 2.0's
rebuilt database (``build/eco``) as its ``[frozen]`` start, ended::

   PASS  frozen       5 of 5 items passed, 326 s
   PASS  lvs          11 of 11 items passed, 973 s
   PASS  drc          3 of 3 items passed, 2672 s
   PASS  goals        8 of 8 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS efov_eco2: 30 passed; not applicable: rebuilt, levels, faults, record

Every check passed in both modes at every corner: setup +0.261 ns at the
slow corner, hold +0.044 ns, no pin over the slew limit (worst 0.840 ns,
``channel1_repeater_19/A``, as in release 2.0), capacitance or fanout,
antenna, routing, grid, IR drop 0.10% (1.25 mV), DRC, LVS, equivalence of
the routed netlist with the patched synthesis, crossings, gate simulation,
the patched bench (12 runs, ``frame_cycles`` 30,229), coverage, mutants,
the lock, ``[frozen]`` (ports, pin order, pins, outline and base layers as
release 2.0's, with no exception) and the eight goals: ``cells_added``,
``cells_removed``, ``cells_resized`` and ``cells_moved`` 0 and
``nets_rerouted`` 50 against at most 54. ``signoff/pending`` is empty. The
``record`` item wrote the level's first figures into ``runs/signoff.csv``
(setup +0.261 ns, hold +0.044 ns, 48.79 mW, 107,713 synthesized cells of
the patched RTL), which were committed before the release run.

``signoff run signoff/efov_eco2.toml --release --out
build/signoff/efov_eco2-release`` ran in the same checkout on the same
database after the rows were committed, from 02:33 to 02:49::

   PASS  frozen       5 of 5 items passed, 330 s
   PASS  drc          3 of 3 items passed, 895 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS efov_eco2: 31 passed; not applicable: rebuilt, levels, faults

Its DRC left out the kit's extra rules, as a release run of over 10,000
cells does; the run above passed them. Release 2.1 is signed off.

Own checks on ECO 2's database
------------------------------

``make eco2-checks`` ran every own check on ``build/eco2`` with the
patched RTL, bench and netlist and the used-spare list, beside the
sign-off, and every one passed:

.. list-table:: Own checks on ECO 2's database, release 2.1 run
   :header-rows: 1

   * - check
     - result
   * - SDC grade, each mode's SDC and the flow's
     - PASS
   * - four-state reset simulation (patched RTL)
     - PASS, 2,983 samples, no unknown output
   * - utilization
     - 52.5% at the floorplan, 57.0% routed, 68,987 cells (release 2.0's)
   * - trunk rule
     - 100.00% of 159,617.9 um, 1,546.8 um of it pin access; no trunk was rerouted
   * - TopMetal2
     - 0 shapes
   * - clock tree, every corner and mode
     - PASS; slow: insertion 1.938 to 2.463 ns, skew 0.525 ns, slew 0.183 ns
   * - scan chains and scan flush
     - PASS; chains of 1,257, 1,257, 1,259, 1,260, 1,257, 1,257, 1,257 and 81 flops flushed without a wrong bit, the two used spare flops in chain 3 from the used-spare list
   * - idle power
     - PASS, 9.1% (4.14 against 45.36 mW)
   * - interface
     - PASS, size 2,949.600 x 1,950.480 um and 219 pins as in release 1.3's abstract
   * - spares
     - PASS, 19 used spares (2 flops) as listed, the used flops on ``clknet_leaf_65_clk_free_logic_0`` and ``clknet_4_15__leaf_clk_free_logic_0_leaf`` with the core reset, every other spare as release 2.0 left it

Masks
-----

``make eco2-masks`` compared ``build/eco2/final.gds`` with the taped-out
base's digest, layer by layer::

   base_digest: PASS 9 layers differ from the base, all metal, via or fill: 8/0 10/0 19/0 29/0 30/0 49/0 50/0 66/0 67/0

These are Metal1, Metal2, Via1, Via2, Metal3, Via3, Metal4, Via4 and
Metal5, the mask set of the change; the other 25 layers of the digest are
unchanged.

.. image:: release-2.1.png
   :width: 600

The picture (``build/eco2/eco2.png``, ``flow/eco2_image.py``) shows the
wiring of the 50 changed nets in blue, the whole wiring of the 12 tapped
nets among it, and the 19 used spares in red, over Metal2 to Metal5 around
them.
