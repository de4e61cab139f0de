Runs
====

Each run that decided something has a record beside this table. Figures
are at the slow corner unless a column says otherwise. WNS and TNS are
setup slack in ns, hold is the worst hold slack in ns, overflow is the
global router's, DRC is the detailed router's marker count, and area is
the standard-cell area in um2 without fill. ``signoff.csv`` holds the
main figures of the sign-off, as written by ``signoff run --record``: its
``efov`` rows are release 4.2's (:doc:`release-4.2`), and later runs are
compared with them. Its ``efov_eco2`` rows are release 2.1's ECO 2 level,
written by the release 2.1 run (:doc:`release-2.1`). Its ``efov_eco1``
rows are release 1.3's ECO level (:doc:`release-1.3`), which release 2.0
no longer has.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area
   * - trial synthesis, 3, 4 and 5 rows (:doc:`trial_synthesis`)
     - ``4517072``
     - synthesis
     -
     -
     -
     -
     -
     - 1,266,345 (3 rows)
   * - first placement (:doc:`placement`)
     - ``7fa31da``
     - detailed placement
     - +0.034
     - 0.000
     - not run
     - not run
     - not run
     - see record
   * - first clock tree and global route (:doc:`global_route`)
     - scripts as committed with this record
     - global route and repair
     - -0.618 (global-route parasitics)
     - -20.3
     - +0.050
     - 269
     - not run
     - see record
   * - first routed layout, experimental (:doc:`routed_experiment`)
     - scripts as committed with this record
     - finishing, with overflow carried into detailed routing
     - -0.65
     - -63.9
     - +0.05
     - carried
     - 127
     - 1,137,716
   * - first full sign-off run, experimental layout (:doc:`signoff_experimental`)
     - ``6ed8797``
     - sign-off, ``SIGNOFF FAIL``
     - -0.814
     - -1.717
     - -0.010
     - carried
     - 2 shorts
     - 1,139,147
   * - first clean route, revised floorplan (:doc:`revised_floorplan`)
     - ``ea21595``
     - sign-off, ``SIGNOFF FAIL``
     - -0.397
     - -13.0
     - -0.031
     - 0
     - 0
     - 1,139,137
   * - previous layout of record (:doc:`revised_floorplan`)
     - ``0c28511``
     - sign-off, see the README
     - -0.044
     - -0.288
     - -0.005
     - 0
     - 0
     - 1,138,763
   * - wire RC calibration (:doc:`rc_calibration`)
     - ``0c28511``
     - analysis of the layout of record
     -
     -
     -
     -
     -
     -
   * - channel placement, first trial (:doc:`channel_placement`)
     - scripts as committed with ``9783e28``, netlist of ``0c28511``
     - global route
     - -0.72 (after the tree)
     - -77.0
     - +0.10
     - 1
     - not run
     - see record
   * - channel placement, second trial (:doc:`channel_placement`)
     - netlist of ``9297853``
     - sign-off of timing, electrical and antenna
     - -0.018
     - -0.018
     - -0.021
     - 0
     - 0
     - 1,170,048
   * - ECO trials on the second channel trial (:doc:`closure`)
     - ``24c21d7`` and the working tree of ``445d058``
     - sign-off of timing, electrical, antenna and routing
     - -2.224, then -0.438
     - see record
     - +0.032, then +0.042
     - 0
     - 6 routing errors, then 0
     - see record
   * - first layout of the new netlist (:doc:`closure`)
     - ``d8bd6e6``
     - full sign-off, ``SIGNOFF FAIL``
     - +0.372
     - 0.000
     - -0.026
     - 0
     - 0
     - 1,182,031
   * - layout of record (:doc:`closure`)
     - ``ed20d13``
     - full sign-off; antenna, slack pass, electrical open
     - +0.397
     - 0.000
     - +0.007
     - 0
     - 0
     - 1,183,455
   * - ECO with strong drivers on the layout of record of ``ed20d13`` (:doc:`closure`)
     - ``9df9134``
     - sign-off of timing, electrical, antenna and routing
     - +0.377
     - 0.000
     - +0.032
     - 0
     - not run
     - see record
   * - release 1.0 (:doc:`release-1.0`, :doc:`closure`)
     - ``a4b0232``
     - clean ``make signoff``, ``SIGNOFF OPEN`` (electrical)
     - +0.161
     - 0.000
     - +0.018
     - 0
     - 0
     - 1,203,250
   * - ECO with strong drivers on the release 1.0 database (:doc:`closure`)
     - ``9df9134``
     - full sign-off, ``SIGNOFF OPEN`` (electrical, 1 pin)
     - +0.230
     - 0.000
     - +0.047
     - 0
     - 0
     - 1,203,700
   * - ECO with a margin on the release 1.0 database (:doc:`closure`)
     - ``628ed1a``
     - sign-off of timing, electrical, antenna and routing
     - +0.230
     - 0.000
     - +0.047
     - 0
     - not run
     - see record
   * - release 1.1 (:doc:`release-1.1`)
     - ``628ed1a``
     - clean ``make signoff`` with the ECO, ``SIGNOFF PASS``
     - +0.230
     - 0.000
     - +0.047
     - 0
     - 0
     - 1,203,876
   * - trunks routed alone first, trial on the global routes of release 1.1 (:doc:`trunk_rule`)
     - ``d4e19b8``
     - detailed route, trunk check 100%
     -
     -
     -
     - 0
     - 0
     - see record
   * - release 1.2, trunks routed alone first (:doc:`release-1.2`, :doc:`trunk_rule`)
     - ``28229c6``
     - clean ``make signoff`` with the ECO, ``SIGNOFF PASS``, every own check passed
     - +0.260
     - 0.000
     - +0.049
     - 0
     - 0
     - 1,202,990
   * - ECO 1 trial on a copy of release 1.2's database (:doc:`eco1_trial`)
     - ``df72cf0``
     - ECO stage to GDS, sign-off with ``[frozen]`` unlisted, ``SIGNOFF FAIL`` on ``frozen`` and ``record`` only
     - +0.260
     - 0.000
     - +0.049
     - not reported (incremental)
     - 0
     - 1,203,987
   * - release 1.3, ECO 1 on release 1.2 (:doc:`release-1.3`, :doc:`eco1`)
     - ``8ce0802``
     - ``make signoff``, ``SIGNOFF PASS`` at ``efov`` and ``efov_eco1``, ``--release`` pass at ``efov_eco1``, every own check passed on both databases
     - +0.260
     - 0.000
     - +0.049
     - not reported (incremental)
     - 0
     - 1,203,987
   * - release 2.0, first trial (:doc:`release-2.0-layout`, dev)
     - scripts of ``aeb11f0`` in a working checkout
     - finishing; the cells left in the macro columns moved beside them, ``scan_en`` cut in the flow's SDC
     - -0.558 (extracted)
     - see record
     - +0.031
     - 0 after 82 extra rounds, one trunk's width dropped
     - 0
     - see record
   * - release 2.0, candidate 1 (:doc:`release-2.0-layout`)
     - ``c977141``
     - detailed routing, stopped; the same placement, ``scan_en`` timed again
     - not kept
     - not kept
     - not kept
     - 0 after extra rounds, one trunk's width dropped
     - not run
     - see record
   * - release 2.0, candidate P (:doc:`release-2.0-layout`)
     - ``7cd772a``
     - global route and repair, stopped; cells moved beside the columns by their pins
     - +0.127 (global routes)
     - see record
     - -0.335 (global routes, fast)
     - 0 after 42 extra rounds
     - not run
     - see record
   * - release 2.0, candidate R (:doc:`release-2.0-layout`)
     - ``68d4e4f``
     - clean ``make signoff``, ``SIGNOFF FAIL`` on ``electrical`` (2 pins at 0.997 ns), ``frozen`` open; own clock-tree check failed on skew (0.625 ns)
     - +0.261
     - 0.000
     - +0.044
     - 0
     - 0
     - 1,224,159
   * - release 2.0, first release run (:doc:`release-2.0`)
     - ``f156581``
     - clean ``make signoff``, ``SIGNOFF OPEN`` on ``frozen`` alone (a ``tool:`` row), every own check passed
     - +0.129
     - 0.000
     - +0.044
     - 0
     - 0
     - 1,224,201
   * - placer overflow 0.05 and 0.02 (:doc:`release-2.0-layout`)
     - ``f156581``
     - detailed placement (0.05); global placement stopped, diverged (0.02)
     - +0.045 (0.05)
     - 0.000
     - +0.041
     - not run
     - not run
     - not read
   * - ECO round with buffers beside the driver over macros, on the release's flow database (:doc:`release-2.0`)
     - ``36d5668``
     - ECO round, ``signoff --only parasitics,slack,electrical,antenna,clocks,routing`` passed
     - +0.261
     - 0.000
     - +0.044
     - 0
     - 0
     - not read
   * - release 2.0, second release run (:doc:`release-2.0`)
     - ``36d5668``
     - clean ``make signoff``, ``SIGNOFF OPEN`` on ``frozen`` alone (a ``tool:`` row), every own check passed
     - +0.261
     - 0.000
     - +0.044
     - 0
     - 0
     - 1,224,161
   * - release 2.0 (:doc:`release-2.0`)
     - ``c229d7e``
     - clean ``make signoff``, base digest passed, ``SIGNOFF PASS``, every own check passed; ``--release`` ``SIGNOFF PASS``
     - +0.261
     - 0.000
     - +0.044
     - 0
     - 0
     - 1,224,161
   * - ECO 2 trial, first mapping (:doc:`eco2_trial`)
     - ``adc229d``
     - mapping onto 18 spares, ``equiv`` and ``crossings`` passed on the mapped database; route of the 37 changed nets stopped at 42 markers on spare pins under kept Metal2
     - not run
     - not run
     - not run
     - 0
     - 42
     - unchanged
   * - ECO 2 trial, second mapping (:doc:`eco2_trial`)
     - ``104ab72``
     - mapping without the 79 blocked spares stopped on a tapped net's slew estimate (0.933 ns)
     - not run
     - not run
     - not run
     - not run
     - not run
     - unchanged
   * - ECO 2 trial, third mapping, routes ``build/eco2-t4`` to ``build/eco2-t8`` (:doc:`eco2_trial`)
     - ``cfcdf4c``
     - 19 spares, 50 changed nets routed with no marker, no other net or cell changed; whole sign-off passed but its ``record`` item (no ``efov_eco2`` row yet); every own check passed
     - +0.261
     - 0.000
     - +0.044
     - 0
     - 0
     - unchanged
   * - release 2.1 (:doc:`release-2.1`)
     - ``bb08645``
     - clean ``make signoff``: release 2.0 rebuilt, base digest passed, ``SIGNOFF PASS efov``; ECO 2 mapped, routed with no marker, ``SIGNOFF PASS efov_eco2``, every own check on both databases passed, nine metal and via masks changed; ``--release`` ``SIGNOFF PASS`` (31 passed, record 20 of 20)
     - +0.261
     - 0.000
     - +0.044
     - 0
     - 0
     - 1,224,161 (release 2.0's cells)
   * - power breakdown of release 2.1 (:doc:`power_breakdown`)
     - ``2e36b30`` (scripts), release 2.1's database
     - power by unit and group on the routed netlist, register group load shares from the RTL
     - not run
     - not run
     - not run
     - not run
     - not run
     - release 2.1's
   * - trial tree with 130 leaf gates (:doc:`trial_tree`)
     - ``24cc2e7``
     - placement (four threads) and the tree stage; every own clock-tree, clock-pin slew and port-window check passed with placement estimates
     - +0.075 (placement estimates)
     - 0.000
     - +0.100
     - not run
     - not run
     - placement of 60,584 cells
   * - release 3.0, first release run (:doc:`release-3.0-first-run`)
     - ``24cc2e7``
     - clean ``make signoff``: every sign-off check passed but those that need the bench (its cases were not copied); run again with the cases, bench, coverage, mutants, gatesim, power (31.334 mW) and IR passed; own clock-tree check failed (skew 0.654 ns, one net at 0.472 ns) and spare check failed (two flops on ``reg_clk``), fixed in ``4fc5113``
     - +0.481
     - 0.000
     - +0.040
     - 0
     - 0
     - 1,163,043
   * - release 3.0 (:doc:`release-3.0`)
     - ``eaae67c``
     - clean ``make signoff``: ``SIGNOFF PASS efov`` (30 passed), every own check passed, base digest written (committed in ``33414db``); ``--release`` ``SIGNOFF PASS`` (31 passed, record 20 of 20); ``power_mw`` 31.379
     - +0.432
     - 0.000
     - +0.040
     - 0
     - 0
     - 1,168,434
   * - power breakdown of release 3.0 (:doc:`release-3.0`, Power)
     - ``eaae67c`` (scripts), release 3.0's database
     - power by unit and group on the routed netlist: busy 27.923 mW, idle 1.258 mW for the standard cells, 3.27 mW average at 250 frames a second
     - not run
     - not run
     - not run
     - not run
     - not run
     - release 3.0's
   * - rebuild of release 3.0 (:doc:`release-3.0`, Rebuild)
     - ``c3b37fc``
     - clean ``make check-base``: flow and ECO round, ``base_digest: PASS`` against ``signoff/efov_release30.digest``, ``final.def`` the release run's byte for byte; no sign-off
     - +0.432 (flow)
     - not run
     - +0.040 (flow)
     - 0
     - 0
     - release 3.0's
   * - release 4.0 trial with a capture flop a read-data bit (:doc:`release-4.0`, Trials)
     - ``1200ce3``
     - global route of the route stage: over 100 rounds of extra iterations, double width dropped on 15 trunk nets; the release attempt at the same commit stopped there by hand
     - +0.099 (placement)
     - 0.000
     - not run
     - 825 markers on the placed database
     - not run
     - not run
   * - release 4.0 trial with the compare in the channel (:doc:`release-4.0`, Trials)
     - ``cd8b022``
     - global route of the route stage: over 190 rounds, double width dropped on 8 trunk nets; stopped by hand, with the release attempt at the same commit
     - +0.111 (placement)
     - 0.000
     - not run
     - not settled
     - not run
     - not run
   * - release 4.0 trial with the compare at the mouth (:doc:`release-4.0`, Trials)
     - ``1271af2``
     - global route and repair: no overflow after 33 rounds, as release 3.0
     - +0.372 (global routes)
     - 0.000
     - +0.041 (global routes)
     - 0
     - not run
     - not run
   * - release 4.0 (:doc:`release-4.0`)
     - ``1271af2``, resumed at ``8f45f13`` and ``5100b61``
     - ``make signoff``: stopped once at the ECO round's hold guard and once on a testbench rule in ``gatesim``, then ``SIGNOFF PASS efov`` (30 passed), every own check passed, base digest written (committed in ``0dab2e9``); ``--release`` ``SIGNOFF PASS`` (31 passed, record 23 of 23); ``power_mw`` 31.094; self-test power 88.27 mW, IR 0.113%
     - +0.371
     - 0.000
     - +0.036
     - 0
     - 0
     - 1,225,858
   * - release 4.0, clean run (:doc:`release-4.0`, Clean run)
     - ``db82e14``
     - ``make signoff`` without a stop from an empty ``build``: base digest matched, ``SIGNOFF PASS efov`` (30 passed), every own check passed, the same figures recorded; ``--release`` ``SIGNOFF PASS`` (31 passed)
     - +0.371
     - 0.000
     - +0.036
     - 0
     - 0
     - 1,225,858
   * - release 4.1 trial with 1/16-pixel vectors (:doc:`release-4.1`, Sub-pixel estimate)
     - not committed
     - floorplan: 998,504 um2 of cells, 53.05% of the core against 52% +/- 1; stopped
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - release 4.1, first run (:doc:`release-4.1`)
     - ``e217aa5``
     - ECO round: stopped on ``EST-0104`` after the flow's GDS
     - +0.373 (flow's extraction)
     - 0.000
     - +0.019
     - 0
     - 0
     - not measured
   * - release 4.1, resumed (:doc:`release-4.1`)
     - ``5d68924``
     - sign-off: ``electrical`` failed on 12 pins of one reset net (1.062 ns); stopped
     - not recorded
     - not recorded
     - not recorded
     - 0
     - 0
     - not measured
   * - release 4.1 (:doc:`release-4.1`)
     - ``e217aa5``, resumed at ``5d68924``, ``74ed162`` and ``ddbf82f``
     - ``make signoff``: ``SIGNOFF PASS efov`` (30 passed), every own check passed, base digest written (committed in ``10877b7``); ``--release`` ``SIGNOFF PASS`` (31 passed, record 23 of 23); ``power_mw`` 30.076; self-test power 87.04 mW, IR 0.105%
     - +0.376
     - 0.000
     - +0.039
     - 0
     - 0
     - 1,233,115
   * - release 4.1, clean run (:doc:`release-4.1`)
     - ``ddbf82f``
     - ``make signoff`` from an empty ``build``, without a stop: the ECO round's ``final.def`` byte for byte the release run's, base digest matched; sign-off not ended when recorded
     - +0.376 (same database)
     - 0.000
     - +0.039
     - 0
     - 0
     - 1,233,115
   * - release 4.2 trial (:doc:`release-4.2`)
     - ``f4a2214`` with the route and ECO changes of ``49d76a7``
     - ECO round's GDS; strict antenna check: one gate at 200.6 in the flow's and the ECO round's GDS
     - +0.332 (stage timing)
     - not recorded
     - +0.038
     - 0
     - 0
     - not measured
   * - release 4.2, first run (:doc:`release-4.2`)
     - ``49d76a7``
     - ``make signoff``: ``SIGNOFF FAIL efov`` on ``electrical`` (``_152930_/Y`` 0.982 ns, ``eco_drive_3131258/A`` 1.021 ns); strict antenna check failed on the one gate at 200.6
     - +0.332
     - 0.000
     - +0.038
     - 0
     - 0
     - 1,256,663
   * - release 4.2 (:doc:`release-4.2`)
     - ``e5b26c4``, resumed at ``222b2b8`` and ``0a7ad67``
     - ``make signoff``: ``SIGNOFF PASS efov`` (30 passed), every own check passed, base digest written (committed in ``59c3c0b``); ``--release`` ``SIGNOFF PASS`` (31 passed, record 23 of 23); ``power_mw`` 30.096; self-test power 87.12 mW, IR 0.105%; the area holds 5,041 antenna diodes (5.44 um2 each)
     - +0.332
     - 0.000
     - +0.039
     - 0
     - 0
     - 1,256,837
   * - release 4.2, clean run (:doc:`release-4.2`, Clean run)
     - ``5448c39``
     - ``make signoff`` without a stop from an empty ``build``: base digest matched, ``SIGNOFF PASS efov`` (30 passed), every own check passed, the same figures recorded; ``--release`` ``SIGNOFF PASS`` (31 passed, record 23 of 23)
     - +0.332
     - 0.000
     - +0.039
     - 0
     - 0
     - 1,256,837
   * - release 4.1, rebuild for the strict antenna check (:doc:`release-4.2`, Release 4.1's GDS in the strict check)
     - ``f4a2214``
     - clean ``make check-base``: base digest matched; strict antenna check on its GDS: FAIL, one gate inside ``u_mosaic_store.u_bank1.u_macro`` at 233.0 from Metal2 up; no sign-off
     - not run
     - not run
     - not run
     - not recorded
     - not recorded
     - not measured
