ECO 1 trial
===========

The whole ECO 1 stage ran once on a copy of release 1.2's final database
(``build/eco``, copied from the clean-checkout run of release 1.2,
:doc:`release-1.2`) with the scripts of commit ``df72cf0``, eight threads,
into ``build/eco1/trial``: the cone stage (``flow/eco1.tcl``), the
sign-off's extraction of its database, the release's repair round
(``flow/eco.tcl``) and finishing (``flow/finish.tcl``). A sign-off run of
level ``efov_eco1`` on the result, with a ``[frozen]`` table that listed no
exception yet, then gave the figures that the ECO's own bounds and
exceptions are set from. The trial is the record that fault E4 of the
design review asks for.

Cone stage
----------

The patched netlist gave the fan-in cones of the eight registers whose
next state changes: ``u_regs.irq``, bit 2 of ``u_regs.irq_status``, the
three bits of ``u_regs.irq_enable`` and bits 0 to 2 of
``u_regs.u_bridge.core_rdata``::

   eco1_cones: 8 registers, 153 cone cells, 80 boundary nets

The stage's own lines::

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

The leaf of ``irq_status`` had five sinks, so three new flops joined it
and the fourth a leaf under the same branch buffer. Three boundary nets
had no net with room under the fanout limit in their buffer trees (the
first was the sequencer's state bit behind ``busy``), so each got a
``sg13g2_buf_2`` that took over one load of the nearest full net. The
detailed route ended with no marker, and after one antenna diode the
router's check found no violation.

Repair round and finishing
--------------------------

The release's repair round read the sign-off's extraction of the cone
stage's database::

   eco: at start slew 6 capacitance 0 setup -0.42740967530527524 hold 0.04929889969123587
   eco: 3 nets over 95% of the slew limit or over the capacitance limit, 2 get a strong driver, 1 a stronger one
   eco: after round 1 slew 0 capacitance 0 setup -0.42740967530527524 hold 0.04929889969123587
   eco: 3 cells new or resized, 6 nets rewired
   eco: 622 trunk nets unchanged, 0 of 1666 leaf nets rerouted and checked

The round's setup figure of -0.427 ns is the path from ``test_mode`` to
``scan_out[7]`` under the flow's constraints, which leave ``test_mode``
free and which no mode of the sign-off times (the same figure stands in
release 1.2's ECO round). The stage therefore also prints setup and hold
in the sign-off's modes, with their constraints and at their slow and fast
corners, after the cone stage (on the sign-off's extraction) and after
finishing (on the stage's own extraction):

.. list-table:: Worst slack in ns, trial against release 1.2 (release 1.2 on its sign-off extraction)
   :header-rows: 1

   * - mode, corner
     - release 1.2 setup
     - release 1.2 hold
     - cone stage setup
     - cone stage hold
     - after finishing setup
     - after finishing hold
   * - ``func``, slow
     - +0.260
     - +0.251
     - +0.260
     - +0.251
     - +0.260
     - +0.251
   * - ``func``, fast
     - +3.103
     - +0.049
     - +3.103
     - +0.049
     - +3.103
     - +0.049
   * - ``shift``, slow
     - +3.856
     - +0.251
     - +3.845
     - +0.251
     - +3.845
     - +0.251
   * - ``shift``, fast
     - +7.522
     - +0.049
     - +7.522
     - +0.049
     - +7.522
     - +0.049

The new paths in ``u_regs`` are short against the period, so the worst
paths of every mode are those of release 1.2, and the scan chain of the
new flops cost 11 ps of shift setup at the slow corner.

Frozen figures and the bounds chosen
------------------------------------

The sign-off of the trial's database with ``[frozen]`` and no exception
(``build/signoff/efov_eco1_trial``) failed the check on its placement
item and nothing else of ``frozen``::

   fail placement: 64 changes: _133232_ (removed), _185684_ (removed), _185686_ (removed), _185687_ (removed), _185688_ (removed) and 59 more
   figures: cells_added=162 cells_removed=64 cells_resized=1 cells_moved=0 nets_rerouted=545

The 64 removed cells are the gates of the old cones, 59 of them, and five
placement repair buffers that fed only those gates. They are the
exceptions of ``[frozen]`` in ``signoff/efov_eco1.toml``, by name. Fill
is not counted. The one resized cell is ``wire27559``, a ``sg13g2_buf_8``
that the repair round made a ``sg13g2_buf_16``; no start cell moved.

.. list-table:: Frozen figures of the trial and the bounds of level ``efov_eco1``
   :header-rows: 1

   * - figure
     - trial
     - bound
     - made of
   * - ``cells_added``
     - 162
     - at most 170
     - of the 163 cells that the final DEF has and the start's lacks, fill aside: 153 cone cells, 4 scan flops, 3 fanout buffers, 1 antenna diode and the repair round's 2 strong drivers (the check's count is one lower, and which cell it leaves out was not read)
   * - ``cells_removed``
     - 64
     - at most 64
     - the old cones
   * - ``cells_resized``
     - 1
     - at most 2
     - the repair round's ``sg13g2_buf_16``
   * - ``cells_moved``
     - 0
     - 0
     -
   * - ``nets_rerouted``
     - 545
     - at most 580
     - the 321 nets rewired by the cone stage and the neighbours that the router moved

The bounds were fixed in commit ``bbec167``, before the release run. The
stage repeats exactly at a fixed thread count on the same database, so the
release run is expected to give the trial's figures. The margins on added
cells and rerouted nets allow a few more antenna diodes or repair buffers
where the rebuilt database differs, and the exceptions would then fail by
name.

Sign-off and own checks of the trial
------------------------------------

The same sign-off run passed 29 checks and failed two: ``frozen``, on the
removed cells above, and ``record``, because ``runs/signoff.csv`` had no
row for level ``efov_eco1`` yet::

   SIGNOFF FAIL efov_eco1 (not signed off): 29 passed; failed: frozen, record; not applicable: rebuilt, levels, faults

Its DRC took 43 minutes beside the flow runs of other work. With the
exceptions and goals of commit ``bbec167`` in place, ``--only
frozen,goals`` on the same database passed ``frozen`` (``frozen.except
allows 64 changes``) and every ECO goal. The project's own checks (``make
checks`` with the patched RTL, bench and netlist, on ``build/eco1/trial``)
all passed: scan chain 2 holds 1,263 flops and flushed without a wrong bit,
the trunk rule stood at 100.00%, skew at 0.467 ns and insertion at 2.465 ns
at the slow corner, idle power at 8.7% of busy (3.96 against 45.32 mW).
These figures are the trial's; the release's are in its own record.
