Release 4.0
===========

Release 4.0 adds a memory self-test of the ten SRAMs, run over the
register port (specification, Memory self-test), and is a new tape-out
base built from release 3.0's RTL and flow. It keeps release 2.0's die,
core, ports, pin order, pin shapes and macro places. Its database is the
one ``make signoff SIGNOFF_ARGS=--record`` built in a clean checkout whose
``build`` began empty, beside the locked limits, with eight threads, on a
machine of 15 cores and 48 GB. That run was not one uninterrupted run: it
stopped twice on faults of the project's own files, which were fixed in
the same checkout, and ``make`` then redid only the stages whose inputs
had changed.

A later run of ``make signoff`` at ``db82e14``, clean and without a stop,
rebuilt the same base, as its digest shows (Clean run).

.. list-table::
   :header-rows: 1

   * - commit
     - from, to (UTC, 2026-12-27)
     - what ran
     - end
   * - ``1271af2``
     - 18:39 to 19:35
     - synthesis to the flow's GDS, then the ECO round
     - exit 2: the ECO round's own guard stopped on hold falling from +0.022 to +0.005 ns by its estimate while it mended 75 slew and 1 capacitance misses
   * - ``8f45f13`` (the guard accepts a positive slack that shrinks)
     - 19:39 to 20:07
     - the ECO round and its finishing again, the own checks, the fault bench, the base digest and the sign-off
     - stopped by hand in the sign-off's DRC, after ``gatesim`` failed on one run (below); every other item and every own check had passed
   * - ``5100b61`` (the testbench's ``scan_out`` check)
     - 20:08 to 20:46
     - the own checks, the fault bench, the base digest, the sign-off and the views, on the same database
     - exit 0: ``SIGNOFF PASS efov``, every own check passing, views built

The layout stages before the ECO round ran once, at ``1271af2``, and
neither later commit changed their inputs, so a clean run at ``5100b61``
would take the same stages over the same inputs at the same thread count.
The clean run at ``db82e14`` (below) did, and matched the base digest
written by the last run.

.. figure:: release-4.0.png

   The routed layout of release 4.0 (``build/eco``), Metal2 to TopMetal1,
   drawn by ``flow/layout_image.py``.

Faults met in the run
---------------------

The ECO round repairs the flow's database against the sign-off's own
extraction. It found 75 slew and 1 capacitance misses, gave 25 long nets a
strong driver and 14 a stronger one, and its estimate of hold fell from
+0.022 to +0.005 ns. The round's rounds stop when no miss is left and hold
is at least zero, but its final guard failed on any slack lower than at
the start::

   eco: at start slew 75 capacitance 1 setup 0.31057468587071296 hold 0.02158950856975626
   eco: after round 1 slew 0 capacitance 0 setup 0.31057468587071296 hold 0.005209721690394539
   Error: eco.tcl, 508 eco: repair made hold worse: from slew 75 ...

A driver that mends a slow net also speeds its data, which takes margin
from a short path. The guard now fails only on more misses than at the
start or on a slack below zero and below its start, as the rounds
themselves accept. The sign-off's hold at the fast corner is +0.036 ns.

The self-test run ``self_test_meet`` ends with a test with ``test_mode`` at
1, in which every macro must fail. On the routed netlist ``scan_out``
then carries the chains, which ``test_mode`` lets out, and the testbench's
rule that ``scan_out`` stays 0 failed::

   FAIL  gatesim      23 of 24 items passed, 406 s
        fail final/test=self_test_meet: fails from seed1, seed2, seed3, ones: BENCH FAIL with 40 errors in self_test_meet, after: FAIL at 1838525.0 ns: scan_out 08 in func mode

The RTL ties ``scan_out`` to 0, so the run passed on the RTL and on the
synthesized netlist. The testbench now holds ``scan_out`` to 0 only while
``test_mode`` is 0.

Trials before the release run
-----------------------------

Three layouts of the self-test were taken to the first global route
before the release run, each with eight threads. The first two did not
settle there and were stopped, and each led to a change of the design.

.. list-table:: Pin channels at detailed placement (``channels: place_repair`` lines) and the route stage's first global route
   :header-rows: 1

   * - layout
     - kernel channel
     - frame channels
     - mosaic channels
     - first global route
   * - release 3.0 (release run)
     - 18.0%
     - 41.1%, 40.4%
     - 19.0%, 19.1%
     - settled after 33 rounds of extra iterations, no overflow
   * - a capture flop a read-data bit, compare in the channel (``1200ce3``)
     - 39.8%
     - 62.1%, 60.7%
     - 32.7%, 33.1%
     - over 100 rounds, double width dropped on 15 trunk nets, stopped after 25 min
   * - the units' captures, compare in the channel (``cd8b022``)
     - 28.6%
     - 51.4%, 50.5%
     - 26.0%, 26.3%
     - over 190 rounds, double width dropped on 8 trunk nets, stopped after 35 min
   * - the units' captures, compare at the mouth (``1271af2``, the release)
     - 18.4%
     - 41.9%, 40.7%
     - 19.4%, 19.9%
     - settled after 33 rounds, no overflow

The densities are the channel rows' cell area over their area. The first
layout gave each macro a new capture flop for every read-data bit (640
flops) and kept the compare in the channel. Its first global route on the
placed database left 825 congestion markers, all at the east ends of the
west column and its channel mouths, and the route stage on its tree was
still running extra iterations after 25 minutes, with the router dropping
the double-width rule of 15 clock trunk nets to find room, which the
trunk rule cannot accept. The first release attempt at ``1200ce3`` was
stopped in the same stage.

The compare was moved onto the units' existing read captures
(``u_search``'s frame and kernel captures, ``u_mosaic``'s capture words),
whose gates then open for the test, as the plan allows. ``A_DOUT`` gains
no load at all. The frame channels still stood at 51% with the compare's
440 gates and 28 registers in each channel, and the route stage's first
global route again ran past 190 rounds and dropped the double width of
eight trunk nets; lower layer adjustments (0.2, 0.15, 0.1 and 0.1 on
Metal2 to Metal5) on the same tree dropped it on nine. The second release
attempt at ``cd8b022`` was stopped there too.

The compare reads the captures' outputs, which run out of the channel to
the units in any case, so the compare was placed at the channel's mouth
with the units' logic, and only the pin registers (15 or 16 flops and the
wrappers' enable gate a channel) were held in the channel. The channels
then returned to release 3.0's densities, and the first global route
settled in 33 rounds with no overflow, as release 3.0's did. This is the
release.

Stages
------

Each stage's timing in the sign-off's modes (``stage_timing:`` lines of
the run's log), in ns, against release 3.0's run:

.. list-table::
   :header-rows: 1

   * - stage
     - setup, ``func``, slow
     - hold, ``func``, slow
     - hold, ``shift``, fast
     - release 3.0, the same three
   * - global placement (ideal clocks)
     - -1.918
     - -0.177
     - -0.096
     - -1.277, +0.037, +0.008
   * - detailed placement (ideal clocks)
     - +0.110
     - -0.258
     - -0.135
     - +0.084, +0.041, +0.009
   * - clock tree
     - +0.074
     - +0.293
     - +0.100
     - +0.055, +0.279, +0.100
   * - global routes
     - +0.372
     - +0.208
     - +0.041
     - +0.359, +0.242, +0.092
   * - flow's finished database (its own extraction)
     - +0.323
     - +0.197
     - +0.022
     - +0.428, +0.189, -0.001
   * - ECO round's finished database
     - +0.323
     - +0.199
     - +0.036
     - +0.432, +0.253, +0.040

Hold at detailed placement misses only on the self-test's address and
data pins of the macros, before the tree and its hold repair.

.. list-table::
   :header-rows: 1

   * - stage
     - release 4.0
     - release 3.0
   * - synthesis
     - 105,255 cells, 9,238 flops, 147 clock gates, 10 macros
     - 98,583 cells, 8,862 flops, 138 clock gates
   * - placement
     - 64,398 cells, 55.1% utilization, 476 free cells in the macro columns after global placement
     - 60,584 cells, 54.2%, 579
   * - tree
     - 147 gates, each one level above its leaf buffers; tree cells 1,214 ``buf_16``, 1,060 ``buf_8``, 50 ``buf_4``, 80 ``buf_2``, 23 delay cells
     - 138 gates
   * - global route
     - no overflow after 33 rounds of extra iterations; Metal2 31.5%, Metal3 41.8%, Metal4 11.1%, Metal5 13.5% of the resources used; 548 slew misses on the first round, 5 after repair
     - no overflow after 33 rounds; 29.4%, 40.7%, 9.8%, 13.0%; 364 and 4
   * - detailed route
     - no marker, 5,568,496 um, 490,064 vias; 139, 8 and 1 signal antenna diodes, 9 on the trunks; 742 spare landings kept
     - no marker, 5,295,651 um, 459,893 vias
   * - ECO round
     - at start 75 slew and 1 capacitance misses, hold +0.022 ns; 47 cells new or resized, 93 nets rewired, then none over and hold +0.005 ns by its own estimate; 921 trunk nets held, 1 of 1,655 leaf nets rerouted
     - 39 and 1, hold -0.001 ns; 38 cells, 76 nets
   * - final
     - 67,897 cells, 1,221,078 um2 of standard cells, 57.0% of the core (own utilization check)
     - 63,987 cells, 1,164,689 um2, 56.0%

Pin channels
------------

The self-test puts its pin registers (15 or 16 flops a channel) and the
wrappers' enable gates in the channels, with the repeaters, hold cells and
diodes of the self-test pins. The compare stands at each channel's mouth.
Cells of each channel after the ECO round's legalization (``channels:
eco_round`` lines):

.. list-table::
   :header-rows: 1

   * - channel
     - flops
     - buffers
     - clock
     - hold
     - diodes
     - ties
     - logic
     - release 3.0: flops, buffers, clock, hold, diodes, ties, logic
   * - 1, kernel banks
     - 143
     - 339
     - 37
     - 16
     - 125
     - 79
     - 1
     - 128, 320, 28, 1, 98, 102, 22
   * - 2, frame banks 0 and 1
     - 395
     - 460
     - 110
     - 30
     - 96
     - 101
     - 1
     - 380, 435, 105, 10, 112, 120, 0
   * - 3, frame banks 2 and 3
     - 395
     - 501
     - 107
     - 30
     - 92
     - 92
     - 1
     - 380, 466, 103, 11, 75, 130, 0
   * - 4, mosaic banks 0 and 1
     - 272
     - 401
     - 61
     - 18
     - 99
     - 92
     - 13
     - 256, 383, 56, 3, 64, 123, 26
   * - 5, mosaic banks 2 and 3
     - 272
     - 438
     - 65
     - 20
     - 97
     - 89
     - 19
     - 256, 386, 62, 4, 65, 128, 33

Each channel holds spares of its own (10 cells) in both releases. The
channels' density at detailed placement is in Trials above. Global
routing used 2.1 points more of Metal2 and 1.1 more of Metal3 than
release 3.0's and needed the same 33 rounds, and detailed routing 5.2%
more wire, with no marker in either release.

.. figure:: release-4.0-channel.png

   The pin channel of frame banks 0 and 1 and its east mouth (x 550 to
   1,000 um, y 1,060 to 1,270 um), cell outlines, with the 1,111 nets of
   the self-test (the nets on the macros' self-test pins and those of the
   channel stages' and the controller's registers) drawn over them
   (``make bist-picture``). The data background nets fan out along the
   channel to both macros' ``A_BIST_DIN`` pins; the compare logic stands
   east of the mouth.

Read paths
----------

Each macro's worst read path, from ``A_DOUT`` to the flops that capture it,
in ``func`` at the slow corner on the ECO round's database and its own
extraction (``make read-paths``), against release 3.0's run's database:

.. list-table::
   :header-rows: 1

   * - macro
     - release 3.0
     - release 4.0
   * - frame bank 0
     - +2.199 ns
     - +2.163 ns
   * - frame bank 1
     - +2.202 ns
     - +2.171 ns
   * - frame bank 2
     - +2.207 ns
     - +2.161 ns
   * - frame bank 3
     - +2.203 ns
     - +2.153 ns
   * - kernel bank 0
     - +2.316 ns
     - +2.391 ns
   * - kernel bank 1
     - +2.309 ns
     - +2.356 ns
   * - mosaic bank 0
     - +1.328 ns
     - +1.302 ns
   * - mosaic bank 1
     - +1.325 ns
     - +1.301 ns
   * - mosaic bank 2
     - +1.275 ns
     - +1.278 ns
   * - mosaic bank 3
     - +1.319 ns
     - +1.216 ns

``A_DOUT`` gains no load in release 4.0, so the differences come from the
new placement and tree: up to 0.103 ns less (mosaic bank 3) and up to
0.075 ns more (kernel bank 0).

Verdicts
--------

``make signoff`` ended with status 0 at 20:46. Its sign-off of level
``efov`` on ``build/eco``::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        16 of 16 items passed, 40 s
   PASS  slack        39 of 39 items passed, 111 s
   PASS  clocks       16 of 16 items passed, 188 s
   PASS  frozen       4 of 4 items passed, 193 s
   PASS  coverage     9 of 9 items passed, 195 s
   PASS  gatesim      24 of 24 items passed, 397 s
   PASS  mutants      2 of 2 items passed, 424 s
   PASS  power        4 of 4 items passed, 464 s
   PASS  ir           2 of 2 items passed, 626 s
   PASS  lvs          11 of 11 items passed, 723 s
   PASS  drc          3 of 3 items passed, 2188 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS efov: 30 passed; not applicable: rebuilt, levels, faults, record

(Lines of the report; the other checks passed as well: ``design``,
``placement``, ``size``, ``structure``, ``antenna``, ``grid``,
``parasitics``, ``electrical``, ``corners``, ``crossings``, ``equiv``,
``macros``, ``constrained``, ``exceptions``, ``sdc``, ``routing`` and
``rtl``.)

Every check passed in both modes at every corner: setup +0.371 ns at the
slow corner (``tile_ready`` to ``u_mosaic.tile_data[38]``), hold +0.036
ns at the fast corner (``u_input.g_capture[1].word[60]`` to the kernel
bank's ``A_DIN[60]``), no pin over the slew limit (worst
``u_frame_store.u_mbist_channel0.macro_en/RESET_B`` at 0.869 ns against
0.9 ns), capacitance or fanout, the register clock-pin slew at the
typical corner (50.9 ps against 150 ps), the port windows (``clk`` 0.074
ns at the slow corner against 0.5 ns), IR drop 0.096% (1.16 mV on
``VSS``), DRC with the kit's extra rules (862 rules), LVS (263,079
instances), equivalence of the routed netlist with the synthesis,
crossings, gate simulation of the twelve runs on both netlists from three
random starts and all ones, the bench (``frame_cycles`` 30,229,
``self_test_cycles`` 20,486), coverage (99.8% of lines and 99.4% of
branches), mutants (26 of 30, and 18 of 20 in control logic), the lock,
``[frozen]`` (ports, pin order, pins and outline as release 1.3's) and
the goals: ``power_mw`` 31.094 mW against at most 42.0 mW,
``bench_self_test_cycles`` 20,486 against at most 20,490,
``bench_frame_cycles`` and ``die_area_um2``. ``signoff/pending`` is
empty. The mutant draw's survivors are listed in the README; two of them,
in the channel stages' lowest-bit encoder, are caught by ``make
mbist-faults`` (below).

The ``efov`` rows of ``runs/signoff.csv`` and the base digest were then
committed in the same checkout (``0dab2e9``), and ``signoff run
signoff/efov.toml --release -D run=build/eco --out
build/signoff/efov-release`` ran there on the same database::

   PASS  bench        16 of 16 items passed, 41 s
   PASS  frozen       4 of 4 items passed, 232 s
   PASS  drc          3 of 3 items passed, 758 s
   PASS  lvs          11 of 11 items passed, 764 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS efov: 31 passed; not applicable: rebuilt, levels, faults

It ran from 20:53 to 21:06. Its DRC left out the kit's extra rules, as a
release run of over 10,000 cells does; the run above passed them.
Release 4.0 is signed off.

Base digest
-----------

With no digest committed, ``make signoff`` wrote
``signoff/efov_release40.digest`` from ``build/eco``::

   base_digest: 34 layers, 263079 components in 2683 bins written to signoff/efov_release40.digest

It is committed as a generated file that names this run. ``make signoff``
now compares each rebuild with it (``make check-base``), at the eight
threads of this run. No rebuild has been compared with it yet.

Own checks
----------

Every own check passed on ``build/eco`` in the last part of the run:

.. list-table:: Own checks, release 4.0 run
   :header-rows: 1

   * - check
     - result
   * - SDC grade, each mode's SDC and the flow's
     - PASS
   * - four-state reset simulation (Icarus)
     - PASS
   * - utilization and outline
     - PASS, 52.8% at the floorplan, 57.0% final, 67,897 cells
   * - trunk rule
     - PASS, 100.00% of 183,311.9 um on Metal4 and Metal5 at double width outside pin access
   * - TopMetal2
     - PASS, no shape
   * - clock tree, every corner and mode
     - PASS; ``clk`` 9,285 sinks, insertion 2.051 to 2.592 ns and skew 0.542 ns at the slow corner; worst clock slew 0.388 ns; 147 gates, each one level above its leaf buffers; no net over 8 loads
   * - scan chains and flush
     - PASS; 9,238 scan flops, chains 0 to 6 of 1,307 to 1,310 flops on ``clk`` and chain 7 of 81 on ``reg_clk``, 108 spare flops exempted; every chain flushed with no wrong bit
   * - idle power
     - PASS, idle 1.336 mW against busy 27.637 mW for the standard cells, 4.8% (limit 15%, release 3.0's bound 3.5 mW)
   * - interface
     - PASS, 219 pins and size as in release 1.3's abstract
   * - spares
     - PASS, 968 cells, 1.31% of the cell area, 212.1 um at worst, 2,540 pins with an access point
   * - self-test fault bench (``make mbist-faults``)
     - PASS: 48 runs and 2 wrapper runs as expected, 13 runs failing as they must on a broken compare and bad ``A_BIST_EN`` changes, both encoder mutants caught

The floorplan and scan check is not among these: it runs in ``make ci``
on the database of global placement. On the release layout's placement
(the same flow at ``1271af2``, in a trial folder) it found 77 pin
registers of the channel stages, all in their channels, and it failed on
a copy with one moved out.

Self-test power and IR
----------------------

``signoff run signoff/efov.toml -D run=build/eco -D workload=test=self_test
-D power_from=self_test_from_ns -D power_to=self_test_to_ns --only
power,ir --out build/signoff/efov-self-test`` (what ``make
power-self-test`` runs) on the same database, over the passing test of
the run ``self_test`` (22,553 to 227,415 ns)::

   PASS  power        4 of 4 items passed, 268 s
        annotated: 100 % (at least 95), of 228426 pins
        total: 88.27 mW on the run test=self_test, mode func, corner typ_1p20V_25C
   PASS  ir           2 of 2 items passed, 481 s
        drop/VSS: 0.102 % (at most 2), 1.22 mV at clkbuf_leaf_39_u_cg_search_logic_3_ungated (1374.96, 1454.91)
        drop/VDD: 0.11317 % (at most 2), 1.36 mV at u_cg_kernel_logic_0_buffer (856.08, 1579.53)
   figures: power_mw=88.27

It ran from 20:53 to 21:02 beside the ``--release`` run.

The macros take 53.08 mW while all ten run, against the plan's estimate of
about 63 mW. The standard cells take 35.19 mW, of which 17.82 mW is the
clock network, since the search and mosaic unit gates stay open for the
read captures.

Fault bench
-----------

``make mbist-faults`` in the run:

.. list-table::
   :header-rows: 1

   * - runs
     - result
   * - 40: a stuck-at-0 and a stuck-at-1 cell, a stuck address line and a transition fault in each macro
     - each found, with the faulty macro's flag alone and the record's macro, address, bit, element and background as the bench's own March C- gives them
   * - 2 bridges, 1 cell stuck in two macros, 2 last-read faults
     - found; the record names the lower macro; the last reads are compared before ``done``
   * - good arrays, a checker test, a core reset in mid-test
     - pass, the checker's record 0x123CF2, the reset drops the result and ``A_BIST_EN`` at once
   * - 7 on a channel with a broken compare, 6 wrapper runs with accesses around ``A_BIST_EN`` changes
     - every one fails as it must
   * - the two encoder mutants of the sign-off's draw
     - caught by cell faults in macros 4 and 5 and in macros 8 and 9

Release 3.0 beside its lock
---------------------------

In a clone checked out at ``eaae67c``, ``scripts/build/release_lock.sh
eaae67c DEST`` wrote 48 files. ``signoff run signoff/efov.toml --only
lock`` passed beside that lock::

   PASS  lock         2 of 2 items passed, 0 s
        pass files: 0 of 48 locked files are missing or changed
        pass limits: 0 locked limits files of this name are not included

and failed beside the present lock::

   FAIL  lock         1 of 2 items passed, 0 s
        fail files: 1 of 1 locked files are missing or changed: signoff/efov.limits.toml

Clean run
---------

``make signoff SIGNOFF_ARGS=--record`` was then run once more, without a
stop, in a clean clone of ``db82e14`` (the release's RTL, flow and
testbench, with this record's first version) whose ``build`` began empty,
beside the locked limits, with eight threads, from 04:26 to 07:05 UTC on
2026-12-28, beside other runs on the same machine. It exited 0::

   base_digest: PASS 34 layers and 263079 components as in signoff/efov_release40.digest
   SIGNOFF PASS efov: 30 passed; not applicable: rebuilt, levels, faults, record

Every own check passed, the fault bench passed, and the figures that
``--record`` wrote into ``runs/signoff.csv`` were those already committed,
byte for byte (setup +0.371 ns, hold +0.036 ns, ``power_mw`` 31.094,
``bench_frame_cycles`` 30,229, ``bench_self_test_cycles`` 20,486). The
ECO round found 75 slew and 1 capacitance misses, as in the first run.
``signoff run signoff/efov.toml --release -D run=build/eco`` on that
database passed (31 passed, record 23 of 23).

Not run
-------

The own checks ran on the final database only, as in earlier releases.
