Integration notes
=================

.. |record| replace:: release 2.0 run (``make signoff`` at commit ``c229d7e`` in a checkout whose build began empty)
.. |record30| replace:: release 3.0 run (``make signoff`` at commit ``eaae67c`` in a checkout whose build began empty)
.. |record21| replace:: release 2.1 run (``make signoff`` at commit ``bb08645`` in a checkout whose build began empty)

``efov`` is a flat hard block of 2,949.60 x 1,950.48 um for the chip's top
level. Its core of 2,889.60 x 1,927.80 um starts at (49.92, 11.34) um, and
the strip west of it is a routing corridor of the block. Ten SRAM macros
stand in a west and an east column with the logic between them. The block
is timed at the long-life grade and is delivered as the views below. The
functional behaviour at the ports is in :doc:`interface`.

The latest release is 4.2, a new tape-out base with release 4.1's
function and an antenna diode beside each SRAM macro pin (see Release
4.2). Release 4.1 mended two faults of release 4.0's function (see
Release 4.1), and release 4.0 added a memory self-test of the ten SRAMs
(see Release 4.0). Release 3.0 was laid
out anew from release 2.1's function with clock gating (see Release 3.0). It keeps
release 2.0's die, core, ports, pin order, pin shapes and macro places, so
the chip floorplan and the port table hold. The ports, pins and outline
are release 1.3's, and the own interface check compares the abstract with
release 1.3's abstract, pin by pin. Release 2.0 laid the block out anew
from release 1.3's function with spare cells, and release 2.1 changed its
metal and via layers alone (see Release 2.1). The releases are listed in
:doc:`releases`.

Every figure in these notes names the run it comes from. Releases 4.0,
4.1 and 4.2 give their figures in their own sections, each from its run
(``runs/release-4.0.rst``, ``runs/release-4.1.rst``,
``runs/release-4.2.rst``), and the Open section gives release 4.2's
sign-off. The other figures are release 3.0's, from the |record30|: its layout (the ECO round's database,
``build/eco``), the full sign-off run of level ``efov``, its own checks
and its views. Where a table gives release 2.0's figures beside them,
they come from the |record|, and figures marked as release 2.1's from the
|record21| (ECO 2's database, its sign-off of level ``efov_eco2``, own
checks and views). Each table says so in its caption.

Hand-off views
--------------

``make views`` builds the views from a finished run folder
(``VIEWS_RUN``, by default the flow's ``build/flow``) into one folder
(``VIEWS_OUT``, by default ``build/views``). It reads the run folder and
never writes into it, and it empties its own folder first. ``make signoff``
builds the views of the ECO round's database (``build/eco``) into
``build/views`` after the sign-off of level ``efov`` and the project's own
checks. Views are never committed.

.. list-table:: Views, with their sizes from ``make views`` on the |record30|
   :header-rows: 1

   * - view
     - file
     - size
     - made by
   * - layout
     - ``efov.gds``
     - 88.7 MB
     - the finishing stage, the DEF streamed with the kit's cell layouts
   * - abstract
     - ``efov.lef``
     - 38 kB
     - the finishing stage (``write_abstract_lef -bloat_occupied_layers``)
   * - netlist
     - ``efov.v``
     - 15.8 MB
     - the finishing stage, with fill and tie cells
   * - timing, function mode
     - ``efov_slow.lib``, ``efov_typ.lib``, ``efov_fast.lib``
     - 174 kB each
     - ``write_timing_model``, one OpenROAD session for each corner
   * - parasitics
     - ``efov_slow.spef``, ``efov_typ.spef``, ``efov_fast.spef``
     - 75 MB each
     - the finishing stage's extraction with the kit's rules
   * - constraints
     - ``efov_func.sdc``, ``efov_shift.sdc``
     - 82 kB, 85 kB
     - each mode's SDC read on the final database and written out
   * - reports
     - ``trunk_rule.rpt``, ``idle_power.rpt``, ``clock_tree.rpt``
     - 109 kB, 0.3 kB, 3.5 kB
     - copied from the own checks of the same run (``make checks``)
   * - port table
     - ``port_table.rst``
     - 2.5 kB
     - ``scripts/views/port_table.tcl``, the table under Ports below
   * - spare map
     - ``efov_spare_map.csv``, ``efov_spare_islands.csv``
     - 53 kB, 6.1 kB
     - the own spare check of the same run (``scripts/checks/spares.tcl``), see Spare cells

``SHA256SUMS`` lists a checksum for every view. The corners are
``slow_1p08V_125C``, ``typ_1p20V_25C`` and ``fast_1p32V_m40C`` for the cells.
The kit's SRAM views are characterized at ``fast_1p32V_m55C``, and the fast
views use them. The slow and fast parasitics scale the capacitance of the
kit's nominal rules by 1.12 and 0.88. The sign-off extracts its own
parasitics, and its figures in these notes rest on those.

Each timing view is written in a session that has only its own corner
loaded, because with several corners loaded the fast view gets the slow
clock-to-output. The ports' driving cell is left out of the SDC for these
sessions, since it would be counted into every arc of the view.

The constraint views stand alone. They source nothing, and the port
budgets that the project's SDC takes from the mean clock arrival at the
registers are resolved into plain ``set_input_delay`` and
``set_output_delay`` commands with a ``-reference_pin``. That pin is the
register nearest the mean arrival at the slow corner. The grade's derates,
transition limits and fanout limit are carried as values. The reasons for
each exception are given in the project's SDC, ``constraints/efov_func.sdc``
and ``constraints/efov_shift.sdc``, and not in the views.

``make views`` fails on a missing input and on each of these checks:

.. list-table::
   :header-rows: 1

   * - view
     - check
   * - abstract
     - size equal to the final DEF's die, ``VDD`` (power) and ``VSS`` (ground) on TopMetal1 alone, signal pins on Metal2 to Metal5, and no pin or obstruction on TopMetal2
   * - timing
     - each clock pin has its minimum and maximum clock tree path, equal within 1 ps to the earliest and latest register arrival of that session without derates, positive, at most 3.0 ns, spread at most 0.6 ns, and below the next slower corner's
   * - constraints
     - no ``source`` or arrival helper left, read back in a fresh session to the same constraints, a reference pin on every port delay, and the grade's seven derates and limits at their values
   * - port table
     - the table of these notes is the one generated from the run
   * - reports
     - each report holds its check's verdict
   * - spare map
     - the own spare check of the run passed

The reports are copied with whatever verdict the check gave. A failing own
check is a sign-off matter and does not stop the views.

Outline and keep-outs
---------------------

The abstract obstructs Metal1 to TopMetal1 over the block from (0, 0) to
(2,949.60, 1,939.77) um. The top 10.71 um of the die carry no obstruction
and nothing is drawn there. TopMetal2 is the chip's over the whole block.
The chip places no cells inside the outline. A placement halo of 10 um
around the outline, the same that the block keeps around its own macros,
leaves the router room to reach the edge pins.

The abstract carries no antenna areas, so the chip's antenna check cannot
see the gates behind the block's inputs. A diode (``sg13g2_antennanp``)
beside each input pin, on the chip's side, protects a long chip net.

Ports
-----

Every port is a single rectangle at the die edge. The position is the pin
center along its edge, in um from the die's lower left corner. Every
budget is a maximum delay outside the block, counted from the mean clock
arrival at the registers, with a minimum of 0 ns. Each input is assumed
driven by ``sg13g2_buf_4`` and each output loaded with 10 fF. In ``shift``
every port has 10 ns in and out.

The table is generated by ``scripts/views/port_table.tcl`` (``make views``)
from the final database of the |record30| and its function-mode SDC view,
and is the same as release 2.0's.

.. csv-table::
   :header: "port", "direction", "edge", "layer", "position (um)", "clock", "budget in func"

   "``in_data[31:0]``", "input", "west", "Metal3", "y 683.76 to 1120.56", "``clk``", "4.0 ns in"
   "``in_ready``", "output", "west", "Metal3", "y 684.60", "``clk``", "4.0 ns out"
   "``in_valid``", "input", "west", "Metal3", "y 692.16", "``clk``", "4.0 ns in"
   "``in_sof``", "input", "west", "Metal3", "y 694.68", "``clk``", "4.0 ns in"
   "``in_eol``", "input", "west", "Metal3", "y 695.52", "``clk``", "4.0 ns in"
   "``scan_in[6:0]``", "input", "south", "Metal2", "x 1274.88 to 1280.64", "``clk``", "5.0 ns in"
   "``scan_in[7]``", "input", "south", "Metal2", "x 1281.60", "``reg_clk``", "5.0 ns in"
   "``scan_out[7:0]``", "output", "south", "Metal2", "x 1463.04 to 1474.56", "", "none"
   "``test_mode``", "input", "south", "Metal2", "x 1464.00", "", "held at 0"
   "``reg_clk``", "input", "south", "Metal2", "x 1466.88", "``reg_clk``", "period 20 ns"
   "``reg_rst_n``", "input", "south", "Metal2", "x 1467.84", "``reg_clk``", "asynchronous, 10 ns bound"
   "``rst_n``", "input", "south", "Metal2", "x 1468.80", "``clk``", "asynchronous, 10 ns bound"
   "``scan_en``", "input", "south", "Metal2", "x 1469.76", "", "held at 0"
   "``clk``", "input", "south", "Metal4", "x 1494.72", "``clk``", "period 10 ns"
   "``reg_wdata[31:0]``", "input", "south", "Metal2", "x 1514.88 to 1584.00", "``reg_clk``", "9.0 ns in"
   "``reg_we``", "input", "south", "Metal2", "x 1517.76", "``reg_clk``", "9.0 ns in"
   "``reg_addr[7:0]``", "input", "south", "Metal2", "x 1519.68 to 1573.44", "``reg_clk``", "9.0 ns in"
   "``reg_rdata[31:0]``", "output", "south", "Metal2", "x 1521.60 to 1584.96", "``reg_clk``", "9.0 ns out"
   "``reg_req``", "input", "south", "Metal2", "x 1534.08", "``reg_clk``", "9.0 ns in"
   "``reg_ack``", "output", "south", "Metal2", "x 1585.92", "``reg_clk``", "9.0 ns out"
   "``tile_addr[15:0]``", "output", "east", "Metal3", "y 684.60 to 727.44", "``clk``", "5.0 ns out"
   "``tile_valid``", "output", "east", "Metal3", "y 685.44", "``clk``", "5.0 ns out"
   "``tile_ready``", "input", "east", "Metal3", "y 686.28", "``clk``", "5.0 ns in"
   "``tile_last``", "output", "east", "Metal3", "y 687.12", "``clk``", "5.0 ns out"
   "``tile_data[63:0]``", "output", "east", "Metal3", "y 687.96 to 1451.52", "``clk``", "5.0 ns out"
   "``irq``", "output", "east", "Metal3", "y 719.88", "``clk``", "5.0 ns out"

The bits of a bus are interleaved with other ports along the edge, so the
abstract gives each bit's place. The frame source must raise ``in_valid``
with a frame's first beat without waiting for ``in_ready``. The tile
receiver must keep its stored byte wherever a tile that it already holds
comes again with a zero byte.

Interrupt
---------

``irq`` is a level from a ``clk`` register, on the east edge with the tile
output. It is 1 while any of bits 4:0 of ``IRQ_STATUS`` is 1 with the same
bit of ``IRQ_ENABLE`` (0x4C). ``IRQ_ENABLE`` resets to 0x3 on ``rst_n``,
which enables ``frame_done`` and ``flush_done`` and leaves ``fit_failed``
(bit 2, from release 1.3), ``input_error`` (bit 3, from release 2.1) and
``self_test_done`` (bit 4, from release 4.0) off. A driver written for
release 1.2 therefore sees the same ``irq`` as before, and a driver that
never sets bit 3 sees the ``irq`` of releases 1.3 and 2.0. Bit 3 is set in
a cycle in which the input unit reports an input error while
``IRQ_ENABLE`` bit 3 is 1. A driver that sets bit 2 gets ``irq`` on a
frame whose fit failed, and must clear ``IRQ_STATUS`` bit 2 by writing 1
to it. A write of ``IRQ_ENABLE`` shows at ``irq`` in the next ``clk``
cycle after the write reaches the core, so masking a cause with a status
bit set lowers ``irq`` and unmasking it raises ``irq``. The interface
document gives the registers and the outcome where requests meet.

Clocks
------

``clk`` (100 MHz) and ``reg_clk`` (50 MHz) are asynchronous to each other.
The chip balances its own tree against the block's insertion delay, which
is given three ways. The own clock-tree check gives the first and last
register arrival with the grade's late derates and the port's driving
cell. The timing views carry the same range without derates or driver as
``min_clock_tree_path`` and ``max_clock_tree_path`` on the clock pin. The
sign-off gives the mean arrival, from which the port budgets count.

.. list-table:: Clock insertion and skew, |record30| (own clock-tree check, timing views, sign-off)
   :header-rows: 1

   * - clock
     - corner
     - insertion, derated
     - skew
     - clock tree path in the view
     - mean arrival
   * - ``clk``
     - slow
     - 2.088 to 2.615 ns
     - 0.527 ns
     - 1.861 to 2.347 ns
     - 2.191 ns
   * - ``clk``
     - typ
     - 1.354 to 1.689 ns
     - 0.335 ns
     - 1.211 to 1.521 ns
     - 1.421 ns
   * - ``clk``
     - fast
     - 0.930 to 1.171 ns
     - 0.241 ns
     - 0.836 to 1.059 ns
     - 0.983 ns
   * - ``reg_clk``
     - slow
     - 0.557 to 0.589 ns
     - 0.032 ns
     - 0.434 to 0.466 ns
     - 0.536 ns
   * - ``reg_clk``
     - typ
     - 0.350 to 0.370 ns
     - 0.020 ns
     - 0.279 to 0.298 ns
     - 0.337 ns
   * - ``reg_clk``
     - fast
     - 0.233 to 0.246 ns
     - 0.013 ns
     - 0.190 to 0.202 ns
     - 0.224 ns

``clk`` reaches 8,899 sinks (flops, the 108 spare flops among them, and
the SRAM clock pins) and ``reg_clk`` 81 flops. The ``shift`` figures are
the same, because the tree is the same. The limits are 3.0 ns insertion,
0.6 ns skew and 0.4 ns clock slew. The worst clock slew of the |record30|
is 0.219 ns at the slow corner, and the worst slew at a register clock
pin at the typical corner 44.0 ps, against the sign-off's 150 ps. Release
3.0's tree has 138 clock gates: the eight unit gates and 130 leaf gates,
each leaf gate behind its own buffer one level above at most eight leaf
buffers (:doc:`specification`, Clock gating). Against release 2.0
(|record|), ``clk`` arrives later: 1.938 to 2.463 ns at the slow corner
with 0.525 ns of skew then, a mean of 2.165 ns then against 2.191 ns now,
so the chip's tree must be balanced again to release 3.0's figures.

Resets
------

Both resets are active low. Each may assert asynchronously and is released
through a two-flop synchronizer in its own domain, so its release needs no
timing relation to the clocks. The SDC bounds the path from each reset pin
inside the block to 10 ns. A reset must be held for at least its minimum
length with both clocks running.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - clears
   * - ``rst_n``
     - 160 ns
     - the sequencer, every unit and register, with the transform, window and configuration back at their reset values, then the mosaic store (1,024 cycles). ``reg_ack`` falls within three ``reg_clk`` cycles and stays low until both domains are out of reset
   * - ``reg_rst_n``
     - 160 ns
     - the register port's side of the bridge only. The core, its registers and a frame in progress are kept. An access that had reached the core completes there and its result is dropped
   * - both
     - 160 ns
     - as ``rst_n``

With ``in_valid`` at 1 from the release of ``rst_n`` on, ``in_ready``
rises on the 1,031st rising ``clk`` edge after the release. The 160 ns
are eight ``reg_clk`` cycles, which cover each domain's synchronizer, the
synchronizer into the other domain and the clearing of the bridge. The
specification states the resets in its section on clocks, resets and
modes.

Supplies
--------

The block has one supply, ``VDD`` at 1.2 V typical, with ground ``VSS``.
The SRAMs' array supply is joined to ``VDD`` inside. The supply pins are
the block's vertical TopMetal1 straps, 2.20 um wide and running from
y = 11.12 to 1,939.36 um. Each net has a strap every 75.60 um, ``VDD``
38 straps from x = 69.72 um and ``VSS`` 39 straps from x = 63.52 um
(strap centers), so a ``VSS`` strap stands 6.20 um west of each ``VDD``
strap. The chip joins them from its TopMetal2 straps with TopVia2 where
they cross.

The sign-off judges the static IR drop with the block fed where four
TopMetal2 straps of each net, running east to west at equal spacing,
cross every TopMetal1 strap of that net. The feed points lie at
y = 252.31, 734.26, 1,216.21 and 1,698.16 um (``signoff/efov.sources.toml``,
written by ``make supply-sources``). A chip grid with fewer straps over the
block, or straps that cover only part of it, lengthens the TopMetal1 path
and needs the drop judged again with its own feed points. The block's drop
adds to the chip grid's within the specification's 2% per rail.

.. list-table:: Supply current and IR drop, |record30| (sign-off power and IR drop, own idle-power check)
   :header-rows: 1

   * - state
     - power
     - current in ``VDD`` and ``VSS``
     - worst static drop
   * - busy, workload frames
     - 31.38 mW (release 2.0: 48.77 mW)
     - 26.1 mA
     - 1.00 mV on ``VDD`` (0.08%), 0.98 mV on ``VSS`` (0.08%)
   * - idle, waiting for a frame
     - 1.26 mW (release 2.0: 4.13 mW)
     - 1.1 mA
     - not run

The current is the power divided by 1.2 V at the typical corner, which is
the corner of both power figures.

TopMetal2 over the block
------------------------

The block draws nothing on TopMetal2 (own TopMetal2 check on the GDS of
the |record30|: 0 shapes). The chip's TopMetal2 over the block, power straps
and rings included, must keep the kit's rule TM2.bR: 5 um between two
TopMetal2 lines where one of them is wider than 5 um and they run side by
side for more than 50 um.

Test
----

The block has full scan with eight chains, ``scan_in[k]`` to
``scan_out[k]``. No chain mixes the two clocks, and each runs north on the
western half of its flops and back south on the eastern half, so that it
starts and ends near its pins on the south edge. Every clock gate (138 in
release 3.0, 11 in release 2.0) has its test enable on ``scan_en``.

.. list-table:: Scan chains, |record30| (own scan-chain check and scan shift simulation)
   :header-rows: 1

   * - chains
     - clock
     - flops in each
   * - 0 to 6
     - ``clk``
     - 1,254, 1,254, 1,254, 1,257, 1,254, 1,254, 1,254
   * - 7
     - ``reg_clk``
     - 81

The chains hold 8,862 scan flops, and the shift simulation on the routed
netlist passed every chain without a wrong bit. Release 3.0 stitches the
chains anew by location on its own placement, so their lengths and the
order of their flops are release 3.0's own. A tester program must be
generated again from release 3.0's netlist. The 108 spare flops are in no
chain, and the own chain check exempts them by name.

In release 2.0 (|record|) the chains held 1,257, 1,257, 1,259, 1,258,
1,257, 1,257, 1,257 and 81 flops. Release 2.1 stitches its two new registers, ``u_regs.irq_status[3]`` and
``u_regs.irq_enable[3]`` (spare flops ``spare_i04_flop_1`` and
``spare_i03_flop_1``), into chain 3 between ``u_regs.u_bridge.core_rdata[17]``
and ``u_regs.u_bridge.core_rdata[29]``. Chain 3 then holds 1,260 flops and
the chains 8,885 scan flops, and the shift simulation on release 2.1's
routed netlist passed every chain without a wrong bit (own scan-chain
check and scan shift simulation, |record21|). The other chains keep their
flops and order. A tester program must be generated again from release
2.1's netlist.

.. list-table::
   :header-rows: 1

   * - port
     - mission mode (``func``)
     - scan shift (``shift``)
   * - ``scan_en``, ``test_mode``
     - 0
     - 1
   * - ``clk``, ``reg_clk``
     - 100 MHz and 50 MHz
     - 25 MHz each from the tester
   * - ``rst_n``, ``reg_rst_n``
     - as needed
     - 1, since ``test_mode`` bypasses the reset synchronizers
   * - ``scan_in[7:0]``
     - free, timed with the budget in the port table
     - scan data, 10 ns
   * - ``scan_out[7:0]``
     - 0
     - scan data, 10 ns

In ``shift`` the clock gates are held open and the tester drives both
resets straight to the flops. ``scan_out`` is gated by ``test_mode`` inside
the block and reads 0 in mission mode. Only shift is constrained. A
capture cycle with ``scan_en`` at 0 and ``test_mode`` at 1 has no SDC of
its own.

Power
-----

The workload is the testbench's sweep of eight frames, sent back to back,
with the register clock running. Busy is the window from the first
frame's input to the last frame's done event (26,943 to 2,511,475 ns).
Idle is 200 us of waiting for a frame after the sweep and its flush. The
worst frame took 30,229 cycles.

.. list-table:: Power at the typical corner, |record30| (sign-off power for busy, own idle-power check for idle)
   :header-rows: 1

   * - state
     - standard cells
     - of which clock tree
     - SRAMs
     - total
     - release 2.0's total (|record|)
   * - busy
     - 28.17 mW
     - 12.47 mW
     - 3.21 mW
     - 31.38 mW
     - 48.77 mW
   * - idle
     - 1.26 mW
     - 0.98 mW
     - 0.0055 mW
     - 1.26 mW
     - 4.13 mW

The idle-power check compares idle with its own busy figure of 27.92 mW
for the standard cells. Idle is 4.5% of busy against the specification's
limit of 15%, and 1.26 mW against release 3.0's target of 3.5 mW. With
the block busy for one worst frame (30,229 cycles) in each 400,000 cycles
at 250 frames a second, the standard cells average 3.27 mW (7.26 mW for
release 2.1's cells). The power breakdown of the release database by unit
and group is in ``runs/release-3.0.rst``: the clock network above and
below the gates takes 19.4 of the 27.9 mW busy, and most of the idle power
is in the part of the clock tree that no gate stops.

Grade and constraints
---------------------

The block is timed at the long-life grade, which the SDC carries as
follows (``constraints/efov_grade.sdc``, derived from the kit by
``make grade``).

.. list-table::
   :header-rows: 1

   * - SDC
     - value
     - stands for
   * - ``set_timing_derate -early`` on cells and nets
     - 0.95
     - on-chip variation of 5%, early paths
   * - ``set_timing_derate -late -cell_delay``
     - 1.092
     - on-chip variation of 5% and end-of-life aging of 4% on late cell delays (1.05 x 1.04)
   * - ``set_timing_derate -late -net_delay``
     - 1.05
     - on-chip variation of 5% on late wire delays
   * - ``set_max_transition``
     - 0.9 ns
     - data slew limit of the grade, tighter than the kit's 2.51 ns. The SRAM pins keep their own Liberty limits
   * - ``set_max_transition -clock_path``
     - 0.4 ns
     - clock slew limit of the grade
   * - ``set_max_fanout``
     - 8
     - the kit's fanout limit, on clock nets too
   * - ``set_clock_uncertainty``
     - 0.3 ns setup, 0.05 ns hold
     - the specification's uncertainties

The grade's third rule, clock trunks on Metal4 and Metal5 at double width,
is a layout rule and is reported in ``trunk_rule.rpt``. Setup is closed at
the slow corner and hold at the slow and fast corners. Crossings between
the clocks and the asynchronous resets keep a bound of 10 ns.

Spare cells
-----------

Releases 2.0 and 3.0 carry spare cells, so that a change found after tape-out can
be made in the metal layers alone while the chip's base masks stay. The
islands stand on a staggered lattice over the standard-cell area, so that
every point of a standard-cell row outside the macro columns lies within
250 um (Manhattan) of an island's center, and each pin channel has a group
of its own at the middle of its length. The specification lists each
group's cells (Releases, Spare cells). The |record30| has 54 islands and 5
channel groups with 968 spare cells, 108 of them flops, which take 1.37% of
the standard-cell area (release 2.0: 1.31%). The farthest point of the
rows lies 212.1 um from its nearest island. Every one of the 2,540 spare
pins has a free Metal1 and Metal2 access point after routing: the route
stage and the ECO round keep a Via1 landing at each of the 742 open spare
pins (own spare check).

Every spare is named ``spare_GROUP_KIND``. Gate inputs are tied to the
group's own tie cells and outputs are open. A spare flop has D, scan data
and scan enable tied low and its reset tied high, and its clock pin is a
leaf of the clock tree, on the clock net that most core registers around
its island use. In release 3.0 that is a unit gate's clock for the flops
of 35 islands and a leaf gate's for those of 19, so a change that needs a
free-running clock must move the flop's clock to an ungated ``clk`` net,
the nearest of which with room lies up to 1.8 mm from a group
(``efov_spare_islands.csv``). The ECO round moves a spare flop that the sign-off's extraction
clocks later than the skew limit allows onto the nearest leaf net of
``clk`` with room under the fanout limit that is clocked early enough. No
spare flop is in a scan chain. The spares have placement status FIRM, and
the gates and ties are ``dont_touch``.

The spare map is a hand-off view in two files. ``efov_spare_map.csv``
gives each spare's name, cell, group, place (um) and orientation.
``efov_spare_islands.csv`` gives each group's center and, for each of the
ungated ``clk`` branch, the core reset and ``scan_en``, the nearest net
with room under the fanout limit of 8 and the Manhattan distance to its
nearest pin. Both are written by the own spare check
(``scripts/checks/spares.tcl``) on the final database.

A metal-only change on a released database takes these steps, which
release 2.1 took on release 2.0's (:doc:`specification`, Metal-only
change). Its scripts left the repository with release 3.0.

#. Start from the final database of ``make signoff`` at the release commit
   (``build/eco/final.odb``) and check it against the base digest (``make
   check-base``).
#. Pick spares by distance to the pins that each gate connects. Take an
   input off its tie net and onto the wanted net, and give the output its
   load. A tie that loses all its loads stays.
#. A used flop takes a leaf net of the ungated ``clk`` branch with room,
   chosen by its extracted arrival at every corner, the core reset net of
   the registers that it joins, and a place in their scan chain, so that
   the design keeps full scan.
#. Route only the changed nets, with every other net held as special
   wiring in a session of its own, splice their wiring into the changed
   database, and repair antennas by layer changes alone, because a diode
   is a new cell.
#. Sign off with a ``[frozen]`` table that keeps ``base_layers`` against
   the base's database, and compare the GDS with the base digest to list
   the masks that change, which must be metal, via and fill layers only.

Release 2.1
-----------

Release 2.1 (ECO 2) is the first such change. Its function is in the
Interrupt section above and in :doc:`interface`. For the chip it changes
the masks below and nothing else: the die, the cells, their places,
orientations and sizes, the fill and every net that the change does not
touch are release 2.0's, as the sign-off's ``[frozen]`` check with
``base_layers`` and the route stage's comparison of every net's wiring
showed on the |record21|.

.. list-table:: Masks that release 2.1 changes, against the taped-out base's digest (mask comparison, |record21|)
   :header-rows: 1

   * - GDS layer
     - name
   * - 8/0
     - Metal1
   * - 19/0
     - Via1
   * - 10/0
     - Metal2
   * - 29/0
     - Via2
   * - 30/0
     - Metal3
   * - 49/0
     - Via3
   * - 50/0
     - Metal4
   * - 66/0
     - Via4
   * - 67/0
     - Metal5

Every other layer of the digest (25 of its 34), the base layers among them,
TopMetal1 and TopMetal2 too, is unchanged, so only these nine masks are
ordered again. Metal1 changes only at the used spares' pins, where the new
wiring's Via1 enclosures land.

The change uses 19 of the 968 spare cells: the two flops above, 13 gates
and inverters and 4 buffers in islands ``i03``, ``i04``, ``i11``, ``i19``
and ``i20``. The used-spare list of that run gives each with its role and
pins, and the spare map of release 2.1's views marks them. 949 spare cells
remained, 106 of them flops. The used spares' inputs left their ties and the unused spares stand as release 2.0 left
them (own spare check with the used-spare list, |record21|). 50 nets were
routed again: 19 new, 12 existing nets that gained a load and keep their wiring with a
branch joined by a via, and 19 that lost a pin.

Release 3.0
-----------

Release 3.0 is a new tape-out base with release 2.1's function at the
ports and registers. It keeps release 2.0's die, core, ports, pin order,
pin shapes and macro places, so the chip floorplan is unchanged and the
port table above holds. The rest is laid out anew. Clock gating adds
leaf gates in the units (:doc:`specification`, Clock gating), and the
cells, their places, the wiring, the scan chains and the spare map are
release 3.0's own. The spares are placed as in release 2.0, with a Metal1
and a Metal2 access point kept free at every spare pin. The chip takes
release 3.0's clock insertion delay, power, timing views, parasitics and
netlist in place of release 2.1's, and its tester program must be
generated again from release 3.0's netlist.

Release 3.0 is signed off (|record30|, ``runs/release-3.0.rst``). Its
figures, against release 2.0's (|record|):

.. list-table:: Release 3.0 against release 2.0
   :header-rows: 1

   * - figure
     - release 2.0
     - release 3.0
     - from
   * - busy power, workload, typical corner
     - 48.77 mW
     - 31.38 mW
     - sign-off ``power``
   * - idle power, standard cells
     - 4.13 mW
     - 1.26 mW
     - own idle-power check
   * - average standard-cell power at 250 frames a second
     - 7.26 mW (release 2.1's breakdown)
     - 3.27 mW
     - power breakdown
   * - register clock-pin cycles removed by the gates in the busy window
     - 56.0% (release 2.1's RTL)
     - 77.9%
     - RTL activity of the workload
   * - clock gates
     - 11
     - 138 (8 unit, 130 leaf)
     - own clock-tree check
   * - ``clk`` insertion and skew, slow corner
     - 1.938 to 2.463 ns, 0.525 ns
     - 2.088 to 2.615 ns, 0.527 ns
     - own clock-tree check
   * - ``clk`` mean arrival, slow corner
     - 2.165 ns
     - 2.191 ns
     - sign-off ``clocks``
   * - cells placed, standard-cell area
     - 68,987, 1,224,161 um2
     - 63,987, 1,168,434 um2
     - own utilization check, sign-off
   * - scan flops
     - 8,883
     - 8,862
     - own scan-chain check

The views are those listed under Hand-off views, from ``make signoff`` at
``eaae67c``, with ``clock_tree.rpt`` and ``idle_power.rpt`` from the same
run. Release 3.0's base digest, ``signoff/efov_release30.digest``, was
written by that run and committed with its figures in ``33414db``, whose
``make signoff`` compares a rebuild of release 3.0 with it.

Release 4.0
-----------

Release 4.0 is a new tape-out base with a memory self-test of the ten
SRAMs (:doc:`specification`, Memory self-test). It keeps release 2.0's
die, core, ports, pin order, pin shapes and macro places, so the chip
floorplan and the port table hold, and the test needs no pin. The rest is
laid out anew, and the chip takes release 4.0's clock insertion delay,
power, timing views, parasitics, netlist and spare map in place of release
3.0's. The tester program must be generated again from release 4.0's
netlist, since the scan chains hold the self-test's registers too.

The system runs the self-test at power-up and at each service check, and
the tester runs it over the register port in ``func``, with ``scan_en``
and ``test_mode`` at 0. The register sequences for both are given in
:doc:`interface` (Memory self-test). The test takes 20,489 core cycles
from the start being taken to its done event, 204.9 us at 100 MHz, and
the clear of the mosaic store (1,024 cycles) follows before a frame is
accepted. Window pixels that have not streamed out when the test starts
are lost, so software flushes first.

While the test runs, all ten macros are accessed in every cycle and the
search and mosaic unit gates are open for their read captures. The
sign-off's power check with the self-test as its workload (``make
power-self-test``, typical corner, over the passing test of the testbench
run ``self_test``, 204.9 us) gives 88.27 mW: 53.08 mW in the macros and
35.19 mW in the standard cells, of which 17.82 mW in the clock network.
This is 2.8 times the block's busy power and lasts 205 us a test, which
the chip's supply plan must allow for at power-up and at each service
check. The static IR drop during the test is 0.113% on ``VDD`` (1.36 mV)
and 0.102% on ``VSS``, against 2% a rail.

Release 4.0's figures against release 3.0's (|record30|), from release
4.0's run (``runs/release-4.0.rst``):

.. list-table:: Release 4.0 against release 3.0
   :header-rows: 1

   * - figure
     - release 3.0
     - release 4.0
     - from
   * - busy power, workload, typical corner
     - 31.38 mW
     - 31.09 mW
     - sign-off ``power``
   * - idle power, standard cells
     - 1.26 mW (4.5% of busy)
     - 1.34 mW (4.8% of busy)
     - own idle-power check
   * - power during the self-test, typical corner
     - none
     - 88.27 mW (macros 53.08 mW)
     - sign-off ``power``, self-test workload
   * - self-test time
     - none
     - 20,489 core cycles, start taken to done
     - specification; 20,486 cycles from the start's acknowledge to ``irq`` in the sign-off bench
   * - clock gates
     - 138
     - 147 (8 unit, 139 leaf)
     - own clock-tree check
   * - ``clk`` insertion and skew, slow corner
     - 2.088 to 2.615 ns, 0.527 ns
     - 2.051 to 2.592 ns, 0.542 ns
     - own clock-tree check
   * - cells placed, standard-cell area
     - 63,987, 1,164,689 um2
     - 67,897, 1,221,078 um2
     - own utilization check
   * - scan flops
     - 8,862
     - 9,238 (chains of 1,307 to 1,310 flops on ``clk``, 81 on ``reg_clk``)
     - own scan-chain check

The views are those listed under Hand-off views, from that run, and the
tester program must be generated again from its netlist.

Release 4.2
-----------

Release 4.2 is a new tape-out base with release 4.1's function,
registers and self-test. It keeps release 2.0's die, core, ports, pin
order, pin shapes and macro places, so the chip floorplan, the port table
and the register map hold, and the chip takes release 4.2's views, spare
map and netlist in place of release 4.1's. The layout differs from release
4.1's from the global routes on: an antenna diode (``sg13g2_antennanp``)
stands beside each of the 2,848 connected inputs of the ten SRAM macros
and each of the 1,408 cell inputs that the macros' read data drive. Release
4.1's GDS breaks the kit's antenna ratio at an SRAM input, which the
sign-off's antenna check does not see, since it reads the macros' LEF
abstracts; release 4.2's GDS is checked as well by a strict copy of the
kit's antenna deck (own check ``check-antenna``), which finds no gate
over the ratio at a macro pin or at a pin that a macro drives. The
tester program must be generated again from release 4.2's netlist.

Release 4.2's figures against release 4.1's, from release 4.2's run
(``runs/release-4.2.rst``):

.. list-table:: Release 4.2 against release 4.1
   :header-rows: 1

   * - figure
     - release 4.1
     - release 4.2
     - from
   * - setup and hold slack
     - +0.376 ns, +0.039 ns
     - +0.332 ns, +0.039 ns
     - sign-off ``slack``
   * - busy power, workload, typical corner
     - 30.08 mW
     - 30.10 mW
     - sign-off ``power``
   * - idle power, standard cells
     - 1.17 mW (4.4% of busy)
     - 1.17 mW (4.4% of busy)
     - own idle-power check
   * - power during the self-test, typical corner
     - 87.04 mW (macros 53.08 mW)
     - 87.12 mW (macros 53.11 mW)
     - sign-off ``power``, self-test workload
   * - static IR drop during the self-test, ``VDD``
     - 0.105% (1.26 mV)
     - 0.105% (1.26 mV)
     - sign-off ``ir``, self-test workload
   * - ``clk`` insertion and skew, slow corner
     - 2.003 to 2.520 ns, 0.517 ns
     - 2.004 to 2.524 ns, 0.520 ns
     - own clock-tree check
   * - cells placed, standard-cell area (antenna diodes and fill left out)
     - 68,541, 1,228,995 um2
     - 68,551, 1,229,398 um2
     - own utilization check
   * - antenna diodes
     - not counted
     - 5,041, of them 4,256 at macro pins
     - the database
   * - antenna, strict copy of the kit's deck
     - fails: a gate inside ``u_mosaic_store.u_bank1.u_macro`` at 233.0, on a rebuild of release 4.1
     - one gate at 200.6, standing (up to 220); none at a macro pin
     - own ``check-antenna``

The views are those listed under Hand-off views, from that run.

Release 4.1
-----------

Release 4.1 is a new tape-out base that mends two faults of release 4.0's
function. It keeps release 2.0's die, core, ports, pin order, pin shapes
and macro places and release 4.0's registers and self-test, so the chip
floorplan, the port table and the register map hold. The rest is laid out
anew, and the chip takes release 4.1's views, spare map and netlist in
place of release 4.0's. The tester program must be generated again from
release 4.1's netlist.

Two behaviours change for the system. A register request that was
acknowledged before a reset and is still held after it is not served
again, so the master lowers ``reg_req`` before its next request, as the
four-phase handshake requires, and after power-up ``reg_req`` must be 0
on at least one rising ``reg_clk`` edge before the first request
(:doc:`interface`, Resets at the ports). The motion vectors carry a
fraction in 1/8 pixel, so ``MOTION_*`` and ``TRANSFORM_*`` follow sweeps
of a tenth of a pixel a frame, in the same formats
(:doc:`specification`, Motion vector). Software that compared these
registers with release 4.0's values reads other values for the same
frames.

Release 4.1's figures against release 4.0's, from release 4.1's run
(``runs/release-4.1.rst``):

.. list-table:: Release 4.1 against release 4.0
   :header-rows: 1

   * - figure
     - release 4.0
     - release 4.1
     - from
   * - busy power, workload, typical corner
     - 31.09 mW
     - 30.08 mW
     - sign-off ``power``
   * - idle power, standard cells
     - 1.34 mW (4.8% of busy)
     - 1.17 mW (4.4% of busy)
     - own idle-power check
   * - power during the self-test, typical corner
     - 88.27 mW (macros 53.08 mW)
     - 87.04 mW (macros 53.08 mW)
     - sign-off ``power``, self-test workload
   * - static IR drop during the self-test, ``VDD``
     - 0.113% (1.36 mV)
     - 0.105% (1.26 mV)
     - sign-off ``ir``, self-test workload
   * - ``clk`` insertion and skew, slow corner
     - 2.051 to 2.592 ns, 0.542 ns
     - 2.003 to 2.520 ns, 0.517 ns
     - own clock-tree check
   * - cells placed, standard-cell area
     - 67,897, 1,221,078 um2
     - 68,541, 1,228,995 um2
     - own utilization check
   * - scan flops
     - 9,238
     - 9,305
     - own scan-chain check

The views are those listed under Hand-off views, from that run.

Open
----

Release 4.2 is signed off at level ``efov``: ``SIGNOFF PASS efov`` (30
passed), with every check passed in both modes at every corner, and
``signoff run --release`` on the same database passed (31 passed,
``record`` 23 of 23). The worst setup slack is +0.332 ns and the worst
hold slack +0.039 ns, at the fast corner. Every one of the project's own
checks and the fault bench passed in the same run (``runs/release-4.2.rst``).
That run was resumed twice in its checkout, from the ECO round on; a
clean ``make signoff`` at ``5448c39``, without a stop, rebuilt the same
base, its digest matching, and passed the sign-off, ``--release`` and
every own check with the same figures (``runs/release-4.2.rst``, Clean
run). ``signoff/pending`` is empty.

Release 4.2's release run wrote its base digest,
``signoff/efov_release42.digest``: each of the GDS's 34 layers and its
266,248 placed components, fillers and antenna diodes included, by name,
cell, place, orientation and status, summed in bins of one row by 184.35
um. ``make signoff`` compares every rebuild of the head with it before the
views and stops on a difference; ``make check-base`` runs the flow, the
ECO round and that comparison alone. An earlier release is rebuilt from
its own commit, which compares the rebuild with that release's digest
(:doc:`releases`, Rebuilding a release).

The ``[frozen]`` check keeps release 1.3's ports, pin order, pins and
outline. Its start is release 1.3's floorplan (``signoff/efov_release13.def``):
die, core rows, pins, supply pins and the ten SRAM macros in their places,
without standard cells or wiring. The own interface check also compares
the abstract's size and every pin's direction, use, layers and rectangles,
supply pins included, with release 1.3's abstract; it passed in release
4.2's run.

These are open for release 4.2:

- One gate stands over the kit's antenna ratio in the strict check
  (``check-antenna``): an input of ``_105503_`` (``sg13g2_xnor2_1``), on a
  net between standard cells, at 200.6 from Metal4 up, under the strict
  copy's allowance of 220. The router's check passes it. No marker lies at
  a macro pin or at a pin that a macro drives.
- The sign-off's antenna check (``check_antennas``) reads the macros' LEF
  abstracts, not the metal and gates inside them, so it passed release
  4.1's GDS, which breaks the ratio at an SRAM input. The own
  ``check-antenna`` stands beside it; on a rebuild of release 4.1 it fails
  at a gate inside ``u_mosaic_store.u_bank1.u_macro``, at 233.0.
- Release 4.1's clean run at ``ddbf82f`` rebuilt its database (the digest
  matched) but had not finished its own checks and sign-off when its
  figures were written.
- The sign-off's DRC does not check density, and DRC and LVS take the
  SRAM macros as the kit's black boxes. The timing views cover ``func``
  only, the constraint views fix their reference registers at the slow
  corner, and the idle state has no IR-drop run.
