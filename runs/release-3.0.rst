Release 3.0
===========

Release 3.0 is commit ``eaae67c``, with its sign-off figures and base
digest committed after the run in ``33414db``. Its record is one ``make
signoff SIGNOFF_ARGS=--record`` at ``eaae67c`` with eight threads, in a
clean checkout (``git clone``, ``build`` a link to an empty folder) beside
the locked limits, on a machine of 15 cores and 48 GB, with no stop
between, from 09:40 to 12:15 UTC on 2026-12-27 (2 h 35 min), exit status
0. The figures of ``runs/signoff.csv`` and the base digest that the run
wrote were then committed in the same checkout, and ``signoff run
signoff/efov.toml --release -D run=build/eco --out
build/signoff/efov-release`` ran there on the same database from 12:16 to
12:37.

Release 3.0 is a new tape-out base, built from one RTL with release 2.1's
function, with 130 leaf clock gates beside the eight unit gates
(specification, Clock gating). It keeps release 2.0's die,
core, ports, pin order, pin shapes and macro places.

.. figure:: release-3.0.png

   The routed layout of release 3.0 (``build/eco``), Metal2 to TopMetal1,
   drawn by ``flow/layout_image.py``.

Steps
-----

Times from the run's outputs (UTC):

.. list-table::
   :header-rows: 1

   * - from
     - to
     - step
   * - 09:40
     - 09:50
     - synthesis, floorplan, grid, global placement with the spares and the scan chains, detailed placement
   * - 09:50
     - 09:54
     - the clock tree with the leaf gates
   * - 09:54
     - 10:08
     - global routes and repair, the trunks' detailed route
   * - 10:08
     - 10:50
     - every other net's detailed route, finishing and the flow's GDS
   * - 10:50
     - 11:12
     - the sign-off's extraction of the flow's database, the ECO round and its finishing
   * - 11:13
     - 12:12
     - the sign-off of level ``efov`` on ``build/eco``, beside the own checks (11:13 to 11:32) and the base digest
   * - 12:12
     - 12:15
     - the views

Each stage's timing in the sign-off's modes (``stage_timing:`` lines of
the run's log), in ns:

.. list-table::
   :header-rows: 1

   * - stage
     - setup, ``func``, slow
     - hold, ``func``, slow
     - hold, ``shift``, fast
   * - global placement (ideal clocks)
     - -1.277
     - +0.037
     - +0.008
   * - detailed placement (ideal clocks)
     - +0.084
     - +0.041
     - +0.009
   * - clock tree
     - +0.055
     - +0.279
     - +0.100
   * - global routes
     - +0.359
     - +0.242
     - +0.092
   * - flow's finished database (its own extraction)
     - +0.428
     - +0.189
     - -0.001
   * - ECO round's finished database
     - +0.432
     - +0.253
     - +0.040

.. list-table::
   :header-rows: 1

   * - stage
     - figure
   * - synthesis
     - 98,583 cells, 8,862 flops, 138 clock gates, 10 macros
   * - placement
     - 60,584 cells, 54.2% utilization, 579 free cells in the macro columns after global placement
   * - tree
     - 130 leaf gates, each under its tap behind its own buffer, 854 leaf buffers, 91 repeaters on long branches; balancing to a target of 2.328 ns in four rounds
   * - global route
     - no overflow, 6,683,335 um; 364 slew misses on the first round, 4 after repair
   * - detailed route
     - no marker, 5,295,651 um; 105 and 12 signal antenna diodes, 6 on the trunks; 742 spare landings kept
   * - ECO round
     - at start 39 slew and 1 capacitance misses and hold -0.001 ns; 38 cells new or resized, 76 nets rewired, then none over and hold +0.005 ns by its own estimate; 929 trunk nets held, 2 of 1,639 leaf nets rerouted
   * - final
     - 63,987 cells, 1,164,689 um2 of standard cells, 56.0% of the core (own utilization check)

Verdicts
--------

``make signoff`` ended with status 0. Its sign-off of level ``efov`` on
``build/eco``::

   PASS  lock         3 of 3 items passed, 1 s
   PASS  bench        16 of 16 items passed, 43 s
   PASS  slack        39 of 39 items passed, 175 s
   PASS  clocks       16 of 16 items passed, 288 s
   PASS  frozen       4 of 4 items passed, 291 s
   PASS  gatesim      24 of 24 items passed, 540 s
   PASS  mutants      2 of 2 items passed, 540 s
   PASS  power        4 of 4 items passed, 764 s
   PASS  ir           2 of 2 items passed, 1045 s
   PASS  lvs          11 of 11 items passed, 1226 s
   PASS  drc          3 of 3 items passed, 3539 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS efov: 30 passed; not applicable: rebuilt, levels, faults, record

(Lines of the report; the other 19 checks passed as well: ``design``,
``placement``, ``size``, ``structure``, ``antenna``, ``parasitics``,
``electrical``, ``grid``, ``corners``, ``crossings``, ``equiv``,
``macros``, ``coverage``, ``constrained``, ``exceptions``, ``sdc``,
``routing`` and ``rtl``.)

Every check passed in both modes at every corner: setup +0.432 ns at the
slow corner (``u_warp.u_blend.g_capture[1].word[11]`` to
``u_warp.u_blend.result_mixed[15]``), hold +0.040 ns at the fast corner,
no pin over the slew limit (worst ``channel1_repeater_2/A`` at 0.847 ns
against 0.9 ns), capacitance or fanout, the register clock-pin slew at the
typical corner (44.0 ps against 150 ps), the port windows (``clk`` 0.221
ns at the slow corner against 0.5 ns), antenna, routing, grid, IR drop
0.08% (1.00 mV on ``VDD``), DRC with the kit's extra rules (862 rules),
LVS, equivalence of the routed netlist with the synthesis, crossings, gate
simulation, the bench (12 runs, ``frame_cycles`` 30,229), coverage (99.8%
of lines and 99.3% of branches), mutants (27 of 30, and 19 of 20 in
control logic), the lock, ``[frozen]`` (ports, pin order, pins and
outline as release 1.3's) and the goals: ``power_mw`` 31.379 mW against
at most 42.0 mW, ``die_area_um2`` and ``bench_frame_cycles``.
``signoff/pending`` is empty. The ``record`` item wrote release 3.0's
figures into the ``efov`` rows of ``runs/signoff.csv``, committed before
the release run.

``signoff run signoff/efov.toml --release`` on the same database::

   PASS  frozen       4 of 4 items passed, 310 s
   PASS  lvs          11 of 11 items passed, 1228 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS efov: 31 passed; not applicable: rebuilt, levels, faults

Its DRC left out the kit's extra rules (590 rules), as a release run of
over 10,000 cells does; the run above passed them. Release 3.0 is signed
off.

The ten macros stand where release 2.0's stand: their lines in
``build/eco/final.def`` (name, master, origin, orientation) are the same
as in release 2.0's database as the release 2.1 run rebuilt it, as is the
die area.

Base digest
-----------

With no digest committed, ``make signoff`` wrote
``signoff/efov_release30.digest`` from ``build/eco``::

   base_digest: 34 layers, 260541 components in 2683 bins written to signoff/efov_release30.digest

It is committed as a generated file that names this run. ``make signoff``
now compares each rebuild with it (``make check-base``), at the eight
threads of this run.

Own checks
----------

Every own check passed on ``build/eco``:

.. list-table:: Own checks, release 3.0 run
   :header-rows: 1

   * - check
     - result
   * - SDC grade, each mode's SDC and the flow's
     - PASS
   * - four-state reset simulation
     - PASS, 2,983 samples, no unknown output
   * - utilization
     - 51.9% at the floorplan, 56.0% routed, 63,987 cells
   * - trunk rule
     - 100.00% of 172,637.4 um on the rule (929 trunk nets), 2,243.3 um of it pin access
   * - TopMetal2
     - 0 shapes
   * - clock tree, every corner and mode
     - PASS; slow: 8,899 ``clk`` sinks, insertion 2.088 to 2.615 ns, skew 0.527 ns, worst clock slew 0.219 ns; typical: skew 0.335 ns; fast: skew 0.241 ns; 138 gates, 0 not one level above a leaf buffer, 0 nets over 8 loads; ``reg_clk`` skew 0.032 ns
   * - scan chains and scan flush
     - PASS, 8 chains, every clock gate on ``scan_en``, flushed without a wrong bit
   * - idle power
     - PASS, 4.5% (1.2584 against 27.9226 mW)
   * - interface
     - PASS, size 2,949.600 x 1,950.480 um and 219 pins as in release 1.3's abstract
   * - spares
     - PASS, 59 groups, 968 cells, 1.37% of the standard-cell area, worst reach 212.1 um; 2,540 spare pins, none without an access point; 742 open spare pins with a kept landing

The run's own idle-power check applied the specification's bound of 15%
of busy. Release 3.0's target of at most 3.5 mW for the standard cells
idle joined the check after the run (``scripts/checks/idle_power.tcl``,
commit ``f00835e``), and the check with both bounds was run
again with ``make check-idle-power CHECK_RUN=... CHECK_OUT=...`` on this
run's database and on release 2.1's (the release 2.1 run's ECO 2
database)::

   idle_power: idle 1.2584 mW over 200000 ns, busy 27.9226 mW over 2484532 ns, 4.5% (limit 15%), idle at most 3.5 mW
   idle_power: PASS

   idle_power: idle 4.1444 mW over 200000 ns, busy 45.3634 mW over 2484532 ns, 9.1% (limit 15%), idle at most 3.5 mW
   idle_power: FAIL idle 4.1444 mW, over 3.5 mW

The second is the check seen failing on a layout that keeps the 15%
bound and misses the 3.5 mW target.

Targets against release 2.0
---------------------------

.. list-table::
   :header-rows: 1

   * - target
     - release 2.0 (``c229d7e``)
     - release 3.0 (``eaae67c``)
     - from
   * - busy power, ``power_mw`` (goal at most 42.0 mW)
     - 48.77 mW
     - 31.379 mW
     - sign-off
   * - idle standard-cell power (at most 3.5 mW and 15% of busy)
     - 4.13 mW, 9.1% of 45.35 mW
     - 1.258 mW, 4.5% of 27.923 mW
     - own idle-power check
   * - average standard-cell power at 250 frames a second
     - 7.26 mW (release 2.1's breakdown, release 2.0's layout)
     - 3.27 mW
     - power breakdown
   * - clock-gating share, register clock-pin cycles removed in the busy window
     - 56.0% (release 2.1's RTL)
     - 77.9%
     - RTL activity of the workload
   * - ``frame_cycles``
     - 30,229
     - 30,229
     - sign-off bench
   * - cells placed, synthesized
     - 68,987, 108,011
     - 63,987, 98,583
     - own utilization check, sign-off
   * - standard-cell area
     - 1,224,161 um2 (sign-off)
     - 1,168,434 um2 (sign-off), 1,164,689 um2 (own)
     - sign-off, own utilization check
   * - clock gates
     - 11 (8 unit, 3 leaf)
     - 138 (8 unit, 130 leaf)
     - own clock-tree check
   * - setup, slow corner
     - +0.261 ns
     - +0.432 ns
     - sign-off
   * - hold
     - +0.044 ns
     - +0.040 ns
     - sign-off
   * - data transition (0.9 ns)
     - worst 0.840 ns
     - worst 0.847 ns
     - sign-off
   * - clock transition (0.4 ns)
     - 0.183 ns
     - 0.219 ns
     - own clock-tree check
   * - skew and insertion, slow (0.6 ns, 3.0 ns)
     - 0.525 ns, 2.463 ns
     - 0.527 ns, 2.615 ns
     - own clock-tree check
   * - trunk rule (100%)
     - 100.00% of 159,617.9 um
     - 100.00% of 172,637.4 um
     - own trunk check
   * - static IR drop (2% a rail)
     - 0.10% (1.25 mV)
     - 0.08% (1.00 mV)
     - sign-off
   * - utilization, floorplan and routed
     - 52.5%, 57.0%
     - 51.9%, 56.0%
     - own utilization check
   * - wire length
     - 5,562,831 um
     - 5,438,320 um
     - sign-off
   * - TopMetal2
     - 0 shapes
     - 0 shapes
     - own TopMetal2 check
   * - pins and outline
     - 219 pins, release 1.3's
     - 219 pins, release 1.3's
     - sign-off ``[frozen]``, own interface check
   * - spares
     - 1.31%, 212.1 um
     - 1.37%, 212.1 um, every spare pin with an access point
     - own spare check

The release 2.0 column is release 2.0's release run (:doc:`release-2.0`),
and for the power figures that it did not record, the breakdown of release
2.1's database (:doc:`power_breakdown`), which keeps release 2.0's cells.
The gating shares come from ``make power-activity`` on each RTL; release
3.0's RTL is that of ``24cc2e7``, where the share was counted, and has not
changed since.

Power
-----

``make power-breakdown POWER_RUN=<this run>/build/eco`` (scripts of
``eaae67c``, three threads) on the release database, against release
2.1's (:doc:`power_breakdown`), typical corner, the workload's busy and
idle windows, 99.4% of the pins annotated:

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.1
     - release 3.0
   * - busy, with macros
     - 48.548 mW
     - 31.107 mW
   * - busy, standard cells
     - 45.365 mW
     - 27.923 mW
   * - idle, standard cells
     - 4.144 mW (9.1% of busy)
     - 1.258 mW (4.5% of busy)
   * - clock tree above the leaves, busy
     - 7.805 mW
     - 5.765 mW
   * - leaf nets and register clock pins, busy
     - 27.604 mW
     - 13.667 mW
   * - register data, busy
     - 5.060 mW
     - 4.121 mW
   * - logic, busy
     - 4.896 mW
     - 4.371 mW
   * - macros, busy
     - 3.184 mW
     - 3.184 mW
   * - ``u_search``, busy
     - 18.775 mW
     - 12.095 mW
   * - clock tree at the top (tree cells named at the top), busy and idle
     - 20.852 and 2.603 mW
     - 12.356 and 0.960 mW
   * - average of the standard cells at 250 frames a second
     - 7.26 mW
     - 3.27 mW

The average is (27.923 x 30,229 + 1.258 x 369,771) / 400,000 = 3.27 mW
(the breakdown prints 3.274 mW). Idle power now sits mostly in the
part of the clock network that no gate stops: the breakdown's branch
table puts 1.210 of the 1.264 mW idle (with macros) at the root, above
and beside the unit gates, with the register file's ``reg_clk`` tree
(0.152 mW in ``u_regs``) and the control unit's free-running registers
(0.133 mW in ``u_ctrl``) among it.

The register clock-pin cycles of the busy window, from ``make
power-activity`` on the RTL, fall from 3,931 to 1,967 a cycle: all gates
remove 77.9% of the free-running count where release 2.1's removed
56.0%.

Not run
-------

- The sign-off's ``faults`` and ``levels`` checks do not apply: no fault
  is listed, and no macro is a hardened block.
- The DRC of the ``--release`` run left out the kit's extra rules, which
  the ``make signoff`` run passed.
- The sign-off was not run on the rebuild below, which went only as far
  as the digest.

Rebuild
-------

``make check-base FLOW_THREADS=8`` in a clean checkout of ``c3b37fc``
(the digest committed), with an empty ``build``, beside the same lock,
ran the flow and the ECO round again from 12:55 to 14:34 and compared
the result with the committed digest::

   base_digest: PASS 34 layers and 260541 components as in signoff/efov_release30.digest

Every figure line of its log (``stage_timing:``, ``cts:``, ``route:``,
``eco:`` and the others) equals the release run's, and its
``build/eco/final.def`` is the release run's byte for byte.
