Release 1.0
===========

Release 1.0 is commit ``a4b0232``. Its record is one ``make signoff``
from a clean checkout of that commit: ``git clone`` into an empty folder,
``build`` a link to an empty folder, ``FLOW_THREADS=8``, and
``make signoff SIGNOFF_ARGS=--record``, which also wrote the sign-off's
figures into ``runs/signoff.csv``. It ran on a machine of 15 cores and
48 GB, from 13:17 to 15:08 UTC on 2026-12-25: 1 h 50 min wall clock,
with 8.5 GB in the largest process: 57 min to GDS (final database at
14:15), 39 min of sign-off, 12 min of own checks and 2 min of views. Every stage ran from synthesis to GDS; nothing came
from an earlier build.

The block is **not signed off**. The verdict of the full ``signoff run``::

   SIGNOFF OPEN efov (not signed off): 27 passed; open: electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

and ``make signoff`` ended with status 2, because the trunk-rule check
failed.

The checkout had no ``../shared/lock`` beside it, so the run reported
``lock`` as not applicable. The lock was compared afterwards in the same
checkout, with the locked limits beside it
(``signoff run signoff/efov.toml --only lock``)::

   PASS  lock         2 of 2 items passed, 0 s

Sign-off checks
---------------

::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   lock         there is no ../shared/lock, so nothing was compared
   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        12 of 12 items passed, 17 s
   PASS  size         2 of 2 items passed, 27 s
   PASS  placement    3 of 3 items passed, 27 s
   PASS  structure    6 of 6 items passed, 34 s
   PASS  antenna      1 of 1 items passed, 67 s
   PASS  grid         7 of 7 items passed, 108 s
   PASS  crossings    8 of 8 items passed, 112 s
   PASS  equiv        6 of 6 items passed, 127 s
   PASS  parasitics   3 of 3 items passed, 128 s
   OPEN  electrical   15 of 19 items passed, 129 s
         fail slew/func/slow_1p08V_125C: 39 pins over; worst place24648/A 1.789 ns (at most 0.9), ANTENNA_189/A 1.789 ns (at most 0.9)
         fail slew/func/typ_1p20V_25C: 13 pins over; worst place24648/A 1.15 ns (at most 0.9), ANTENNA_189/A 1.15 ns (at most 0.9)
         fail slew/shift/slow_1p08V_125C: 39 pins over; worst place24648/A 1.789 ns (at most 0.9), ANTENNA_189/A 1.789 ns (at most 0.9)
         fail slew/shift/typ_1p20V_25C: 13 pins over; worst place24648/A 1.15 ns (at most 0.9), ANTENNA_189/A 1.15 ns (at most 0.9)
   PASS  slack        39 of 39 items passed, 133 s
   PASS  corners      12 of 12 items passed, 134 s
   PASS  macros       11 of 11 items passed, 146 s
   PASS  coverage     9 of 9 items passed, 168 s
   PASS  constrained  19 of 19 items passed, 207 s
   PASS  clocks       16 of 16 items passed, 207 s
   PASS  exceptions   3 of 3 items passed, 207 s
   PASS  sdc          23 of 23 items passed, 208 s
   PASS  mutants      2 of 2 items passed, 243 s
   PASS  gatesim      16 of 16 items passed, 281 s
   PASS  power        4 of 4 items passed, 420 s
   PASS  routing      6 of 6 items passed, 437 s
   PASS  ir           2 of 2 items passed, 603 s
   PASS  rtl          6 of 6 items passed, 617 s
   PASS  lvs          11 of 11 items passed, 744 s
   PASS  drc          3 of 3 items passed, 2305 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       18 figures were written to runs/signoff.csv, not compared

Each slew line also carried the text of the pending row that was in the
commit (figures of the earlier layout). The run's figures, as written to
``runs/signoff.csv``: setup slack +0.161 ns, hold slack +0.018 ns, power
48.75 mW, wire length 5,482,200 um, cell area 1,203,250 um2, 107,617
synthesized cells, frame time 30,229 cycles.

Own checks
----------

::

   sdc_grade: PASS constraints/efov_func.sdc
   sdc_grade: PASS constraints/efov_shift.sdc
   sdc_grade: PASS constraints/efov_flow.sdc
   four_state: 2983 samples, 0 unknown outputs
   four_state: PASS
   utilization: PASS floorplan 52.4% (target 52%), final 56.7%
   trunk_rule: 622 trunk nets, 1666 leaf nets, 140120.1 um of trunk, 63299.1 on Metal4 and 71039.2 on Metal5 at double width, 2893.0 pin access, 2888.8 elsewhere, 97.89% of the trunk length outside pin access on the rule
   trunk_rule: FAIL 274 trunk nets miss the rule
   topmetal2: PASS build/flow/final.gds
   clock_tree: slow func clk 8808 sinks, insertion 2.000 to 2.468 ns, skew 0.467 ns (latest u_search.frame_capture[252]/CLK, earliest u_mosaic_store.u_bank3.u_macro/A_CLK)
   clock_tree: slow func 15477 tree pins, worst slew 0.183 ns at u_cg_search_drive_repeat_30_buffer/A, 0 over 0.4 ns
   clock_tree: slow func PASS
   clock_tree: slow shift PASS
   clock_tree: typ func PASS
   clock_tree: typ shift PASS
   clock_tree: fast func PASS
   clock_tree: fast shift PASS
   scan_chains: PASS 8 chains, every clock gate on scan_en
   scan_flush: PASS
   idle_power: idle 3.9329 mW over 200000 ns, busy 45.3312 mW over 2484532 ns, 8.7% (limit 15%)
   idle_power: PASS

Views
-----

Built into ``build/views`` by the same ``make signoff``, each with its
check::

   lef: PASS build/views/efov.lef
   liberty: slow clk 1.782 to 2.213 ns, reg_clk 0.434 to 0.450 ns
   liberty: PASS build/views/efov_slow.lib
   liberty: typ clk 1.153 to 1.454 ns, reg_clk 0.280 to 0.295 ns
   liberty: PASS build/views/efov_typ.lib
   liberty: fast clk 0.802 to 1.015 ns, reg_clk 0.190 to 0.206 ns
   liberty: PASS build/views/efov_fast.lib
   sdc: func PASS build/views/efov_func.sdc
   sdc: shift PASS build/views/efov_shift.sdc
   port_table: 26 rows for 219 ports written to build/views/port_table.rst
   views: report trunk_rule: FAIL 274 trunk nets miss the rule
   views: report idle_power: PASS
   views: report clock_tree: slow func PASS

with the sizes (bytes)::

   views: 91472250 efov.gds
   views: 38070 efov.lef
   views: 16094500 efov.v
   views: 173777 efov_slow.lib
   views: 173775 efov_typ.lib
   views: 173777 efov_fast.lib
   views: 78292695 efov_slow.spef
   views: 78308544 efov_typ.spef
   views: 78342635 efov_fast.spef
   views: 84154 efov_func.sdc
   views: 86901 efov_shift.sdc
   views: 81977 trunk_rule.rpt
   views: 334 idle_power.rpt
   views: 2896 clock_tree.rpt
   views: 2546 port_table.rst
   views: 1189 SHA256SUMS

The port table written from this run matched the one in the integration
notes. ``signoff run --release`` was not run, since the block is not
signed off.

Open in release 1.0
-------------------

- slew: 39 pins over the 0.9 ns limit at the slow corner and 13 at the
  typical corner, none at the fast corner; none over capacitance or
  fanout;
- trunk rule: 97.89% of trunk length, 274 of 622 trunk nets miss.
