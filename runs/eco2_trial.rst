ECO 2 trial
===========

ECO 2 (the input-error interrupt of release 2.1) was tried on a copy of
release 2.0's database, the ``36d5668`` release run's ``build/eco``, which
the ``c229d7e`` release run rebuilt byte for byte. The trial base is
``build/base20``, links to that database, its GDS and floorplan, and each
trial has its own output folder. Every command ran from the top of the
checkout, the mapping with two threads and the route with eight. The first
two mappings stopped before a routed database; the third, at ``cfcdf4c``,
was routed, signed off with ``--out`` of its own, and checked.

Mapping
-------

``make eco2-map ECO2_BASE=build/base20 ECO2_OUT=build/eco2-trial`` first
compared the base with the taped-out digest
(``base_digest: PASS 34 layers and 264449 components``), then compared the
patched synthesis with the released netlist::

   eco2_map: change: new registers u_regs.irq_status[3] and u_regs.irq_enable[3], next state changed at u_regs.irq and u_regs.u_bridge.core_rdata[3], 108 spare flops unused

The existing nets that already carry a needed term were found and proved
on all 16,384 states of the bridge's held address, write flag and data bit
and the input error: the write strobes of ``IRQ_STATUS`` and
``IRQ_ENABLE``, the decodes of 0x0C and 0x4C, write data bit 3 and the
input error. The read term is ORed in at ``_186497_/A1``, three cells
ahead of ``core_rdata[3]``'s D pin, where the pin at 1 at either address
gives D as ``access ? !access_write : Q``, so the bridge's load and write
qualification stays (review fault M1). The ``irq`` term is ORed in front
of the ``irq`` flop's D pin.

The change took 18 spares of islands ``i11`` and ``i19``: the two flops,
12 gates and inverters, and two ``buf_8`` repeaters on tapped nets. No
cell was added, removed, moved or resized, and 23 cells and nets had
``dont_touch`` cleared for the reconnection and set again. Both flops
stayed on their leaf ``clknet_leaf_37_clk_free_logic_0`` (2.405 ns at the
slow corner, 1.548 ns typical, 1.071 ns fast, inside a window of 1.893 to
2.508 ns at the slow corner that keeps 30 ps from the skew limit) and
joined chain 3 between ``u_regs.transform_x[14]`` and
``u_regs.transform_x[13]``, which grows from 1,258 to 1,260 flops. 37 nets
changed, 18 of them new.

On the mapped database, before any routing, ``signoff run
signoff/efov_eco2.toml -D run=build/eco2-trial/map -D stage=mapped -D
base=build/base20 --only equiv,crossings`` gave::

   PASS  equiv        6 of 6 items passed, 25 s
   PASS  crossings    8 of 8 items passed, 31 s

A copy with the read multiplexer's inputs swapped failed ``equiv`` at
``core_rdata[3]``. The own scan-chain check with the used-spare list passed
on the mapped database with chain 3 at 1,260 flops.

Routing
-------

The route stage held the 68,019 unchanged nets as special wiring in a
scratch session from the mapped DEF and routed the 37 changed nets. The
detailed router did not converge. A first run sat at 19 to 29 markers for
over an hour and was stopped. A run capped at 20 iterations ended with 42
markers, all on Metal2 (35 shorts, 7 spacing), for example::

   eco2_route: marker Metal Spacing on Metal2 at (1237.8200, 402.8600) - (1237.9550, 403.0000): net:eco2_irq_next_n net:net23303

Each short lies on a used spare's output pin (``i11`` ``inv_0/Y``,
``inv_1/Y``, ``mux2/X``, ``flop_0/Q``, ``flop_1/Q``, ``i19`` ``mux2/X``,
``inv_1/Y``) over which a held neighbour's Metal2 wire runs. Release 2.0
was routed with the spares' outputs open, so the router ran other nets
over them. A count on release 2.0's database, of the pins with no spot for
a Via1 landing pad on a Metal2 track that keeps the spacing to other nets'
Metal2, found 79 of 742 spare output pins and 1 of 1,464 input pins
blocked. Allowing Metal1 as well still left 17 markers. A metal-only change
cannot move the neighbours, so such a spare cannot be used.

Second mapping
--------------

The mapping now leaves out every spare with a signal pin other than the
clock that has no such landing, and keeps a gate and its output inverter
within 60 um of each other. On the same base (``build/eco2-trial2``) it
left out 79 spares::

   eco2_map: 79 spares left out for a pin that the base's Metal2 wiring covers

The reachable spares lie farther apart (islands ``i03``, ``i10``,
``i11``, ``i19``, ``i20`` and ``i23``), and the mapping then stopped on
the slew estimate of a tapped existing net::

   eco2_map: _032162_ over 0.77 ns slew, no repeater: 1 far loads of the mapping, no free spare buffer within 150 um of their branch
   Error: eco2_map.tcl, 1392 eco2_map: slew 0.933 ns on _032162_

``net26099`` and ``net26310`` were over the repeater threshold too. A
repeater reach of 250 um, the islands' own reach, was tried in a third
folder (``build/eco2-trial3``) and not kept: ``net26099`` took
``spare_i20_buf8`` 244.9 um from its branch, but ``_032162_`` and
``net26310`` still found no free buffer, since the buffers near the change
were taken or blocked, and the mapping stopped the same way. The next step
is a spare choice that counts the slew of each tapped existing net, so
that a gate on a long tap is not chosen where no repeater can serve it.

Third mapping
-------------

The mapping's slew lookup of an existing net read no load pin, so every
tapped net was costed as if its slew in release 2.0 were 0; it now reads
each load's slew at the slow corner. The model was set from the second
mapping's placement estimates: 0.20 to 0.22 ns for each 1,000 kohm um that
a driver's resistance times the added wire gives, on four new nets of 390
to 410 um from one-drive gates. A choice whose foretold slew passes 0.75 ns
counts ten times, and past 0.85 ns ten thousand times more.

The four decode and strobe terms (``IRQ_STATUS`` and ``IRQ_ENABLE`` write
strobes and address decodes) are carried by one-drive nand and nor gates
alone, around (1,400, 220) um, while the usable spares nearest them are
island ``i11``'s seven cells; every other island is about 390 um away. The
choice therefore runs for each of 36 variants of the patch, where each of
those terms comes straight from its net, through a copy (a buffer, or a
gate with both inputs on the net, or an inverting cell where the base
carries the term inverted) or through a repeat (a buffer of the inverted
net, for the forms that take it inverted), and the cheapest stands::

   eco2_map: terms carried by weak drivers alone: status_write, enable_write, status_address, enable_address; 36 variants of the patch
   eco2_map: variant 29 stands
   eco2_map: spare choice cost 62458 kohm um

In ``build/eco2-t5`` it took 19 spares of islands ``i03``, ``i04``,
``i11``, ``i19`` and ``i20`` (listed with their roles in the used-spare
list): the two flops, 11 gates and inverters, a nand2 copy of the enable
write strobe, ``buf_8`` and ``buf_4`` copies and repeats of the other
terms, and two ``buf_8`` repeaters. 50 nets change: 19 new, 12 existing
nets that only gain loads (tapped) and 19 that lose a pin (the spares' ties
and old clock leaves, the cut nets and the scan link). The worst slew
estimate is 0.799 ns on the nand2 copy's 376 um net, which no spare buffer
within 150 um could repeat; the limit is 0.9 ns. The flops take
``clknet_4_15__leaf_clk_free_logic_0_leaf`` (2.420 ns at the slow corner)
and ``clknet_leaf_65_clk_free_logic_0`` (2.440 ns), inside the window of
1.893 to 2.508 ns, and join chain 3 between ``core_rdata[17]`` and
``core_rdata[29]``, which grows from 1,258 to 1,260 flops. The mapping
took 7 min 24 s.

Routing with taps
-----------------

Routed afresh, the tapped nets had to reach their old pins again beside
held neighbours, and the detailed router stopped at three Metal2 spacing
markers at old pins (``build/eco2-t4``; the same three after 20, 30 and
more iterations of a 64-iteration run). Each marker lay 0.1 um past the end
of a held wire: the router reads a held (special) rectangle as a path along
its long side and extends it by half its width at both ends. Two changes
followed:

- held rectangles longer than twice their width are shortened by half
  their width at each end for the router, so that its extended path is the
  wire as drawn (583,023 rectangles);
- a tapped net keeps release 2.0's wiring and is held with the other nets;
  its new loads go to a branch net whose other pin is a wire of minimum
  area on the layer above the end of one of the net's path segments, clear
  of every other shape and of the net's own vias; after the route a via
  joins branch and net (``flow/eco2_taps.tcl``).

Three trial routes on the same mapping fixed the tap itself: a tap on a
router patch left the net open to the extraction (``build/eco2-t5``), taps
along a wire of minimum width left 5 nm steps that the sign-off's routing
check marked (``build/eco2-t6``), and taps close to the net's own vias left
two notches (``build/eco2-t7``). In ``build/eco2-t8`` the stage ran
clean::

   eco2_route: router markers (signal): 0
   eco2_route: 2 nets left to the antenna pass: eco2_repeat_0 net20109
   eco2_route: router markers (antenna): 0
   eco2_route: nets routed 50 (0 with the trunk rule), wirelength added 9780.9 um, vias added 670
   eco2_route: antenna nets on the spliced database: 0
   eco2_route: nets compared 68059, changed and rerouted 50, other nets differing 0
   eco2_route: cells added 0, removed 0, moved 0, resized 0

The wirelength and via figures count the whole wiring of the 50 nets,
release 2.0's wiring of the 12 tapped nets among it. The route stage took
7 min 10 s at eight threads.

``signoff run signoff/efov_eco2.toml -D run=build/eco2-t8 -D
base=build/base20 --only parasitics,routing,antenna,frozen`` gave::

   PASS  antenna      1 of 1 items passed, 57 s
   PASS  parasitics   3 of 3 items passed, 93 s
   PASS  frozen       5 of 5 items passed, 106 s
   PASS  routing      6 of 6 items passed, 235 s

and its ``report.json`` gives ``cells_added``, ``cells_removed``,
``cells_resized`` and ``cells_moved`` 0 and ``nets_rerouted`` 50. The bound on ``nets_rerouted`` in ``signoff/efov_eco2.toml`` is this 50 plus
4.

Sign-off and own checks of the trial
------------------------------------

The whole sign-off of the trial database, ``signoff run
signoff/efov_eco2.toml -D run=build/eco2-t8 -D base=build/base20 --out
build/signoff-t8`` (22:59 to 23:46, beside the release run), passed 30
checks, DRC (2,781 s), LVS, ``[frozen]`` with ``base_layers``, the timing
in both modes at every corner, ``equiv`` and ``crossings`` among them, and
its eight goals (``nets_rerouted`` 50 against 54). Its ``record`` item
failed, since ``runs/signoff.csv`` held no ``efov_eco2`` row before the
release run. Setup slack was +0.261 ns and hold slack +0.044 ns, as in
release 2.0.

``make eco2-checks`` on the same database, with the used-spare list,
passed every own check: the SDC grade, four-state reset simulation,
utilization (57.0% routed), the trunk rule, clock trees in both modes at
every corner, scan chains (chain 3 at 1,260 flops, the two used flops
chained like any other), the scan flush, idle power, the interface and the
spare check (19 used spares, 2 of them flops, as listed). ``make
eco2-masks`` found nine layers that differ from the base digest, all metal
or via: Metal1 to Metal5 and Via1 to Via4 (``8/0 10/0 19/0 29/0 30/0 49/0
50/0 66/0 67/0``). ``make views`` on it built every view. The picture
``build/eco2-t8/eco2.png`` failed at first on the DEF's pin lists and was
made after the fix of ``flow/eco2_image.py``.

Not run
-------

- The tap's own error paths (no clear spot for a via, a kept net with no
  new pin) and the route stage's check that a branch reaches its pin were
  not seen failing on a bad input.
- The route stage's figures of added wire count the whole wiring of the
  tapped nets.
