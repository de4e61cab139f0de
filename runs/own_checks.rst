Own checks on bad inputs
========================

Each of the project's own checks was run through its make target on a copy
of the experimental routed layout of :doc:`routed_experiment`, once as
copied and once with one realistic fault put into the copy. The copies and
the changed files are in ``build/negative/CHECK/good`` and
``build/negative/CHECK/bad``. Every command was run from the top of the
checkout with at most four threads. Every check failed on its bad input.
The TopMetal2 check failed only through its count of drawn shapes, and its
TM2.bR measurement missed the fault until the script was fixed (see
below).

.. list-table::
   :header-rows: 1
   :widths: 12 28 30 30

   * - check
     - bad input
     - command
     - line it printed
   * - ``check-floorplan``
     - ``u_frame_store.u_bank2.u_macro`` moved 40 um east, off the west
       column, in a copy of ``place.odb``
     - ``make check-floorplan FLOW_OUT=build/negative/floorplan/bad
       FLOW_THREADS=4``
     - ``FAIL: u_frame_store.u_bank2.u_macro stands 40.00 um off the west
       core edge``
   * - ``check-floorplan``
     - ``in_valid`` moved to the east edge at the same height
     - the same, with ``CHECK_DB=build/negative/floorplan/bad/place_pin.odb``
     - ``FAIL: port in_valid is on the east edge, not the west``
   * - ``check-clock-tree``
     - ``clk_trunk_0_buffer``, which drives the 959 um trunk from the clock
       pin to the root, resized from ``sg13g2_buf_16`` to ``sg13g2_buf_1``
     - ``make check-clock-tree CHECK_RUN=build/negative/clock_tree/bad``
     - ``clock_tree: slow func FAIL 3 tree pins over 0.4 ns`` (worst
       0.910 ns at ``clk_root_1_buffer/A``, the typical corner fails too)
   * - ``check-clock-tree``
     - leaf buffer ``clkbuf_leaf_10_u_cg_search_logic_2`` replaced by
       ``sg13g2_dlygate4sd3_1``
     - the same, with ``CHECK_RUN=build/negative/clock_tree/bad_skew``
     - ``clock_tree: slow func FAIL clk skew 1.160 ns over 0.6`` (typical
       0.738 ns, fast 0.500 ns passes)
   * - ``check-trunk-rule``
     - the longest Metal4 run of ``clk_free_drive`` (407.4 um) drawn at
       single width
     - ``make check-trunk-rule CHECK_RUN=build/negative/trunk_rule/bad``
     - ``trunk_rule:   clk_free_drive has 407.6 um off the trunk layers or
       under double width`` and ``trunk_rule: FAIL 191 trunk nets miss the
       rule``
   * - ``check-trunk-rule``
     - the same run moved to Metal3
     - the same, with ``CHECK_RUN=build/negative/trunk_rule/bad_metal3``
     - the same two lines
   * - ``check-topmetal2``
     - two TopMetal2 straps, 10 um wide and 300 um long, 3 um apart, drawn
       into a copy of ``final.gds``
     - ``make check-topmetal2 CHECK_RUN=build/negative/topmetal2/bad``
     - ``topmetal2: FAIL 2 shapes drawn on TopMetal2, which belongs to the
       chip, 2 TM2.bR violations``
   * - ``check-idle-power``
     - the eight unit and store gates (``u_cg_*``) given ``.GATE(1'b1)`` in
       a copy of ``final.v``, so only the leaf gates act in the idle window
     - ``make check-idle-power CHECK_RUN=build/negative/idle_power/bad
       FLOW_THREADS=2``
     - ``idle_power: idle 78.4192 mW over 200000 ns, busy 82.1365 mW over
       2481932 ns, 95.5% (limit 15%)`` and ``idle_power: FAIL``
   * - ``check-utilization``
     - floorplan copy initialized again with its core grown by 15% in each
       direction
     - ``make check-utilization CHECK_RUN=build/negative/utilization/bad``
     - ``utilization: FAIL floorplan utilization 39.3%, target 52%``
   * - ``check-sdc-grade``
     - copy of ``efov_func.sdc`` that sources a copy of ``efov_grade.sdc``
       without ``set_timing_derate -late 1.092 -cell_delay``
     - ``sta -no_init -exit scripts/checks/sdc_grade.tcl`` with
       ``CHECK_SDC=build/negative/sdc_grade/bad/derate/efov_func.sdc``
     - ``sdc_grade: ... sets no late/cell_delay derate`` and ``sdc_grade:
       FAIL ..., 2 misses``
   * - ``check-sdc-grade``
     - the same with ``set_max_transition 0.4 -clock_path [all_clocks]``
       removed instead
     - the same, with ``bad/transition``
     - ``sdc_grade: ...: clock clk has no clock-path transition limit of
       0.4`` (and ``reg_clk``), ``FAIL ..., 3 misses``
   * - ``check-sdc-grade``
     - copy of ``efov_func.sdc`` that sources the project's grade file and
       then sets ``set_timing_derate -late 1.05 -cell_delay``
     - the same, with ``bad/override``
     - ``sdc_grade: ...: late/cell_delay derate 1.0500, the grade asks for
       1.0920`` and ``FAIL ..., 1 misses``
   * - ``check-scan-flush`` (chains)
     - ``SCE`` of ``u_cg_warp.u_cell`` moved from its ``scan_en`` buffer to
       a tie-low net in a copy of ``final.odb``
     - ``make check-scan-flush CHECK_RUN=build/negative/scan_chains/bad
       FLOW_THREADS=4``
     - ``scan_chains: clock gate u_cg_warp.u_cell has its SCE driven by
       _191608__1416/L_LO, not by scan_en`` and ``scan_chains: FAIL 1
       misses``
   * - ``check-scan-flush`` (flush)
     - chain 2 cut at flop ``_191606_`` (``u_fit.state[1]``), whose ``SCD``
       is tied to ``1'b0`` in a copy of ``final.v``
     - ``make check-scan-flush CHECK_RUN=build/negative/scan_flush/bad
       FLOW_THREADS=4``
     - ``scan_flush: chain 2, 1237 flops, 259 bits out, 123 wrong`` and
       ``scan_flush: FAIL``
   * - ``check-four-state``
     - copy of ``efov_regs.sv`` in which ``irq`` is left out of the reset
       branch
     - ``make check-four-state CHECK_RUN=build/negative/four_state/bad
       DESIGN_JSON=build/negative/four_state/bad/design.json``
     - ``four_state: irq is x at 170.0 ns`` (six samples) and
       ``four_state: FAIL``

The edits, run in the folder of each check::

   # floorplan, bad/place.odb and bad/place_pin.odb (openroad, one session each)
   read_db good/place.odb
   set macro [[ord::get_db_block] findInst u_frame_store.u_bank2.u_macro]
   lassign [$macro getLocation] x y
   $macro setPlacementStatus PLACED
   $macro setLocation [expr {$x + 40000}] $y
   $macro setPlacementStatus FIRM
   write_db bad/place.odb

   read_db good/place.odb
   place_pin -pin_name in_valid -layer Metal3 -location {2909.40 692.16} -pin_size {0.72 0.20}
   write_db bad/place_pin.odb

   # clock tree, bad/final.odb (bad_skew: clkbuf_leaf_10_u_cg_search_logic_2, sg13g2_dlygate4sd3_1)
   read_db good/final.odb
   [[ord::get_db_block] findInst clk_trunk_0_buffer] swapMaster [[ord::get_db] findMaster sg13g2_buf_1]
   write_db bad/final.odb

   # utilization, bad/floorplan.odb
   read_db good/floorplan.odb
   initialize_floorplan -site CoreSite -die_area {0 0 3346.20 2243.10} -core_area {10.08 11.34 3336.12 2231.76}
   write_db bad/floorplan.odb

   # scan chains, bad/final.odb: the first sg13g2_tielo's L_LO net
   set sce [[[ord::get_db_block] findInst u_cg_warp.u_cell] findITerm SCE]
   $sce disconnect
   $sce connect $low

   # topmetal2 ($PYTHON_EXE)
   layout = db.Layout(); layout.read("good/final.gds")
   for x in (1000.0, 1013.0):
       layout.top_cell().shapes(layout.layer(134, 0)).insert(db.DBox(x, 800.0, x + 10.0, 1100.0))
   layout.write("bad/final.gds")

   # scan flush and idle power
   awk '/^ sg13g2_sdfrbpq_1 _191606_ /{flop=1} flop && /\.SCD\(/{sub(/\.SCD\(.*\),$/, ".SCD(1'"'"'b0),")} flop && /\);$/{flop=0} {print}' good/final.v > bad/final.v
   awk '/^ sg13g2_slgcp_1 \\u_cg_[a-z]+\.u_cell /{gate=1} gate && /\.GATE\(/{sub(/\.GATE\([^)]*\)/, ".GATE(1'"'"'b1)")} gate && /\);$/{gate=0} {print}' good/final.v > bad/final.v

   # sdc grade
   sed -i '/^set_timing_derate -late 1.092 -cell_delay$/d' bad/derate/efov_grade.sdc
   sed -i '/^set_max_transition 0.4 -clock_path \[all_clocks\]$/d' bad/transition/efov_grade.sdc
   sed -i -e 's|^set constraints_dir .*|set constraints_dir constraints|' \
     -e '/^source \[file join \$constraints_dir efov_grade.sdc\]$/a set_timing_derate -late 1.05 -cell_delay' bad/override/efov_func.sdc

   # four state
   sed "/^      irq <= 1'b0;$/d" rtl/efov_regs.sv > build/negative/four_state/bad/efov_regs.sv
   sed 's|"rtl/efov_regs.sv"|"build/negative/four_state/bad/efov_regs.sv"|' design.json > build/negative/four_state/bad/design.json

For the trunk rule, the wire of ``clk_free_drive`` was read with odb's
``dbWireDecoder`` (in ``openroad -python``) and written back with
``dbWireEncoder`` unchanged, except that the path of its longest Metal4 run
was started without its non-default rule, or on Metal3 with no rule. A shape
by shape comparison with the unmodified copy showed that only this run had
changed.

Unmodified copies
-----------------

.. list-table::
   :header-rows: 1

   * - check
     - unmodified copy
     - bad input
   * - ``check-floorplan``
     - 2 failures
     - 11 failures (macro), 3 failures (pin)
   * - ``check-clock-tree``, slow func
     - skew 0.468 ns, worst slew 0.284 ns, PASS
     - worst slew 0.910 ns, or skew 1.160 ns
   * - ``check-trunk-rule``
     - 190 nets, 97.91% on the rule
     - 191 nets, 97.52%
   * - ``check-topmetal2``
     - PASS
     - FAIL
   * - ``check-idle-power``
     - 9.4%, PASS
     - 95.5%
   * - ``check-utilization``
     - 52.1%, PASS
     - 39.3%
   * - ``check-sdc-grade``
     - PASS on the project's files, 0 misses on a copy redirected to the
       project's grade file
     - 1 to 3 misses
   * - ``check-scan-flush``
     - PASS, 0 wrong bits on every chain
     - FAIL
   * - ``check-four-state``
     - 2983 samples, 0 unknown outputs, PASS
     - 6 unknown outputs

The floorplan check fails on the unmodified copy with ``channel of
u_mosaic_store.u_bank0 is 120.00 um, not about 180.0`` and the same line for
``u_mosaic_store.u_bank2``. The check asks for the 180 um mosaic channels of
the revised floorplan, and this layout has 120 um. The trunk rule fails
on the unmodified copy with 190 nets, not the 24 nets (99.49%) first given in
the layout's record. That figure was printed with the earlier pin-access test
of ``scripts/checks/trunk_rule.tcl``, which counted every piece of wire that
came within 3 um of a pin as pin access (74,930.6 um of the trunk). The
present test counts only wiring that stays within 3 um of a pin (1,923.0
um).

Fix to the TopMetal2 check
--------------------------

Before the fix, the bad GDS failed only because shapes were drawn on
TopMetal2. The TM2.bR measurement printed ``topmetal2: TM2.bR 0 wide
parallel runs within 50 um, smallest spacing none, 0 under 5 um`` for two
10 um straps 3 um apart over 300 um. ``Region.separation_check`` between the
merged metal and its wide part ran with shielding on. It then finds no pair
between two wide lines, because each of them is in both regions. Shielding
is now turned off in ``scripts/checks/topmetal2.py``. The same input then
gives ``TM2.bR 2 wide parallel runs within 50 um, smallest spacing 3.000 um,
2 under 5 um``, and the unmodified copy still passes. The same straps 6 um
apart give ``smallest spacing 6.000 um, 0 under 5 um``. Each gap is counted
once from each side, so one gap reports two violations.

Not shown
---------

The make target of the SDC grade check always reads the three files in
``constraints/`` and offers no variable for another SDC. The bad SDC copies
were therefore given to ``scripts/checks/sdc_grade.tcl`` directly, with the
environment of the target (``CHECK_NETLIST`` set to the copy of
``synth.v``). A copy of the mode file outside ``constraints/`` always adds
the miss ``does not source constraints/efov_grade.sdc``. The override row
avoids that miss and fails on the derate alone. The make target itself was
run on the unmodified ``synth.v`` copy and passed on all three modes.

The insertion-delay limit of the clock tree check was not exceeded on its
own. The weak trunk buffer raised the latest insertion to 2.884 ns and the
delay cell to 2.758 ns, both under 3.0 ns. The skew line shows that the
check reads the same arrivals that the insertion limit is held to.

The two idle power runs were made at the same time with
``FLOW_THREADS=2`` each, to stay within four threads. The workload run on
the bad netlist still ended with ``BENCH PASS``, with ``frame_cycles``
30,200 against 30,195.

Trunk route stage
-----------------

``flow/trunk_route.tcl`` fails when a trunk net has no wire or a wire
segment off Metal4 and Metal5 (``wire_off_layers`` in
``flow/held_nets.tcl``). Its bad input is a real one: the
``trunk_route.odb`` of the clean run of commit ``8801ee7``, whose trunks
were routed on Metal2 to Metal5 (:doc:`trunk_rule`), copied to
``build/negative/trunk_route/bad.odb``. A short session read it, sourced
``flow/held_nets.tcl`` and called the procedure on the nets with the
trunk rule, as the stage does::

   read_db build/negative/trunk_route/bad.odb
   set trunks {}
   foreach net [[ord::get_db_block] getNets] {
     if {![$net isSpecial] && [$net getNonDefaultRule] ne "NULL"} { lappend trunks $net }
   }
   set off [wire_off_layers $trunks {Metal4 Metal5}]

It named 475 of the 622 trunks, the first
``u_cg_kernel_channel2_0_delay_0``. On the trunk pass of release 1.2
(:doc:`release-1.2`) the stage ran to its end, so the procedure named
none there.

ECO 1 clock check
-----------------

The ECO 1 stage (``flow/eco1.tcl``) fails when a new flop's clock net
does not lead back to the port ``clk`` through buffers alone, or has more
than eight sinks. ``ECO1_CLOCK_LEAF`` puts the first new flop on a leaf
net of the stage's choosing, and was set to a leaf behind the fit's unit
gate, with six sinks before the change, in a run on a copy of the release
1.2 database (``build/negative/eco1_clock``)::

   ECO1_CLOCK_LEAF=clknet_leaf_20_u_cg_fit_logic_0 ECO1_BASE=build/eco \
     FLOW_OUT=build/negative/eco1_clock openroad -exit -no_init flow/eco1.tcl

The stage stopped before it swept, placed or routed anything::

   Error: eco1.tcl, 397 eco1: u_regs.irq_status\[2\] clocked by clknet_leaf_20_u_cg_fit_logic_0, from port 'clk' through 1 clock gates with 7 sinks

Without the variable the stage puts the four new flops on two leaves of
the ungated branch that clocks ``irq_status`` and runs to its end
(:doc:`eco1_trial`).

Release 2.0 checks
------------------

The checks that release 2.0 adds, and the spare exemptions of the two scan
checks, were each run once on a bad input. The spare check ran on
release 1.3's routed database with spares placed by a scratch script, and
on copies of it with one fault each, the unchanged copy as reference; the
scan checks ran on a database with the flow's spares after global
placement and after the clock tree, and on copies with one spare flop
renamed; the interface check ran on release 1.3's abstract and on edited
copies. Every command was run from the top of the checkout with at most
four threads.

.. list-table::
   :header-rows: 1
   :widths: 16 34 50

   * - check
     - bad input
     - line it printed
   * - ``check-spares``
     - a spare gate input left unconnected
     - ``spares: spare_i05_nand2/A is unconnected``
   * - ``check-spares``
     - a spare moved by one site
     - ``spares: spare_i05_inv_0 moved from (660.000, 374.220) to (660.480, 374.220)``
   * - ``check-spares``
     - a spare's status set to PLACED
     - ``spare_i05_buf4 is PLACED, not fixed``
   * - ``check-spares``
     - an island without its XOR/XNOR gate
     - ``i05 holds 0 xor2, needs 1``
   * - ``check-spares``
     - the channel group of the upper frame pair removed
     - ``channel group c2 is missing``
   * - ``check-spares``
     - one tie driving all 24 inputs of an island
     - ``tie net spare_i05_lo_0 drives 24 pins, over 8``
   * - ``check-spares``
     - a spare output given a load
     - ``spare_i05_nand2/Y is not open: scratch_out reaches 1 other pin``
   * - ``check-spares``
     - a spare flop's scan data taken from a flop
     - ``spare_i05_flop_0/SCD is fed from u_core_reset.stage1/Q``
   * - ``check-spares``
     - a spare flop clocked from a ``reg_clk`` leaf
     - ``...CLK is on clknet_4_14__leaf_reg_clk, which does not trace back to clk``
   * - ``check-spares``
     - a spare flop's reset tied low
     - ``spare_i05_flop_0/RESET_B is on spare_i05_lo_2, not tied by sg13g2_tiehi of group i05``
   * - ``check-spares``
     - on a copy of the final database of the first release 2.0 run (commit ``f156581``): ``dont_touch`` taken off one spare gate and one tie net, and put on one spare flop
     - ``spares: tie net spare_i06_lo_2 of spare_i06_tielo_2 is not dont_touch``, ``spare_i05_flop_0 is a dont_touch flop``, ``spare_i05_nand2 is not dont_touch``, ``spares: FAIL 3 misses (keep)``
   * - ``check-spares``
     - islands too far apart, and spare area over 2% (scratch layouts)
     - ``22 row points lie over 250 um from every island, worst 255.8 um at (49.9, 13.2)``; ``spare area 2.05% is outside 1% to 2%``
   * - ``check-floorplan``
     - one spare flop renamed out of the exempted names (``renamed_i05_flop_0``)
     - ``FAIL: 1 scan flops are in no chain``
   * - ``check-scan-flush`` (chain check)
     - the same rename on the clock-tree database
     - ``renamed_i05_flop_0/SCE is driven by spare_i05_tielo_2/L_LO``, ``scan_chains: FAIL 2 misses``
   * - ``check-interface``
     - ``in_data[0]`` moved 2 um along the west edge in a copy of release 1.3's abstract
     - ``interface: in_data[0] has {Metal3 0.000 685.660 0.720 685.860} in place of {Metal3 0.000 683.660 0.720 683.860}``, ``interface: FAIL 1 differences``
   * - ``check-interface``
     - the die 10.08 um taller; ``irq`` turned into an input
     - ``interface: size 2949.600 x 1960.560, reference 2949.600 x 1950.480``; ``interface: irq is INPUT SIGNAL, reference OUTPUT SIGNAL``
   * - ``make frozen-start`` read-back
     - the die line and one pin dropped from the written DEF (scratch copies of the script)
     - ``frozen_start: die xMax 0 written, 2949600 in the source ...``; ``frozen_start: pin shapes differ, 1 of the source's 294 missing and 0 added``
   * - ``ci_checks`` (modes ``func`` and ``shift``)
     - the function-mode SDC with the case analysis on ``scan_en`` and ``test_mode`` removed and input delays given to both
     - ``FAIL: func times 5 path groups from scan_en or test_mode, which the flow leaves untimed``

The same checks passed on the unchanged inputs: the spare check on the
clock-tree database of the flow's spares (54 islands, 1.32% of the cell
area at that stage, worst reach 212.1 um), the two scan checks with 108
spare flops exempted, the interface check on release 1.3's and release
1.2's abstracts, and ``ci_checks`` in all three modes on the global
placement database with the spares. The spare check with its ``dont_touch``
test passed on that database and in the release 2.0 run
(``spares: 860 spare gates and ties dont_touch``, ``spares: PASS``).

The unit tests of the four mutants that the block's testbench does not
show (``make unit-mutants``) were each seen failing on their mutant, made
by ``sed`` from the RTL file into the build folder, and pass on the RTL:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - mutant
     - line it printed
   * - ``efov_warp``: the start guard without ``!busy``
     - ``PASS busy mutant caught: ERROR case 1: done longer than one cycle``
   * - ``efov_ctrl``: the mosaic gate's enable held by ``frame_end`` stuck at 1
     - ``PASS mutant mosaic_gate caught: ERROR at cycle 1053: unit clocks run while idle: mosaic``
   * - ``efov_ctrl``: the search gate's enable without ``~first_frame``
     - ``PASS mutant search_gate caught: ERROR at cycle 5553: the search unit is clocked during a first frame``
   * - ``efov_warp_rows``: bit 2 of the x offset stuck at 0 in the clamp's nonzero test
     - ``PASS clamp mutant equivalent: Induction step proven: SUCCESS!`` (k-induction, closed at length 3)
   * - the same bit stuck in the y clamp, which no later clamp masks
     - ``PASS twin mutant not proved: Reached maximum number of time steps -> proof failed.``

The proof assumes the coefficients held from each start within the range
that ``efov_warp`` asserts, which the specification's angle limit keeps
them in, and it stops at the ports of ``efov_warp_rows`` where
``efov_warp`` reads them (row data only with ``row_valid``). The twin's
failure is an induction that does not close, not a counterexample trace.
The warp mutant's test is a rule of the unit (a start while a frame runs
is ignored, also in its last cycle); the sequencer never starts a busy
warp, so no port of the block shows it.

Release 2.0 start and base digest
---------------------------------

The ``[frozen]`` start of level ``efov`` is written by
``scripts/signoff/frozen_start.tcl`` from release 1.3's final database
(``build/eco1/final.odb`` of ``make signoff`` at ``8ce0802``). The script
reads the DEF back and compares its die, rows, pins and macros with the
source. On the start as written it printed::

   frozen_start: PASS 219 pins, 510 rows, 10 macros, die 2949600 x 1950480 in signoff/efov_release13.def

A copy with ``u_frame_store.u_bank2.u_macro`` moved up by 0.42 um was
given to the same read-back (``make frozen-verify
FROZEN_SOURCE=... FROZEN_VERIFY=build/frozen-bad/moved_macro.def``), which
exited 1::

   frozen_start: FAIL macros differ, 1 of the source's 10 missing and 1 added (first missing: u_frame_store.u_bank2.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist 49920 702440 R0 FIRM) (first added: u_frame_store.u_bank2.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist 49920 702860 R0 FIRM)

``signoff run signoff/efov.toml --only frozen -D run=build/eco`` on the
database of the ``36d5668`` release run, with this start, gave
``PASS frozen 4 of 4 items passed, 34 s``.

The base digest (``signoff/efov_release20.digest``) was written by ``make
base-digest`` from the same database: 34 GDS layers and 264,449 placed
components, fillers included, in 2,683 bins of one row by 184.35 um.
``make check-base`` passed on that database and on a copy of its GDS
written again by KLayout with every cell under another index
(``base_digest: PASS 34 layers and 264449 components``). On a scratch copy
with the filler ``FILLER_509_3209`` moved by one site in both the database
and the GDS it exited 1, naming the filler's nine layers and its bin, and
with the base's own component list on the machine
(``BASE_COMPONENTS=...``) the filler itself::

   base_digest: layer 1/0 differs: 265684 7bf1dd6073318705 in the base, 265684 50f54d3471c02c32 here
   ...
   base_digest: components differ at y 1939.14 to 1942.92 um, x 1474.80 to 1659.15 um: 48 de731fe3b4d3aa4a in the base, 48 da3f44f14e2febdb here
   base_digest: component FILLER_509_3209: FILLER_509_3209 sg13g2_fill_1 1590240 1939140 MX PLACED in the base, FILLER_509_3209 sg13g2_fill_1 1590720 1939140 MX PLACED here
   base_digest: FAIL 9 layers and 1 component bins differ from signoff/efov_release20.digest

The nine layers are those of ``sg13g2_fill_1`` (Activ, GatPoly, Cont,
Metal1 with its pin and text layers, NWell, pSD and the cell outline).
The committed digest holds bins rather than every component, so a clean
checkout without the base's own list names the bin and the components that
stand in it, not the one that moved.

ECO 2 checks
------------

The checks that ECO 2 adds were each run once on a bad input, on scratch
copies of release 2.0's database.

.. list-table::
   :header-rows: 1
   :widths: 20 35 45

   * - check
     - bad input
     - result
   * - ``check-spares`` and ``check-scan-flush`` with ``SPARE_USED``
     - a scratch ECO with two spare flops stitched into chain 3 and a spare ``nand2`` feeding one, checked without the list
     - ``spares: FAIL 15 misses (inputs, chains, outputs, keep)`` and ``scan_chains: FAIL 5 misses`` (chain 3 ends after 94 flops, 1,164 flops on no chain)
   * - the same
     - the list with one flop's clock net misstated
     - ``spares: FAIL 1 misses (list)``, ``scan_chains: FAIL 1 misses``
   * - ``check-spares``
     - the list with the ``nand2``'s B net misstated
     - ``spares: FAIL 1 misses (list)``
   * - the ECO 2 route stage's comparison
     - a copy with one unchanged net's wiring deleted and another's segment lengthened by 0.48 um
     - ``other nets differing 2``, both nets named in ``route_compare.txt``
   * - the same
     - a copy with one filler resized
     - ``cells resized 1``
   * - ``eco2-masks`` (``base_digest.py layers``)
     - the GDS with one filler moved
     - ``base_digest: FAIL 6 base layers differ from the base: 1/0 5/0 6/0 14/0 31/0 189/4``
   * - the sign-off's ``equiv`` on the mapped database
     - the read multiplexer's inputs swapped
     - ``FAIL equiv`` at ``u_regs.u_bridge.core_rdata[3]``
   * - the route stage's tap stops (``tests/eco2/taps_bad_input.tcl`` on the trial's scratch DEF, ``build/eco2-t8/route/mapped.def``)
     - a routed net with no new pin handed over as tapped, and a tapped net whose only segment lies on Metal1
     - ``eco2_taps: scan_en keeps its wiring but gained no pin`` and ``eco2_taps: no clear spot for a via on the segments of scan_en``
   * - testbench runs ``input_irq`` and ``input_irq_resets``
     - release 2.0's RTL, and eight mutants of a bit 3 written beside it (set whatever the enable, the new enable in the error's cycle, clear winning, ``irq`` from the old values, a set one cycle late, the enable reset to 1, read data reloaded after the access, bit 3 returned on a write)
     - every mutant failed ``input_irq``; release 2.0's RTL failed both runs (``IRQ_ENABLE`` read 0x7 for 0xF)

With the list, both checks passed on the scratch ECO (chain 3 at 1,260
flops in the flush), and release 2.0's database passed both without a
list with the release run's figures. ``eco2-masks`` on the synthetic route
change of the route stage's own test passed with nine metal and via
layers changed.

Not seen failing on a bad input: the route stage's check that a branch
reaches its pin on the layer above the tap, and the splice's stop on a net
of two or more pins without wiring.

Strict antenna check
--------------------

``check-antenna`` (``scripts/checks/antenna_gds.py``) runs a copy of the
kit's antenna deck, written at run time beside its report, in which a
diode or a driver protects a gate at a layer only where that layer's metal
and those below it join them. A metal ratio (``Ant.b``) up to 220 against
the kit's 200 may stand in this copy; the check prints such a marker as
standing and fails on any other. ``make antenna-cases``, which ``make ci``
runs, draws five layouts of one gate with
``scripts/checks/antenna_cases.py`` and runs the check on each. Each gate
has 0.15 um2 of gate area and a Metal2 line 0.3 um wide on its poly pad,
200 um long unless given. It printed:

.. code-block:: text

   antenna-cases: no_diode FAIL (wanted FAIL): antenna_gds: FAIL 6 markers in .../no_diode.gds (antenna_case), 0 more standing
   antenna-cases: diode_metal1 PASS (wanted PASS): antenna_gds: PASS .../diode_metal1.gds (antenna_case), no marker in 31 rules
   antenna-cases: diode_metal3 FAIL (wanted FAIL): antenna_gds: FAIL 6 markers in .../diode_metal3.gds (antenna_case), 0 more standing
   antenna-cases: ratio_210 PASS (wanted PASS): antenna_gds: PASS .../ratio_210.gds (antenna_case), 6 markers standing at a metal ratio up to 220, none above
   antenna-cases: ratio_230 FAIL (wanted FAIL): antenna_gds: FAIL 6 markers in .../ratio_230.gds (antenna_case), 0 more standing

The six markers of a case are ``Ant.b`` at Metal2 to TopMetal2, at a ratio
of 402.4 in ``no_diode`` and ``diode_metal3``, 210.4 in ``ratio_210`` (104
um) and 230.4 in ``ratio_230`` (114 um). The kit's own deck, run unchanged
with ``klayout -b -r`` on the first three layouts, found 6 markers in
``no_diode`` and none in ``diode_metal3``, whose diode only Metal3 joins to
the gate.

The cases require a verdict of the form ``FAIL N markers`` where they
want a failure, so that a run which fails for another reason (no report,
say) does not count as the failure wanted.
