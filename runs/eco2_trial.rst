ECO 2 trial
===========

ECO 2 (the input-error interrupt of release 2.1) was tried on a copy of
release 2.0's database, the ``36d5668`` release run's ``build/eco``, which
the ``c229d7e`` release run rebuilt byte for byte. The trial base is
``build/base20``, links to that database and GDS, and each trial has its
own output folder. Every command ran from the top of the checkout with two
threads. The trial stopped at the routing of the changed nets, so no
ECO 2 database was finished, signed off or checked.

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

Not run
-------

- No ECO 2 database was finished, so the wiring comparison with release
  2.0, the sign-off items after equivalence and crossings, the own checks
  (the spare check with the list among them) and the mask comparison did
  not run on the trial, and the bound on ``nets_rerouted`` is not fixed.
- The route stage itself ran to its end on a synthetic change of five nets
  on the same base (``build/eco2-h4``): 0 markers, no other net's wiring
  changed, no cell changed, and ``frozen`` (``base_layers`` among its
  items), ``antenna``, ``routing``, ``parasitics``, ``slack``,
  ``electrical`` and ``clocks`` of the sign-off passed, with
  ``nets_rerouted`` 5.
- Shift-mode timing of the new scan links was not run.
