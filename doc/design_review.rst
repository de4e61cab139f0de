Design review
=============

The plan was reviewed against the requirements before the RTL was written,
by working concrete cases through it. Each row below is a fault that was
shown with a failing case, the fix that the specification now carries, and
the test or run that covers it. Bench runs are named by their plusargs
(``test=NAME``) in ``tb/efov_tb.sv``. Each bench run checks every streamed
tile beat and the transform registers against the reference model.

The runs that need a routed layout (the scan shift simulation, the check
of every gate's ``SCE``, the clock insertion, skew and trunk reports, the
sign-off crossings and port budgets on the final netlist) have been run on
the layouts of releases 2.0, 2.1 and 3.0 (``runs/release-2.0.rst``,
``runs/release-2.1.rst``, ``runs/release-3.0.rst``). Every row of the
reviews up to release 3.0 has been run. The rows of the release 4.0 review
name the runs that are to cover them.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - failing case
     - severity
     - fix
     - covered by
   * - The kernel copy ran during the fit. The first frame of a sweep has no fit, so its kernels were never copied, and a fit that gave up early let the warp read the frame banks while the copy still did.
     - serious
     - The copy is a sequencer step on every frame. The warp waits for both the fit and the copy.
     - ``test=workload`` (first frame, then frames with motion, against the model); ``test=uniform``; the bank assertions in the stores
   * - Word ``n`` of every kernel lies in one frame bank, so copying two kernels in lockstep asks one bank for two words a cycle.
     - minor
     - The odd kernel's stream runs one word ahead. The copy takes 513 cycles.
     - the bank assertions in the stores; the copy's cycle count in the unit test of the input unit
   * - ``SEARCH_ROWS = 2`` was allowed, and its search alone takes 36,864 cycles.
     - serious
     - Only 3, 4 or 5 rows.
     - the trial synthesis record in ``runs/``; the goal on ``bench_frame_cycles``
   * - A shift-add multiplier made the fit take 8,800 cycles or more.
     - serious
     - One pipelined multiplier, a product a cycle. The fit ends within 1,500 cycles.
     - the fit's cycle count in its unit test; ``FIGURE frame_cycles`` of ``test=workload``
   * - The warp figure left out the two-cycle groups and the growth of the bounding box with angle, and no angle limit was stated.
     - serious
     - The angle saturates at 0.25 rad. The warp visits only words that can hold a covered pixel and stalls its whole pipeline on a two-cycle group.
     - ``test=limits`` at the angle limit; the mosaic alternation assertions in the warp
   * - Leaf clock gates from synthesis would have no test pin, so chains would drop bits in shift.
     - serious
     - Every gate is an ``efov_clock_gate`` on ``sg13g2_slgcp_1`` with ``SCE`` on ``scan_en``. Synthesis inserts none.
     - the scan shift simulation on the routed netlist; the check that every gate's ``SCE`` is on ``scan_en``
   * - Either reset cleared both halves of the register bridge asynchronously, so a reset of one domain could corrupt a transfer of the other.
     - serious
     - Each reset acts asynchronously only in its own domain and is synchronized into the other. ``reg_ack`` falls within three ``reg_clk`` cycles. Minimum reset length 160 ns.
     - ``test=resets``; the sign-off crossings check
   * - ``in_ready`` waited for ``irq``, which software may leave set, so the block could deadlock.
     - minor
     - ``in_ready`` and ``frame_cycles`` follow the frame-done event. A set of ``irq`` wins over a clear.
     - ``test=irq``
   * - Stream-out ran inside the frame, so a long ``tile_ready`` stall counted against the 36,000-cycle limit.
     - minor
     - The window moves ahead of the sweep, and the leaving column streams during the next frame's input and search.
     - ``test=stall``
   * - Register-port data went straight into core flops, so ``reg_rdata`` missed its output budget.
     - minor
     - ``reg_we``, ``reg_addr`` and ``reg_wdata`` are registered on ``reg_clk``, and ``reg_rdata`` comes from a ``reg_clk`` register.
     - the sign-off port budgets and crossings checks
   * - The clock root stood in two places, and no insertion budget was derived.
     - minor
     - The clock pin is at the middle of the south edge, with a trunk to the root and unit gates at the center. Trunks are built by script with strong buffers. Budget 2.8 ns.
     - the insertion and skew report at every corner; the trunk-rule report
   * - About 1,400 macro input pins need hold delay cells and about 1,400 BIST pins need ties, which the cell budget left out.
     - minor
     - Counted in the trial synthesis, ties shared.
     - the trial synthesis and placement record in ``runs/``
   * - ``frame_cycles`` had no stated start.
     - minor
     - It counts from the acceptance of the last input beat.
     - the specification; ``FIGURE frame_cycles`` of ``test=workload``

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - failing case
     - severity
     - fix
     - covered by
   * - At 250 frames/s a sweep of 50 pixels/s moves 0.2 pixel a frame. With whole-pixel vectors every search returns (0, 0) and the mosaic stands still while the image moves. Near half a pixel, best and second-best are equal and good vectors lose their weight.
     - serious
     - The compare keeps the four neighbour sums of the best match and fits two lines of equal and opposite slope through the best sum and its neighbours, whose crossing, rounded to 1/8 pixel, gives the vector's fraction. A parabola through the same sums, rounded to a quarter pixel, still left sweeps of 0.15 pixel a frame standing. A sample that is a neighbour of the best when it is met stays out of the second-best.
     - ``test=uniform``, whose ``drift`` case runs sweeps of 0.2 and 0.1 pixel a frame and holds the accumulated transform to between half and twice the planted motion; ``test=collide`` and ``test=irq``, which run the slow sweep of 0.3 pixel a frame against the model; the model's own slow-shift test
   * - After an advance, the new column's slot still holds the leaving column until it streams, so a flush or a later warp could send it under the new column's address or blend into it.
     - serious
     - The leaving column keeps its number with its slot until it is streamed and cleared. A flush sends it first, and the warp never starts while a column is pending.
     - ``test=workload`` (flush at the end of the sweep); ``test=stall``
   * - After a sweep reverses, a column that had left comes back nearly empty and is streamed again under the same address, which would overwrite the complete tile in a receiver that writes by address.
     - minor
     - The interface states that a zero byte means no pixel and that a receiver keeps its stored byte there.
     - ``test=stall``, which runs the reversing sweep against the model (the repeated address and its zero bytes)
   * - Resetting the register domain alone cleared the held write flag, address and data asynchronously, so a core write in flight could use a mix of old and cleared bits.
     - serious
     - The held address, write flag and data, and the returned read data, are flops without reset, loaded only while both halves of the bridge are out of reset.
     - ``test=resets``, which reads back every register after each reset; an RTL simulation clears all bits together and cannot show the mixed case, so the fix rests on the flops' structure, held by the sign-off crossings and structure checks
   * - With the block idle and its mosaic unit unclocked, a tile beat that ``tile_ready`` accepted would not advance and would be sent twice.
     - serious
     - ``u_mosaic`` and the mosaic store stay clocked while a column is pending or a flush runs. The block counts as idle only after that.
     - ``test=stall`` with ``tile_ready`` low into the idle stretch
   * - The frame sequence raised ``in_ready`` at the end of a frame, while the gating section raised it only after ``in_valid``. A source that waits for ``in_ready`` would hang.
     - minor
     - ``in_ready`` is 0 at idle, and the source raises ``in_valid`` without waiting for it.
     - every run; the bench checks that ``in_ready`` is 0 while the block waits

Layout review
-------------

The floorplan was worked through again with the first routed layout, whose
global route overflowed and whose sign-off run failed on shorts, macro pin
loads and clock fanout.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - failing case
     - severity
     - fix
     - covered by
   * - A net between the west ends of two channels (frame write data shared by both frame pairs, a tie serving two channels, frame read data to a capture flop in the kernel channel) cannot cross the macros, which block Metal1 to Metal4, and its detour is 1.6 mm. The router left such nets over the macros, shorted to the straps on Metal5.
     - serious
     - A routing corridor of 50 um between the die's west edge and the west column, outside the core. The flops that capture frame and kernel read data stand just outside the channels' east mouths. Ties are regrouped by placed location, eight loads to a 40 um square at most.
     - the global route's overflow; the sign-off routing, LVS and capacitance checks
   * - Each mosaic channel carries two banks' read data, write data and address, over 280 nets, across its west mouth. At 120 um the mouth overflowed.
     - serious
     - The mosaic channels are 180 um high. The east column then stands 1,726 um high in the 1,928 um core.
     - the global route's overflow; the floorplan check
   * - The tree builder drove up to 32 leaf buffers from one root where a tap's sinks lie close together, against the fanout limit of 8.
     - minor
     - The clock-tree stage adds a level of buffers under every clock net with more than eight loads.
     - the sign-off fanout check

ECO 1 review
------------

The change of release 1.3 (:doc:`releases`, Release 1.3) was reviewed in
the same way before the ECO was built, against the requirements and the
released design. Its bench runs are those of the patched testbench in the
build copy. The runs on the ECO database are those of the release 1.3 run
(``runs/release-1.3.rst``), and the trial is ``runs/eco1_trial.rst``.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - failing case
     - severity
     - fix
     - covered by
   * - The released sweep case reads 0x4C and expects 0. With ``IRQ_ENABLE`` reset to 0x3 the workload run fails on the changed design, and the ``frame_cycles`` figure and the activity for power are lost with it.
     - serious
     - The model changes with the RTL, as a patch in ``eco/eco1``, and the ECO's cases are written again from the patched model in the build copy. The released cases stay as they are.
     - the ECO level's bench, every run with ``test=workload`` among them, on the patched RTL and the regenerated cases (``signoff run signoff/efov_eco1.toml``, check ``bench``); the released bench still passing on release 1.2 (``signoff run signoff/efov.toml``, check ``bench``)
   * - A new flop joined to the nearest leaf clock net could land on a ``reg_clk`` leaf (``IRQ_ENABLE`` writes lost and an unsynchronized crossing into ``irq``), on a leaf behind a clock gate (writes while the block waits never load), or on a leaf that already drives eight loads (over the fanout limit).
     - serious
     - New flops are clocked from leaf nets of the ungated ``clk`` branch that clocks ``irq_status``, each with room under the fanout limit of 8. The ECO stage fails if a new flop's clock is another clock or passes through a gate. No trunk is rerouted.
     - the sign-off ``equiv`` (clocks) and ``electrical`` checks on the ECO database; the ECO stage's own clock check in ``flow/eco1.tcl``, seen failing once on a flop put on a gated leaf (``runs/own_checks.rst``); ``test=irq_enable``, with ``IRQ_ENABLE`` written while the block waits
   * - With ``fit_failed`` set whatever its enable, a release 1.2 driver that clears ``frame_done`` by writing 0x1 after a failed fit leaves ``IRQ_STATUS`` at 0x4 and ``irq`` at 0, against the rule that ``irq`` is 1 while any status bit is 1.
     - medium
     - ``fit_failed`` is set only while its enable is 1, and the enable resets to 0x3, so software that never writes ``IRQ_ENABLE`` sees the registers and ``irq`` of release 1.2.
     - ``test=fit_irq``, the released interrupt sequence with a failing fit at the reset value of ``IRQ_ENABLE``, then with bit 2 enabled
   * - Bounds on the cells added, removed, resized and moved and on the nets rerouted, if stated from the resynthesized cones alone, are exceeded by the repair round (hold, drive and antenna diodes) and by the router's reroutes of neighbouring nets.
     - medium
     - The bounds are set from a trial of the whole ECO stage on a scratch copy of the release database and fixed before the final run.
     - the trial record ``runs/eco1_trial.rst``; the goals of ``signoff/efov_eco1.toml``, judged by its sign-off run

Release 2.0 review
------------------

Release 2.0 builds the block anew from release 1.3's function, with spare
cells and with the flow's three known weaknesses fixed
(:doc:`releases`, Release 2.0). The plan for it was reviewed in the
same way, against the requirements, the released flow, its checks and its
records. The runs named below are those of the release 2.0 run
(``runs/release-2.0.rst``) and of the layout record
(``runs/release-2.0-layout.rst``).

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - failing case
     - severity
     - fix
     - covered by
   * - Spare flops with a tied clock pin are unclocked registers. With 40 to 60 islands, 80 to 120 register clock pins carry no clock in ``func`` or ``shift``, so the sign-off's ``constrained`` item, CI's flow check and ``signoff run --early`` all fail once the spares stand in the global placement database. As scan flops in no chain they also fail CI's floorplan check.
     - serious
     - Before the clock tree each spare flop's clock joins the clock net that most of the registers around its island use, so the tree gives it a leaf. Its D, scan data and scan enable are tied low and its reset held inactive. Spares are exempted by name in the floorplan check and in the own chain check.
     - CI's flow check (``make ci-flow``, every mode) and ``signoff run --early`` on the global placement database with the spares; the sign-off's ``constrained`` item in both modes; the floorplan check and the own chain check, each seen failing on an unexempted spare (``runs/own_checks.rst``)
   * - Holding the channels to their own cells with an exclusive region pushes out every cell that a later stage adds without a group: the clock-tree leaves of the 640 read-data capture flops, hold delay cells at the frame banks' ``A_DIN`` and the diodes of the channel-mouth nets, whose gates stand up to 770 um deep in a channel.
     - serious
     - No region holds the channels after global placement. Every legalization of every stage is counted per channel, by kind, by the cells that it moved in from outside and by the foreign cells, those on no net that reaches the channel's pins. Moving the placer's leftovers out of the columns before legalization was tried and not kept, since it crowded the channel mouths; the weakness stays listed.
     - the per-channel count of every stage (``channels:`` lines of each stage's log, summed up in ``runs/release-2.0-layout.rst``); the router's antenna check at zero on the route stage's database; the own clock-tree check; the sign-off's hold at ``A_DIN``
   * - The spare set could not carry a change of the size that this block has needed. ECO 1 took three fanout buffers, two drive-8 drivers, a drive-16 resize and an antenna diode, one driver inside the lower frame pair's pin channel, and release 1.0's ECO round took hold delay cells. With only a drive-4 buffer an island and no spare in the channels, a metal-only change fails ``[frozen] base_layers``.
     - serious
     - Each island holds a drive-8 buffer and a delay cell beside the gates, inverters, drive-4 buffer and two flops, and each pin channel has a group of its own. The spare map gives each island's distance to nets with room of the ungated clock, the core reset and ``scan_en``. A metal-only change repairs antennas by jumpers alone.
     - the spare map and the own spare check in the release 2.0 run; release 2.1, a metal-only change on release 2.0's database that uses two spare flops, 13 gates and inverters and four drive-4 and drive-8 buffers, with antenna repair by jumpers and layer changes alone, passing ``[frozen] base_layers`` (``runs/eco2_trial.rst``, ``runs/release-2.1.rst``)
   * - ``--release`` compares with ``runs/signoff.csv``, whose ``efov`` row is release 1.2's. The spares alone add 1% to 2% of cell area, about the record's 2% window, and a layout placed anew moves setup by more than 0.2 ns, so a release run made in one go fails its ``record`` item.
     - medium
     - The release run records first (``make signoff SIGNOFF_ARGS=--record``), the new row is committed, and ``signoff run --release`` then runs on the same database in the same checkout. The run record compares the figures with release 1.3's.
     - the release record ``runs/release-2.0.rst``: the ``--release`` run's ``record`` item against the committed release 2.0 row
   * - With the lock now holding release 1.3's folded RTL and testbench and no ECO-level limits, a sign-off at release 1.2's or 1.3's commit fails its ``lock`` item, so the old releases stay buildable for their databases only.
     - medium
     - An old release signs off beside the files locked for that release, which are that commit's own copies; ``scripts/build/release_lock.sh`` writes them from the commit.
     - the rebuild note (:doc:`releases`, Rebuilding a release), tried on the ``lock`` item at commits ``8ce0802`` (levels ``efov`` and ``efov_eco1``) and ``28229c6`` (level ``efov``): passing beside each commit's own lock, failing beside the present one

ECO 2 review
------------

ECO 2 adds the input-error interrupt to release 2.0 as a change in the
metal and via layers alone (:doc:`releases`, Release 2.1). The plan
for it, and the start of release 2.0's ``[frozen]`` check, were reviewed
against the requirements, the released register block and bridge, the
spare and ECO scripts and release 2.0's record. The start (release 1.3's
die, rows, pins, supply pins and ten macros) was found sound by reading
and shown by ``signoff run --only frozen`` before it was committed. The
covers below ran on the routed trial database (``runs/eco2_trial.rst``)
and on release 2.1's (``runs/release-2.1.rst``). The trials also found
three faults of the route stage that the plan did not name: the router
read held wires 0.1 um longer at both ends than drawn, a tapped net routed
afresh found no clean access at some of its old pins, and a branch joined
to a router patch was open to the extraction. Each has its fix and run in
the trial record.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - failing case
     - severity
     - fix
     - covered by
   * - The read-data cut at ``core_rdata[3]``'s D pin lies behind the bridge's qualification. The kit has no enable flop, so the load-on-access and zero-on-write logic is gates in front of that pin. A spare gate selected by the address alone returns bit 3 on a write to ``IRQ_STATUS``, and after a read of 0x0C the held address keeps reloading ``core_rdata[3]`` every cycle, so an input error during the acknowledge changes it under the ``reg_clk`` capture.
     - serious
     - The new term is ORed into bit 3 of ``u_regs``' read data ahead of the bridge, whose qualification stays. The decode is counted against the island stock.
     - the sign-off's ``equiv`` and ``crossings`` on the mapped netlist before routing, and on the final netlist; the patched testbench's read back after a write of 0x8 to ``IRQ_STATUS`` with bit 3 set, and its input error during a read's acknowledge
   * - The own scan-chain check skips every spare, so a used spare flop stitched into a chain breaks the walk (wrong chain end, flops on no chain, a chain two short handed to the scan flush). The own spare check fails the same database where used inputs left their ties, used outputs are loaded, a used flop's scan data comes from a register, and ``dont_touch`` was cleared to reconnect.
     - serious
     - The mapping script writes the used spares with their roles. Both checks read the list, treat a used flop as a chain flop, check a used gate against the mapping and every other spare as before.
     - both checks on the trial database, passing with the list and failing without it; the scan flush with the chain two flops longer
   * - Holding only the trunks, as the flow's held-net method does, lets the router move neighbours, which a metal-only change has no cell to repair, and holding leaf nets the same way stalled the route at 48 markers.
     - serious
     - Every unchanged net is held as special wiring in a scratch session from the DEF, the changed nets are routed, and their wiring is spliced into the patched database. The stage fails if any other net's wiring differs.
     - the trial's comparison of every net's wiring with release 2.0's, zero router markers, and the sign-off's DRC on the spliced result
   * - A new flop's clock leaf chosen by distance can break skew or hold. Release 2.0 clocks its registers from 1.938 to 2.463 ns at the slow corner, so a new sink has about 75 ps before the skew limit, and a late leaf, a 250 um branch (about 50 ps) and the extra load on the leaf's sinks can break skew or the +0.044 ns hold, with no cell to recover it.
     - medium
     - The leaf is chosen by its extracted arrival at every corner with a margin, and every sink on it is timed again.
     - the own clock-tree check and the sign-off's timing on the trial database at every corner and mode
   * - Nothing ties the ECO's start to the taped-out base. ``[frozen]`` and the mask comparison use release 2.0 as ``make signoff`` rebuilds it, and a rebuild with another tool version or thread count can move a repair buffer, so ``base_layers`` would pass against a database that the silicon does not match.
     - serious
     - Release 2.0's release run commits a digest of each GDS layer and of the placed components (``scripts/checks/base_digest.py``). ``make signoff`` fails when the rebuild differs from it, the ECO stage stops unless its start matches, and the mask comparison is made against that base.
     - the digest check on the rebuild in the release run (``runs/release-2.0.rst``), and a scratch copy with one filler moved that fails it (``runs/own_checks.rst``, Release 2.0 start and base digest)

Release 3.0 review
------------------

Release 3.0 builds the block once more from one RTL with release 2.1's
function and cuts its busy and idle power with leaf clock gates
(:doc:`specification`, Clock gating). The plan for it was reviewed in the
same way, against the requirements, the earlier reviews and the released
specification, RTL, constraints, clock-tree script, idle-power check and
release records, with the power and skew figures recomputed from the
kit's Liberty and the records. Three faults were found. These were found
sound by reading: no cycle changes where a gate samples the enable that
the multiplexer used, register writes, a write and an event in one cycle,
the resets, scan shift, the trunk rule and the fanout limit with gate
inputs as trunks, enable hold, insertion, the idle target, and power
measured over the same window, workload and corner before and after.

The trial tree (``runs/trial_tree.rst``), the power breakdown
(``runs/power_breakdown.rst``), a first release run
(``runs/release-3.0-first-run.rst``, not a release) and the release run of
release 3.0 at ``eaae67c`` (``runs/release-3.0.rst``) have been run. The
release run closes each row.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - failing case
     - severity
     - fix
     - covered by
   * - A gate in place of a leaf buffer cannot drive its registers. ``sg13g2_slgcp_1`` has drive 1, and eight register clock pins (22 fF) with about 80 um of leaf wire (15 fF) give about 0.16 ns at the typical corner, over the sign-off's 150 ps limit at register clock pins, while the slow corner stays under the grade's 0.4 ns, so only the sign-off would fail.
     - serious
     - A leaf gate never drives registers. It is followed by a buffer one level above the leaf buffers, which drives at most eight of them, as at the unit gates, so a leaf gate clocks at most 64 registers.
     - the trial tree's own checks (``make trial-tree``, record ``runs/trial_tree.rst``): no gate drives a register, 59 ps worst register clock-pin slew at the typical corner; the release run: the sign-off's ``clocks`` check passed (16 of 16, worst register clock-pin slew 44.0 ps at the typical corner), and the own clock-tree check found 0 gates not one level above a leaf buffer and 0 nets over 8 loads at every corner and mode
   * - Gated leaves arrive later than ungated ones under the same tap. At 40 fF the gate takes 0.350 ns where ``sg13g2_buf_8`` takes 0.175 ns, so a gated register clocked at 2.40 ns moves to about 2.59 ns against the earliest at 1.938 ns, 0.65 ns of skew against the 0.6 ns limit. Paths from ungated registers into a gated group lose about 0.14 ns of hold at the fast corner against the +0.044 ns of release 2.0, and gated port registers move in the sign-off's window around the mean arrival.
     - serious
     - The tree is balanced with each gate counted as a stage with its own delay, so gated and ungated registers under one tap arrive together. A trial tree with the planned gates on the placed database gives skew, hold at the fast corner in both modes and the port window before the groups are fixed.
     - the trial tree (``make trial-tree``, record ``runs/trial_tree.rst``): skew 0.496 ns at the slow corner, gate means within -0.092 to +0.051 ns of their taps', hold +0.100 ns at the fast corner in both modes, port registers within +0.201 ns of the mean; on the first release run the sign-off's ``slack`` and ``clocks`` passed in both modes at every corner, and the own clock-tree check failed at 0.654 ns of skew on one gate whose level net was not repeated, fixed in ``4fc5113``; on the release run the own clock-tree check passed at every corner and mode (skew 0.527 ns, worst clock slew 0.219 ns at the slow corner), and the sign-off's ``slack`` (setup +0.432 ns, hold +0.040 ns at the fast corner) and ``clocks`` (``clk`` port window 0.221 ns against 0.5 ns) passed in both modes at every corner
   * - A busy-power goal of 40.0 mW, to be locked before the breakdown, is out of reach with holding groups alone. The busy window of 248,454 cycles holds eight frames, seven searches of 24,832 cycles fill 70% of it, and about 3,700 of the search unit's 4,200 registers load in every cycle by design (row windows and kernel words, accumulators and dump chain, 384 read captures, the 672-flop vector ring, the compare pipeline). Gating every holding group stops about 1,100 register clock pins a cycle, which gives about 42 to 44 mW at best and about 46 mW in practice, against 48.77 mW.
     - serious
     - The search's own stores are part of the release: the vector ring holds its contents and loads on a write, and the dump chain and read captures are gated outside the cycles in which they are used. The goal, a target of a late change, stands at 42.0 mW in ``signoff/efov.toml`` rather than in the locked limits, and the breakdown comes first.
     - the breakdown record ``runs/power_breakdown.rst``, which finds 35.4 of release 2.1's 45.4 mW in the clock network; ``power_mw`` of the first release run, 31.334 mW; ``power_mw`` of the release run, 31.379 mW, passing the goal of at most 42.0 mW in ``signoff/efov.toml``

Release 4.0 review
------------------

Release 4.0 adds a memory self-test of the ten macros through their BIST
ports, run over the register port, as a new tape-out base
(:doc:`specification`, Memory self-test). The plan for it was reviewed in
the same way, against the requirements and the released sequencer, mosaic
manager, register file and testbench, with the macros' datasheet,
behavioural model, Liberty and LEF. Four faults were found. These were
found sound by reading and recomputing: the test length of 20,480 cycles
with the quiet cycles, every March element in order on the 512-word
macros, setup and hold at the BIST inputs with delay cells, the compare
after a capture, ``A_BIST_CLK`` beside ``A_CLK`` on one leaf, the size,
the IR drop during the test, a start held during a frame, a flush, a held
command or the clear after reset, a frame offered during the test, a
register-port reset in mid-test, ``A_BIST_EN`` held off in scan, and its
maximum delay. Two points cannot be shown by reading and are left to the
release run: the bench's run time with the added cases, and the room in
the channel mouths for the new cells and nets.

The fault bench (``tests/mbist``) is the project's own testbench of the
self-test, with the kit's macro model behind a fault wrapper. The release
run is ``make signoff SIGNOFF_ARGS=--record`` followed by ``--release``
on the same database.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - failing case
     - severity
     - fix
     - covered by
   * - T1. A start held across a frame is taken in the cycle after the warp ends. The sequencer is back in its wait state, but the mosaic manager decides the leaving column's stream-out in that cycle and raises ``pending_column`` one edge later. The manager then reads the banks inside the test's quiet cycles, against the datasheet's ``A_BIST_EN`` rule. With the BIST port selected its reads return March data, which streams out on ``tile_valid`` under a real tile address, the column's pixels are lost, and the clear after the test starts in mid-stream.
     - serious
     - A start is taken only with the manager idle: its mode idle, no stream active or beginning, no column pending and no advance, from the registered ``mosaic_idle`` of ``u_mosaic``, with the sequencer's own ``advance`` register at 0. The mosaic unit gate stays open while a start is held.
     - ``test=self_test_meet``, with a start held across a frame whose warp advances the window over a written column and ``tile_ready`` held low, checking that the column streams out with the expected pixels before the test starts and that the ``A_BIST_EN`` assertion on every macro holds, and the ``selftest`` case in ``test=self_test``; the sign-off's bench check in the release run, on RTL and netlists
   * - T2. A result can stand for a test that has not run. After a passing power-up test ``done`` is 1 and ``failed`` 0 until the next core reset. A service-check start written while a frame runs or a column waits on ``tile_ready`` is held, and ``MBIST_STATUS`` still reads done and passed, while no register shows the held start.
     - serious
     - Taking a start clears ``done``, ``failed``, the fail flags and ``MBIST_FAIL``. ``MBIST_CTRL`` bit 0 reads 1 while a start is held. ``IRQ_STATUS`` bit 4 is set at the end of every test whatever its enable, and ``IRQ_ENABLE`` bit 4 gates it onto ``irq``.
     - ``test=self_test_meet``, reading ``MBIST_CTRL`` and ``MBIST_STATUS`` while a start is held, when it is taken and at its end, after an earlier passing and after a failing test; ``test=self_test``, with ``IRQ_STATUS`` bit 4 checked at ``IRQ_ENABLE`` bit 4 of 0 and of 1; the sign-off's bench check in the release run
   * - T3. A core reset in mid-test drops ``A_BIST_EN`` asynchronously during a BIST access, so the two quiet cycles cannot hold, and an assertion that keeps its history across the reset fails the mid-test reset case.
     - minor
     - Stated as the one accepted exception, because the arrays are then undefined and are cleared or written again before use. The assertion is off while ``rst_n`` is low and starts afresh on the first edge after.
     - ``test=self_test_meet``, with a core reset in mid-test and the assertion on every macro; the assertion seen failing once on an access inside the quiet cycles outside reset, in the fault bench (``tests/mbist``, ``make mbist-faults``); the sign-off's bench check in the release run
   * - T4. Two of release 3.0's bench checks fail on the new registers. The register-map probe writes a random value to 0x50 as an unused address, so in about half the seeds bit 0 starts a test and ``STATUS`` reads 0x11 against 0x10, and the ``IRQ_ENABLE`` read-back expects 0xF where release 4.0 returns 0x1F. The claim that software which never writes 0x50 sees release 3.0's block is false for the ``IRQ_ENABLE`` read-back.
     - minor
     - The probe moves to an unused address, the read-back mask widens to bit 4, and :doc:`interface` names the ``IRQ_ENABLE`` read-back of bit 4 as the one difference.
     - ``test=resets``, whose register-map check runs on the new RTL with every check of release 3.0 kept; the sign-off's bench check in the release run
