ECO 1
=====

ECO 1 is the change of release 1.3: ``IRQ_ENABLE`` and the fit-failure
interrupt, made on release 1.2's final database. This is the record of the
ECO stage of the release run (:doc:`release-1.3`), which built release
1.2's database (``build/eco``) and then the ECO on it (``build/eco1``),
with the scripts of commit ``8ce0802`` at eight threads. Its databases
are byte for byte those of the trial (:doc:`eco1_trial`): the cone stage's
database and the final DEF have the same checksums, and the rebuilt
``build/eco/final.def`` has that of release 1.2.

Cones and routing
-----------------

::

   eco1_cones: 8 registers, 153 cone cells, 80 boundary nets
   eco1: 4 scan flops ahead of u_regs.irq_status[0] in its chain
   eco1: u_regs.irq_status\[2\] on leaf clknet_leaf_23_clk_free_logic_0, 8 sinks, 12 buffers from clk
   eco1: u_regs.irq_enable\[0\] on leaf clknet_leaf_23_clk_free_logic_0, 8 sinks, 12 buffers from clk
   eco1: u_regs.irq_enable\[1\] on leaf clknet_leaf_23_clk_free_logic_0, 8 sinks, 12 buffers from clk
   eco1: u_regs.irq_enable\[2\] on leaf clknet_leaf_21_clk_free_logic_0, 5 sinks, 12 buffers from clk
   eco1: 64 cells swept, 3 fanout buffers added
   eco1: 160 new cells legalized, the farthest moved 25.776 um
   eco1: 160 new cells, 64 removed, 321 nets rewired
   eco1: 622 trunk nets held
   route: eco1 antenna round 0, 1 diodes
   route: eco1 antenna round 1, 0 diodes
   eco1: 622 trunk nets unchanged

The new cells stand between ``u_regs`` and the bridge's read register near
the south edge, in the picture below (``runs/eco1.png``, drawn by
``flow/eco1_image.py`` from ``build/eco1/final.def`` against
``build/eco/final.def``, Metal2 to Metal5 shown). Each cell that the final
database has and release 1.2's lacks is marked red, fill aside: the 160
cells of the cone stage, its antenna diode and the repair round's two
strong drivers. The marked cell at the top left is one of these drivers
(``eco_drive_127804`` at (601.9, 676.6) um), on a net of release 1.2 near
the west macro column that the sign-off's extraction of the cone stage's
database read at over 95% of the slew limit.

.. image:: eco1.png

The release's repair round and finishing::

   eco: at start slew 6 capacitance 0 setup -0.42740967530527524 hold 0.04929889969123587
   eco: 3 nets over 95% of the slew limit or over the capacitance limit, 2 get a strong driver, 1 a stronger one
   eco: after round 1 slew 0 capacitance 0 setup -0.42740967530527524 hold 0.04929889969123587
   eco: 3 cells new or resized, 6 nets rewired
   eco: 622 trunk nets unchanged, 0 of 1666 leaf nets rerouted and checked
   gds: 267 cells written to build/eco1/final.gds

The round's setup figure is the flow constraints' path from ``test_mode``
to ``scan_out[7]``, which no mode of the sign-off times. The stage's own
print in the sign-off's modes::

   eco1_timing: final func fast_1p32V_m40C setup 3.103 hold 0.049
   eco1_timing: final func slow_1p08V_125C setup 0.260 hold 0.251
   eco1_timing: final shift fast_1p32V_m40C setup 7.522 hold 0.049
   eco1_timing: final shift slow_1p08V_125C setup 3.845 hold 0.251

Before and after
----------------

The sign-off figures of level ``efov_eco1`` on ``build/eco1`` against
those of level ``efov`` on ``build/eco``, both from the release run, each
on its own extraction:

.. list-table:: Release 1.3 against release 1.2, sign-off figures of the release run
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.3
   * - setup, ``func``, slow
     - +0.260 ns
     - +0.260 ns
   * - setup, ``shift``, slow
     - +3.813 ns
     - +3.813 ns
   * - hold, worst of both modes and corners
     - +0.049 ns
     - +0.049 ns
   * - data slew, worst pin at the slow corner
     - 0.879 ns (``place22223/A``)
     - 0.853 ns (``place23741/A``)
   * - capacitance, worst pin
     - 23.41 fF of 64 (an SRAM output)
     - 23.41 fF of 64 (the same pin)
   * - fanout, worst pin
     - 8 of 8
     - 8 of 8
   * - clock slew at the registers, typical corner
     - 72.1 ps
     - 72.2 ps
   * - port skew, ``clk``, slow
     - 0.140 ns
     - 0.140 ns
   * - power, workload at the typical corner
     - 48.71 mW
     - 48.75 mW
   * - IR drop, worst rail
     - 0.10% (1.22 mV)
     - 0.10% (1.22 mV)
   * - registers
     - 8,879
     - 8,883
   * - placed cells, without fill
     - 68,076
     - 68,175
   * - cell area
     - 1,202,991 um2
     - 1,203,987 um2
   * - signal wire length
     - 5,472,765 um
     - 5,484,084 um

The worst data slew fell because the repair round gave the two nets that
the cone stage's extraction read near the limit a strong driver, and the
worst slew of release 1.2 was on one of them. The wire grew by 11.3 mm:
the read data cones take their inputs from every register that the
register port reads, across ``u_regs``.

The frozen check and goals of the sign-off (``[frozen]`` against
``build/eco/final.odb``, keeping ports, pin order, outline and placement)::

   PASS  frozen       5 of 5 items passed, 273 s
           note: placement: frozen.except allows 64 changes
   PASS  goals        8 of 8 items passed, 0 s

with ``cells_added`` 162 (at most 170), ``cells_removed`` 64 (at most 64),
``cells_resized`` 1 (at most 2), ``cells_moved`` 0 (at most 0) and
``nets_rerouted`` 545 (at most 580), the figures of the trial. No
exception of ``frozen.except`` went unused.

Not covered here: the equivalence proof covers the function with
``scan_en`` and ``test_mode`` at 0, so the new flops' scan path rests on
the own scan flush simulation (chain 2, 1,263 flops, no wrong bit).
