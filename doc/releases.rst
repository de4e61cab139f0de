Releases
========

Every release of ``efov`` is one commit, signed off by one recorded run of
``make signoff`` from a clean checkout of that commit, at eight threads and
with a ``build`` folder that began empty. Its record is kept under
``runs/``. Release 2.0 was the first tape-out base, and release 2.1
changes its metal and via layers alone. Release 3.0 is a new
tape-out base with release 2.1's function and clock gating to cut its
power (:doc:`specification`, Clock gating). Release 4.0 is the next base,
with a memory self-test of the ten SRAMs that the system and the tester
run over the register port (:doc:`specification`, Memory self-test), and
release 4.1 is a base again, with two faults of release 4.0's function
mended. Release 4.2 is a base with release 4.1's function and an antenna
diode beside each macro pin, since release 4.1's GDS broke the kit's
antenna ratio at an SRAM input.

.. list-table::
   :header-rows: 1
   :widths: 8 10 36 16 30

   * - release
     - commit
     - change
     - levels
     - sign-off
   * - 1.0
     - ``a4b0232``
     - first layout from RTL to GDS
     - ``efov``
     - ``SIGNOFF OPEN`` on slew, not signed off
   * - 1.1
     - ``628ed1a``
     - ECO round on the sign-off's extraction
     - ``efov``
     - ``SIGNOFF PASS``, own trunk-rule check failing
   * - 1.2
     - ``28229c6``
     - trunks routed first, in a session of their own
     - ``efov``
     - ``SIGNOFF PASS``, every own check passing
   * - 1.3
     - ``8ce0802``
     - ECO 1 on release 1.2's database: ``IRQ_ENABLE`` and ``IRQ_STATUS`` bit 2
     - ``efov``, ``efov_eco1``
     - ``SIGNOFF PASS`` at both levels
   * - 2.0
     - ``c229d7e``
     - built anew from release 1.3's function, with spare cells; the tape-out base
     - ``efov``
     - ``SIGNOFF PASS``
   * - 2.1
     - ``bb08645``
     - ECO 2 on release 2.0, in the metal and via layers alone: bit 3 of ``IRQ_STATUS`` and ``IRQ_ENABLE``
     - ``efov``, ``efov_eco2``
     - ``SIGNOFF PASS`` at both levels
   * - 3.0
     - ``eaae67c`` (figures and digest ``33414db``)
     - built anew from release 2.1's function with 130 leaf clock gates; the new tape-out base
     - ``efov``
     - ``SIGNOFF PASS``, ``--release`` passing
   * - 4.0
     - ``1271af2`` (figures and digest ``0dab2e9``)
     - built anew from release 3.0 with the memory self-test of the ten SRAMs over the register port; the new tape-out base
     - ``efov``
     - ``SIGNOFF PASS``, ``--release`` passing; the release run was resumed twice, and a clean run at ``db82e14`` rebuilt the same base (see Release 4.0)
   * - 4.1
     - ``ddbf82f`` (figures and digest ``10877b7``)
     - built anew from release 4.0 with the register port's request held over a reset served once and 1/8-pixel motion vectors; the new tape-out base
     - ``efov``
     - ``SIGNOFF PASS``, ``--release`` passing; the release run was resumed three times for the ECO round (see Release 4.1)
   * - 4.2
     - ``0a7ad67`` (figures and digest ``59c3c0b``)
     - built anew from release 4.1 with an antenna diode beside each macro input and each pin that a macro output drives; the new tape-out base
     - ``efov``
     - ``SIGNOFF PASS``, ``--release`` passing, the strict antenna check passing (see Release 4.2)

The records are ``runs/release-1.0.rst`` to ``runs/release-4.2.rst``, one
for each release. The register bits that each release added are marked in
:doc:`interface`.

Release 1.0
-----------

Release 1.0 is the first layout of the block from synthesis to GDS. Its
run ended::

   SIGNOFF OPEN efov (not signed off): 27 passed; open: electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

with 39 pins over the 0.9 ns slew limit at the slow corner and 13 at the
typical corner. The own trunk-rule check failed at 97.89% of the trunk
length (274 of 622 trunk nets). Setup slack was +0.161 ns, hold slack
+0.018 ns and power 48.75 mW.

Release 1.1
-----------

Release 1.1 adds the ECO round, which repairs the flow's database on the
sign-off's own extraction with a 5% slew margin. It gave 24 nets a strong
driver and 2 a stronger one, and every slew pin was repaired. The
sign-off and the release run on the same database ended::

   SIGNOFF PASS efov: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS efov: 30 passed; not applicable: frozen, rebuilt, levels, faults

``make signoff`` still ended with status 2, because the own trunk-rule
check stayed at 97.89%.

Release 1.2
-----------

Release 1.2 routes the clock trunks before every other net, alone, in a
session that fails on any trunk wire off Metal4 and Metal5
(``runs/trunk_rule.rst``). The sign-off and the release run ended as
release 1.1's, with 29 and 30 checks passed, and every own check passed,
the trunk rule at 100.00% among them. It is the first release whose own
checks all passed.

Release 1.3
-----------

Release 1.3 adds the interrupt enable register ``IRQ_ENABLE`` and the
fit-failure interrupt (``IRQ_STATUS`` bit 2) as a functional ECO on
release 1.2's routed database. The fan-in cones of the changed registers
were copied from a new synthesis into that database, and only the new
cells were placed and routed. Its own level ``efov_eco1`` kept the ports,
pin order, outline and placement under ``[frozen]`` with 64 listed
exceptions, and its goals passed at the trial's figures: 162 cells added,
64 removed, 1 resized, none moved and 545 nets rerouted. The run signed
off both levels::

   SIGNOFF PASS efov: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS efov_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS efov_eco1: 31 passed; not applicable: rebuilt, levels, faults

The last line is the release run of level ``efov_eco1``. The scan chains
held 1,256, 1,256, 1,263, 1,257, 1,257, 1,256 and 1,257 flops on ``clk``
and 81 on ``reg_clk``.

Release 2.0
-----------

Release 2.0 builds the block once more from one RTL with release 1.3's
function, so that the database of record needs no patch, and carries spare
cells so that a change after tape-out can be made in the metal layers
alone. Its record is ``make signoff SIGNOFF_ARGS=--record``, then
``signoff run signoff/efov.toml --release`` on the same database in the
same checkout::

   SIGNOFF PASS efov: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS efov: 31 passed; not applicable: rebuilt, levels, faults

Every check passed in both modes at every corner, ``[frozen]`` among them,
both goals were met, the pending list was empty and every own check
passed. The rebuild matched the taped-out base: the digest of every GDS
layer and placed component (34 layers and 264,449 components) that the
release run at ``36d5668`` had given passed on this run's database and
GDS, which repeat that run's byte for byte. The two earlier release runs,
at ``f156581`` and ``36d5668``, were stopped by ``[frozen]`` alone,
because its start then held release 1.3's die, rows and pins without a
component, which the check cannot read as a netlist. The start at
``c229d7e`` carries release 1.3's ten macros in their places.

.. list-table:: What release 2.0 changed for the chip
   :header-rows: 1

   * - item
     - release 1.3
     - release 2.0
   * - die, core, ports, pin order, pin shapes
     -
     - unchanged; the own interface check compares the abstract with release 1.3's, pin by pin
   * - function at the ports and registers
     - release 1.2's with ``IRQ_ENABLE`` and ``IRQ_STATUS`` bit 2
     - the same
   * - layout
     - release 1.2's database with ECO 1
     - placed and routed anew
   * - spare cells
     - none
     - 54 islands and a group in each of the five pin channels, 968 cells, 1.31% of the standard-cell area
   * - scan chains
     - see Release 1.3
     - stitched anew: 1,257, 1,257, 1,259, 1,258, 1,257, 1,257 and 1,257 flops on ``clk``, 81 on ``reg_clk``; the 108 spare flops in none
   * - views
     - GDS, LEF, Liberty, netlist, SPEF, SDC, reports
     - the same and the spare map

The flow changed as follows.

- The spares are placed after global placement, once the scan chains are
  stitched: islands on a staggered lattice that keeps every point of a
  standard-cell row within 250 um of an island, and a group in the middle
  of each pin channel (:doc:`specification`, Spare cells).
- Each input repeater deep in a pin channel gets an antenna diode when it
  is placed, so the route stage is antenna-clean by the router's check.
- The flow's constraints cut every path from ``test_mode``, and every stage
  prints setup and hold in ``func`` and ``shift`` at the slow and fast
  corners with the modes' own constraints.
- Every legalization counts, per pin channel, the cells by kind, the cells
  that it moved in and the foreign cells.
- The ECO round gives a net over 600 um to its farthest load a strong
  buffer halfway there, or beside the driver where halfway lies over a
  macro or its halo, and moves a spare flop clocked later than the skew
  limit allows onto an earlier leaf net with room.
- ``[frozen]`` holds release 1.3's ports, pin order, pins and outline, from
  a DEF of release 1.3's floorplan with its ten macros
  (``signoff/efov_release13.def``, written by ``make frozen-start``).
- ``make signoff`` compared the rebuilt database and GDS with the digest of
  the taped-out base (``signoff/efov_release20.digest``) and failed on any
  difference.

Release 2.1
-----------

Release 2.1 adds a fourth interrupt cause, the input error, in bit 3 of
``IRQ_STATUS`` with its enable in bit 3 of ``IRQ_ENABLE``, as a change in
the metal and via layers alone on release 2.0's database. Its record is
one uninterrupted ``make signoff SIGNOFF_ARGS=--record``, which rebuilt
release 2.0, compared it with the taped-out base's digest, signed it off,
made ECO 2 on it and signed off level ``efov_eco2``, then ``signoff run
signoff/efov_eco2.toml --release`` on the same database in the same
checkout::

   SIGNOFF PASS efov: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS efov_eco2: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS efov_eco2: 31 passed; not applicable: rebuilt, levels, faults

Every check passed in both modes at every corner at both levels. At level
``efov_eco2`` these included ``[frozen]`` with ``base_layers`` and its
eight goals: no cell added, removed, resized or moved, and 50 nets
rerouted against at most 54. The pending list was empty, every own check
passed on both databases, and the mask comparison found nine metal and via
layers changed and no other.

.. list-table:: What release 2.1 changed for the chip
   :header-rows: 1

   * - item
     - release 2.0
     - release 2.1
   * - registers
     - ``IRQ_STATUS`` and ``IRQ_ENABLE`` bits 2:0
     - bit 3 of each (the input error); ``IRQ_ENABLE`` still resets to 0x3, and software that never writes ``IRQ_ENABLE`` bit 3 sees release 2.0's registers and ``irq``
   * - die, core, ports, pin order, pin shapes, cells, fill
     -
     - unchanged (``[frozen]`` with ``base_layers``)
   * - masks
     -
     - nine change, all metal and via: Metal1 to Metal5 and Via1 to Via4 (GDS ``8/0 10/0 19/0 29/0 30/0 49/0 50/0 66/0 67/0``); the other 25 layers of the digest are unchanged
   * - scan chains
     - chain 3 of 1,258 flops
     - chain 3 of 1,260 flops: ``irq_status[3]`` and ``irq_enable[3]`` between ``core_rdata[17]`` and ``core_rdata[29]``; the other chains unchanged
   * - spares
     - 968 cells, 108 of them flops
     - 19 used: 2 flops, 13 gates and inverters (one ``nand2`` a copy of a write strobe) and 4 buffers (two copies or repeats of decode terms, two repeaters); 949 left, 106 of them flops
   * - nets
     -
     - 50 rerouted: 19 new, 12 tapped nets keeping their wiring with a branch, 19 that lost a pin; no other net's wiring changed
   * - views
     - of release 2.0's database
     - of ECO 2's database

ECO 2 found the change by synthesizing the new RTL and comparing it with
release 2.0's netlist, mapped it onto spares by distance, cut the read
data ahead of the bridge's qualification, chose each new flop's clock
leaf by its extracted arrival at every corner and stitched both flops into
chain 3. It routed the changed nets with every other net held as special
wiring and spliced their wiring into the database. The trials and their
three route faults are in ``runs/eco2_trial.rst``.

These weaknesses were left at release 2.1. Its route of the changed nets
rested on three fixes that the plan did not have: held wires shortened by
half their width at each end, tapped nets that keep their wiring and gain
a branch through a via, and variants of the mapping with copies of the
decode terms. 79 of release 2.0's 742 spare outputs had no clear Metal2
landing under its wiring, so a metal-only change could not use them. The
worst slew estimate at mapping was 0.799 ns, on a one-drive ``nand2``
copy of the ``IRQ_ENABLE`` write strobe over 376 um, and the sign-off
found no pin over the limit. The route stage's check that a branch
reaches its pin, and the splice's stop on a net of two or more pins
without wiring, were not seen failing on a bad input. ECO 2's stages left
the repository with the start of release 3.0.

Release 4.2
-----------

Release 4.2 builds the block once more from release 4.1's RTL and flow,
with an antenna diode (``sg13g2_antennanp``) beside each of the 2,848
connected inputs of the ten SRAM macros and each of the 1,408 cell inputs
that the macros' read data drive (``flow/diodes.tcl``). Release 4.1's
GDS breaks the kit's antenna ratio at a gate inside
``u_mosaic_store.u_bank1.u_macro``, under its ``A_ADDR[4]`` and
``A_ADDR[9]`` pins, at 233.0 from Metal2 up against 200 (own
``check-antenna`` on a rebuild of release 4.1 that matched its digest).
The sign-off's antenna check (``check_antennas``) does not see such
faults: it reads the macros' LEF abstracts, not the metal and the gates inside them, and
the kit's rule counts a driver or a diode only from the metal that joins
it to the gate. The route stage places each diode in the free sites
nearest its pin, before its own antenna repair, and the ECO round adds
any that its buffers leave missing. The own check ``check-antenna`` runs
a strict copy of the kit's antenna deck on the GDS, in which a diode or a
driver protects a gate at a layer only where that layer's metal and
those below join them. Release 4.2 keeps release 2.0's die, core, ports,
pin order, pin shapes and macro places, and release 4.1's function,
registers and self-test.

Its record is ``runs/release-4.2.rst``. A first run at ``49d76a7``
ended ``SIGNOFF FAIL`` on ``electrical``: the ECO round had put a buffer
halfway along a 1.6 mm net and left its ``sg13g2_inv_2`` driver to drive
the first 806 um, at 0.982 ns against the 0.9 ns limit. The round now
also gives a weak driver that is left more than 300 um from such buffers
a ``sg13g2_buf_8`` in the free sites nearest it (``222b2b8``, then
``0a7ad67``, since at the driver's own place legalization moved the
buffer out of its full pin channel and the round dropped it). The release
run is ``make signoff SIGNOFF_ARGS=--record`` in a clean checkout with
eight threads, begun at ``e5b26c4``, whose layout was the first run's
byte for byte, stopped by hand in its own checks, resumed in the same
checkout at ``222b2b8`` and stopped after the ECO round, and resumed at
``0a7ad67``, which redid the ECO round and everything after it:
``SIGNOFF PASS efov`` (30 passed), every own check and the fault bench
passing, then ``--release`` on the same database and the sign-off's power
and IR checks with the self-test as their workload. Setup is +0.332 ns,
hold +0.039 ns and busy power 30.10 mW. The run wrote
``signoff/efov_release42.digest``, committed with the ``efov`` rows of
``runs/signoff.csv`` in ``59c3c0b``. A clean ``make signoff
SIGNOFF_ARGS=--record`` at ``5448c39``, from an empty ``build`` and
without a stop, rebuilt the same base (its digest matched), passed the
sign-off and every own check, wrote the same figures byte for byte, and
``--release`` passed on its database (``runs/release-4.2.rst``, Clean
run).

The strict check finds no marker at a macro pin or at a pin that a macro
drives. It finds one gate over 200: an input of ``_105503_``
(``sg13g2_xnor2_1``), on a net between standard cells, at 200.6 from
Metal4 up, which stands under the check's allowance of 220.

Release 4.1
-----------

Release 4.1 builds the block once more from release 4.0's RTL and flow
with two faults of its function mended. The register port no longer
serves a request a second time when the master still holds an
acknowledged ``reg_req`` over a reset (:doc:`interface`, Resets at the
ports), and the motion vectors carry a fraction in 1/8 pixel from an
equiangular fit through the best sum and its neighbours, so that a sweep
of a tenth of a pixel a frame moves the mosaic at about its own speed
(:doc:`specification`, Motion vector). The fit scales by 2^15 to match.
Release 4.1 keeps release 2.0's die, core, ports, pin order, pin shapes
and macro places, and release 4.0's registers and self-test.

Its record is ``runs/release-4.1.rst``: ``make signoff
SIGNOFF_ARGS=--record`` in a clean checkout with eight threads, begun at
``e217aa5`` and resumed in the same checkout at ``5d68924``, ``74ed162``
and ``ddbf82f``, each time for the ECO round, ``SIGNOFF PASS efov`` (30
passed), every own check and the fault bench passing, then ``--release``
on the same database (31 passed) and the sign-off's power and IR checks
with the self-test as their workload. Busy power is 30.08 mW against the
goal of 42.0 mW, idle standard-cell power 1.170 mW (4.4% of busy), setup
+0.376 ns and hold +0.039 ns. The run wrote
``signoff/efov_release41.digest``, committed with the ``efov`` rows of
``runs/signoff.csv`` in ``10877b7``. A clean ``make signoff`` at ``ddbf82f``
from an empty ``build``, run without a stop beside it, rebuilt the same
ECO round's database (``final.def`` byte for byte, the digest matched);
its sign-off had not ended when the record was written. A clean ``make check-base`` at ``f4a2214`` matched the digest as well
(``runs/release-4.2.rst``, Release 4.1's GDS in the strict check).

The flow is release 4.0's, with two changes to the ECO round: a driver
that becomes a ``sg13g2_buf_16`` is swapped after every new buffer is
inserted, and a long net whose halfway point lies over a macro gets a
buffer for each far group of loads at the group's channel mouth. No ECO
script or patch serves this layout; those of releases 1.3 and 2.1 run at
their own commits (Rebuilding a release).

Release 4.0
-----------

Release 4.0 builds the block once more from release 3.0's RTL and flow
with a memory self-test of the ten SRAMs added: the controller ``u_mbist``
next to the sequencer, a stage in each of the five pin channels that
drives the macros' BIST ports and compares the units' read captures, the
registers ``MBIST_CTRL``, ``MBIST_STATUS`` and ``MBIST_FAIL``, and bit 4 of
``IRQ_STATUS`` and ``IRQ_ENABLE``. The test is March C- with two data
backgrounds over all ten macros at once and takes 20,489 core cycles. The
lock now holds the limits alone, so the testbench, model, case generator
and cases changed with the RTL, and the testbench reads its cases from
``tests/cases/`` again. Release 4.0 keeps release 2.0's die, core, ports,
pin order, pin shapes and macro places.

Its record is ``runs/release-4.0.rst``: ``make signoff
SIGNOFF_ARGS=--record`` in a clean checkout with eight threads, begun at
``1271af2`` and resumed in the same checkout at ``8f45f13`` (the ECO
round's hold guard) and at ``5100b61`` (the testbench's ``scan_out``
rule), ``SIGNOFF PASS efov`` (30 passed), every own check and the fault
bench passing, then ``--release`` on the same database and the sign-off's
power and IR checks with the self-test as their workload. Busy power is
31.094 mW against the goal of 42.0 mW (release 3.0: 31.379 mW), idle
standard-cell power 1.336 mW (4.8% of busy), setup +0.371 ns and hold
+0.036 ns. During the self-test the block takes 88.27 mW and its static
IR drop is 0.113%. The run wrote ``signoff/efov_release40.digest``,
committed with the ``efov`` rows of ``runs/signoff.csv`` in ``0dab2e9``.
A clean ``make signoff SIGNOFF_ARGS=--record`` at ``db82e14``, with the
same RTL, flow and testbench, ran without a stop from an empty ``build``:
its rebuild matched that digest, ``SIGNOFF PASS efov`` (30 passed) and
every own check passed, it recorded the same figures, and ``--release``
passed on its database (31 passed).

The flow changed as follows.

- Placement holds each channel stage's pin registers in its channel, and
  the compare stands at the channel's mouth.
- The tree stage counts a macro's second clock pin (``A_BIST_CLK``, on
  the net of ``A_CLK``) as a sink, and the own clock-tree, clock-pin slew
  and trunk checks count it too.
- ``A_BIST_EN`` gets a maximum delay of one core period in ``func``.
- The ECO round accepts a positive slack that shrinks in repair.
- ``make mbist-faults``, ``make power-self-test``, ``make read-paths`` and
  ``make bist-picture`` were added, and ``make signoff`` runs the fault
  bench beside the own checks.

Release 3.0
-----------

Release 3.0 builds the block once more from one RTL with release 2.1's
function, ECO 2's RTL, model, case generator and testbench changes folded
into the sources, and cuts its busy and idle power by clock gating: 130
leaf gates beside the eight unit gates, each an ``efov_clock_gate`` with
its test enable on ``scan_en``, in the search unit's vector store, dump
chain, read captures and compare groups and in the holding groups, register
copies and statistics of the other units. It keeps release 2.0's die,
core, ports, pin order, pin shapes and macro places. Its record is
``runs/release-3.0.rst``: ``make signoff SIGNOFF_ARGS=--record`` in a
clean checkout of ``eaae67c`` with eight threads, ``SIGNOFF PASS efov``
(30 passed), every own check passing, then ``--release`` on the same
database (31 passed, ``record`` 20 of 20). Busy power (``power_mw``) fell
from release 2.0's 48.77 mW to 31.379 mW, against the goal of 42.0 mW,
and idle standard-cell power from 4.13 to 1.258 mW (4.5% of busy). Setup
is +0.432 ns and hold +0.040 ns. The run wrote the release's base digest,
``signoff/efov_release30.digest``, committed in ``33414db`` with the
``efov`` rows of ``runs/signoff.csv``.

The flow changed as follows.

- The tree stage puts each leaf gate behind its own buffer, one level above
  at most eight leaf buffers, under the tap of its registers, and balances
  the tree with the gate counted as a stage. A gate whose registers span
  regions gets a ``sg13g2_buf_16`` and repeaters at most 250 um apart.
  ``make trial-tree`` builds the stage on a copy of a placed database.
- The route stage and the ECO round keep a Via1 landing at every open
  spare pin, and the own spare check fails a spare pin without an access
  point. Spare flops take the clock of the nearest core registers.
- ``make power-breakdown`` and ``make power-activity`` give the power by
  unit and group of a finished run and the load share of each register
  group from the RTL.
- ``make signoff`` builds level ``efov`` alone and compares each rebuild
  with release 3.0's digest.

A first release run at ``24cc2e7`` (``runs/release-3.0-first-run.rst``)
failed on the bench's case folder, one leaf gate's level net and two spare
flops' clock; ``4fc5113`` fixed the three.

Rebuilding a release
--------------------

A release is rebuilt from its own commit, beside the files that were
locked for it. The sign-off's ``lock`` item compares the checkout with the
lock folder that ``signoff`` reads beside it, and the present lock holds
the limits of level ``efov`` alone, since release 4.0 changes the RTL, the
model, the cases and the testbench. Its planned size of 72,000 cells
differs from the 64,000 of release 3.0's lock, so every older commit's
``lock`` item fails beside the present lock, and an older release is
rebuilt beside a lock written for its commit. Releases 4.0 and 4.1 are
rebuilt beside the present lock: release 4.0 by ``make signoff`` at
``db82e14``, which compares the rebuild with
``signoff/efov_release40.digest``, release 4.1 at ``f4a2214``, which
compares it with ``signoff/efov_release41.digest``, and release 4.2 at the
head, which compares it with ``signoff/efov_release42.digest``.

Release 3.0 is rebuilt from ``eaae67c``, beside a lock that
``scripts/build/release_lock.sh eaae67c DEST`` writes (48 files); commit
``33414db`` adds its digest, which that commit's ``make signoff`` then
compares. At ``eaae67c`` the ``lock`` item (``signoff run
signoff/efov.toml --only lock``) passed beside such a lock, 0 of 48 locked
files changed, and failed beside the present lock, on
``signoff/efov.limits.toml`` (``runs/release-4.0.rst``, Release 3.0 beside
its lock). A rebuild of release 3.0 at ``c3b37fc`` (``make check-base``,
eight threads, beside release 3.0's own lock) matched its digest, with
``build/eco/final.def`` the release run's byte for byte
(``runs/release-3.0.rst``, Rebuild).

``scripts/build/release_lock.sh COMMIT DEST`` writes such a lock into
``DEST/lock`` from the commit's own copies of ``rtl/``,
``model/efov_model.py``, ``model/gen_cases.py``, ``tb/efov_tb.sv``,
``tests/cases/`` and every ``signoff/*.limits.toml``, taken with ``git
archive`` from the repository in which it is run. It stops if
``DEST/lock`` exists, and prints the number of files written. ``DEST`` is
the folder beside the checkout in which ``signoff lock`` looks for the
lock, as in the example below. Releases 2.0 and 2.1 are both rebuilt from ``bb08645``, whose
``make signoff`` builds release 2.0, checks it against the taped-out
base's digest and signs it off, then makes and signs off ECO 2:

.. code-block:: sh

   release=/scratch/release-2.1
   git clone . $release/efov
   git -C $release/efov checkout bb08645
   scripts/build/release_lock.sh bb08645 $release/shared
   mkdir $release/build
   cd $release/efov
   ln -s $release/build build
   make signoff

.. list-table::
   :header-rows: 1

   * - release
     - rebuild from
     - levels
     - files in the lock
   * - 4.2
     - the head, digest in ``59c3c0b``
     - ``efov``
     - the present lock
   * - 4.1
     - ``f4a2214``, digest in ``10877b7``
     - ``efov``
     - the present lock
   * - 4.0
     - ``db82e14``
     - ``efov``
     - the present lock
   * - 3.0
     - ``eaae67c``, digest in ``33414db``
     - ``efov``
     - 48
   * - 2.0 and 2.1
     - ``bb08645``
     - ``efov`` (release 2.0) and ``efov_eco2`` (release 2.1)
     - 49
   * - 1.3
     - ``8ce0802``
     - ``efov`` (release 1.2's database) and ``efov_eco1``
     - 49
   * - 1.2
     - ``28229c6``
     - ``efov``
     - 48
   * - 1.1
     - ``628ed1a``
     - ``efov``
     - 48
   * - 1.0
     - ``a4b0232``
     - ``efov``
     - 48

Release 2.0 alone is also built by its own commit, ``c229d7e``.

Only the ``lock`` item has been tried this way, on a checkout of each
commit beside the lock that the script wrote for it
(``signoff run CONFIG --only lock``). It passed at every commit of the
table, at both levels of ``bb08645`` and at ``c229d7e``. At ``8ce0802``
and ``28229c6`` it failed beside release 2.0's lock, on the five files
that release 2.0's lock changed. At ``bb08645`` it failed beside the
present lock, on ``model/efov_model.py``, ``model/gen_cases.py``,
``tb/efov_tb.sv`` and two of the cases. No release has yet been rebuilt in
full beside a lock that the script wrote.
