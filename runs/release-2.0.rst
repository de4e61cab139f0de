Release 2.0
===========

Release 2.0 is commit ``c229d7e``. Its record is one ``make signoff
SIGNOFF_ARGS=--record`` at that commit with eight threads, in a clean
checkout (``git clone``, ``build`` a link to an empty folder) beside the
locked limits, on a machine of 15 cores and 48 GB, with no stop between,
then ``signoff run signoff/efov.toml --release -D run=build/eco`` in the
same checkout on the same database. It ran from 16:32 to 18:30 UTC on
2026-12-26, 1 h 58 min wall clock, and the release run after it from
18:30 to 18:43.

Commit ``c229d7e`` changes no input of the layout. Its ``[frozen]`` start
is release 1.3's floorplan with the ten macros in their places, which the
check can read as a netlist, and ``make signoff`` compares the rebuilt
database and GDS with the committed digest of the taped-out base before
the sign-off. The run rebuilt the database of the ``36d5668`` release run
byte for byte (``build/flow/final.def`` and ``build/eco/final.def``
identical, every figure line of ``make.log`` the same), and the digest
check passed::

   base_digest: PASS 34 layers and 264449 components as in signoff/efov_release20.digest

Two earlier release runs were stopped by ``[frozen]`` alone, whose start
then held release 1.3's die, rows and pins without a component
(``start.v holds no cell in efov``). The first, at ``f156581`` (10:27 to
12:39), had setup at +0.129 ns. Its ECO round put the strong buffer of a
722 um net halfway along it, which lay over a mosaic macro, and
legalization took the buffer 365 um on to the far load's channel, so the
net's ``sg13g2_buf_4`` driver kept 246 fF of wire. The second, at
``36d5668`` (13:12 to 15:01), keeps such a buffer beside the driver and
gave the database of record, from which the digest was written. The stage
times, stage figures and own-check figures below are those of the
``36d5668`` run, which this run repeated line for line, with the first
run's where they differ.

.. list-table::
   :header-rows: 1

   * - from
     - to
     - step
   * - 13:12
     - 13:19
     - synthesis, floorplan, grid, global placement with the spares and the scan chains
   * - 13:19
     - 13:24
     - detailed placement and the clock tree
   * - 13:24
     - 13:39
     - global routes and repair, the trunks' detailed route
   * - 13:39
     - 14:04
     - every other net's detailed route, finishing and the flow's GDS
   * - 14:04
     - 14:17
     - the sign-off's extraction of the flow's database, the ECO round and its finishing
   * - 14:18
     - 14:58
     - the sign-off of level ``efov`` on ``build/eco``, beside the own checks (14:18 to 14:30)
   * - 14:58
     - 15:01
     - the views

Each stage's timing in the sign-off's modes (``stage_timing:`` lines of
``make.log``), setup and hold in ns at the slow corner in ``func`` and at
the fast corner in ``shift``:

.. list-table::
   :header-rows: 1

   * - stage
     - setup, func, slow
     - hold, func, slow
     - hold, shift, fast
   * - global placement (ideal clocks)
     - -2.493
     - +0.117
     - +0.038
   * - detailed placement (ideal clocks)
     - +0.067
     - +0.129
     - +0.041
   * - clock tree
     - +0.054
     - +0.289
     - +0.100
   * - global routes
     - +0.340
     - +0.251
     - +0.082
   * - flow's finished database (its own extraction)
     - -0.399
     - +0.238
     - +0.044
   * - ECO round's finished database
     - +0.305 (first run +0.129)
     - +0.238
     - +0.044


.. image:: release-2.0.png
   :width: 600

The picture is the routed layout with Metal2 to TopMetal1 shown
(``final.png`` of ``make pictures FLOW_OUT=build/eco``).

Verdicts
--------

``make signoff`` ended with status 0. Its sign-off of level ``efov`` on
the ECO round's database::

   PASS  frozen       4 of 4 items passed, 203 s
   PASS  drc          3 of 3 items passed, 2444 s
   SIGNOFF PASS efov: 30 passed; not applicable: rebuilt, levels, faults, record

Every check passed in both modes at every corner: setup +0.261 ns at the
slow corner, hold +0.044 ns, no pin over the slew limit (worst 0.840 ns,
``channel1_repeater_19/A``), capacitance or fanout, antenna, routing,
grid, IR drop 0.10% (1.25 mV), DRC with the extra rules, LVS, equivalence,
crossings, gate simulation, bench (``frame_cycles`` 30,229), coverage
(99.8% of lines and 99.5% of branches), mutants (27 of 30 and 19 of 20 in
control logic), the lock, ``[frozen]`` (ports, pin order, pins and
outline as release 1.3's) and both goals. ``signoff/pending`` is empty.
The ``record`` check wrote the same figures into ``runs/signoff.csv`` as
the ``36d5668`` run had, so the file did not change.

``signoff run signoff/efov.toml --release -D run=build/eco`` ran in the
same checkout on the same database from 18:30 to 18:43, beside the views,
with its own output folder::

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS efov: 31 passed; not applicable: rebuilt, levels, faults

Its DRC left out the kit's extra rules, as a release run of over 10,000
cells does; the run above passed them.

The earlier runs' verdicts were ``SIGNOFF OPEN efov (not signed off): 29
passed; open: frozen`` from ``make signoff`` and ``SIGNOFF FAIL efov (not
signed off): 30 passed; failed: frozen`` from ``--release``, at both
commits, with every other check passing.


Own checks
----------

Every own check passed on ``build/eco``:

.. list-table:: Own checks, release 2.0 run
   :header-rows: 1

   * - check
     - result
   * - SDC grade, each mode's SDC and the flow's
     - PASS
   * - four-state reset simulation
     - PASS, 2,983 samples, no unknown output
   * - utilization
     - 52.5% at the floorplan, 57.0% routed, 68,987 cells
   * - trunk rule
     - 100.00% of 159,617.9 um, 1,546.8 um of it pin access
   * - TopMetal2
     - 0 shapes
   * - clock tree, every corner and mode
     - PASS; slow: insertion 1.938 to 2.463 ns, skew 0.525 ns, slew 0.183 ns, 8,920 ``clk`` sinks
   * - scan chains and scan flush
     - PASS; chains of 1,257, 1,257, 1,259, 1,258, 1,257, 1,257, 1,257 and 81 flops flushed without a wrong bit; 108 spare flops exempted by name
   * - idle power
     - PASS, 9.1% (4.13 against 45.35 mW)
   * - interface
     - PASS, size 2,949.600 x 1,950.480 um and 219 pins as in release 1.3's abstract
   * - spares
     - PASS, 59 groups, 968 cells, 1.31% of the standard-cell area, worst reach 212.1 um, 860 gates and ties ``dont_touch``


Against release 1.3
-------------------

.. list-table:: Release 2.0 against release 1.3 (``runs/signoff.csv`` before and after, and the own checks)
   :header-rows: 1

   * - figure
     - release 1.3
     - release 2.0
   * - setup slack, slow corner
     - +0.260 ns
     - +0.261 ns
   * - hold slack
     - +0.049 ns
     - +0.044 ns
   * - power, workload
     - 48.75 mW
     - 48.77 mW
   * - IR drop
     - 0.10% (1.22 mV)
     - 0.10% (1.25 mV)
   * - cell area, placed cells
     - 1,203,987 um2, 67,789
     - 1,224,161 um2, 69,597 (sign-off, fill aside)
   * - wire length
     - 5,484,080 um
     - 5,562,831 um
   * - synthesized cells
     - 108,011
     - 108,011
   * - clock insertion and skew, slow
     - 2.465 ns, 0.467 ns
     - 2.463 ns, 0.525 ns
   * - trunk length
     - 140,252.0 um
     - 159,617.9 um
   * - idle power
     - 8.7%
     - 9.1%
   * - utilization, routed
     - 56.7%
     - 57.0%

The spares take 16,043 um2 of the 20,174 um2 of cell area that release
2.0 adds, and the 358 channel diodes about 1,950 um2. The trunk is longer
with the spare flops' leaves spread over the core.

The worst setup path runs from ``tile_ready`` to
``u_mosaic.skid_data[0]`` (+0.261 ns), as in candidate R. In the first
release run it ran from ``u_mosaic.capture_pointer[7]`` to
``u_mosaic.skid_data[58]`` through 26 repeaters (+0.129 ns). There the ECO
round's ``eco_drive_628328`` (``sg13g2_buf_8``) stood beside the far load
in the upper mosaic channel, and its driver ``wire26924``
(``sg13g2_buf_4``) drove the 722 um up the east column::

   2   246.0972    0.4000    0.3724    6.5939 ^ wire26924/X (sg13g2_buf_4)
   1     5.5910    0.0474    0.3640    6.9579 ^ eco_drive_628328/X (sg13g2_buf_8)

With the buffer beside the driver, the same path reads +0.300 ns on
candidate R's database and +0.311 ns on this run's, in an OpenSTA session
with the sign-off's slow extraction and the function-mode SDC: the three
cells from ``wire26924`` to ``place21380`` take 0.70 to 0.71 ns, where the
first run's took 0.88 ns. In this
run's ECO round 14 of the 19 halfway points lay over a macro or its halo
and kept their buffer beside the driver::

   eco: 23 nets over 95% of the slew limit or over the capacitance limit, 19 get a strong driver, 5 of them halfway, 4 a stronger one; 14 halfway points over a macro kept beside the driver
   eco: legalization dropped 1 new buffers and reverted 0 resized cells moved over 20.0 um

The dropped buffer found no room within 20 um of its driver and outside
its nets' box, so its net kept the flow's driver; the sign-off found no
pin over the slew limit.


Channels, stage by stage
------------------------

Every legalization of the flow counts, per pin channel, the cells by kind,
the cells that it moved in from outside (with the longest move) and the
foreign cells, those on no net that reaches a pin of the channel (its
cells, its two macros' pins or the ports at its outer end; nets of more
than 64 pins are not read). The channels are numbered from north to south,
the west column first: 1 kernel, 2 and 3 frame, 4 and 5 mosaic.

.. list-table:: Moves into the channels and foreign cells, by legalization (``channels:`` lines of the stages' logs)
   :header-rows: 1

   * - legalization
     - moved in, channels 1 to 5
     - longest move
     - foreign cells
   * - placement, after repair
     - 21, 49, 55, 106, 173
     - 365.3 um
     - 0
   * - placement, after setup repair
     - 0
     -
     - 0
   * - clock tree, taps and gates
     - 0
     -
     - 11
   * - clock tree, fanout split
     - 0, 0, 2, 0, 0
     - 24.7 um
     - 1
   * - clock tree, branch repeaters
     - 2, 2, 1, 3, 4
     - 143.3 um
     - 2
   * - clock tree, balancing
     - 0
     -
     - 2
   * - clock tree, repair
     - 0, 0, 0, 9, 6
     - 337.1 um
     - 2
   * - route, repair before global routing
     - 0
     -
     - 2
   * - route, two slew rounds on the global routes
     - 0, 3, 6, 0, 0, then 0
     - 112.4 um
     - 2
   * - route, strong drivers
     - 0
     -
     - 2
   * - route, timing repair
     - 0
     -
     - 2
   * - ECO round
     - 0 (first run 0, 5, 1, 5, 3, the longest 375.2 um)
     -
     - 2

The ECO round's legalization moved no cell into a channel. In the first
run it moved 14 of its new cells there, the halfway buffers over the
mosaic macros among them. The 11 foreign cells after the first clock-tree step are the taps that
``flow/cts.tcl`` sets at the centroid of a channel's flops, whose nets
then carry all those flops, more than the count reads. Once the tree
builder has put leaf buffers under them they count as the channel's own.
The two that stay are named in :doc:`release-2.0-layout`.

.. list-table:: Cells by kind in each channel after the route stage's timing repair
   :header-rows: 1

   * - channel
     - flops
     - buffers
     - clock
     - hold
     - diodes
     - spares
     - ties
     - logic
   * - 1 kernel
     - 128
     - 334
     - 45
     - 1
     - 96
     - 10
     - 102
     - 24
   * - 2 frame 0/1
     - 380
     - 496
     - 124
     - 17
     - 71
     - 10
     - 120
     - 0
   * - 3 frame 2/3
     - 380
     - 478
     - 122
     - 11
     - 71
     - 10
     - 130
     - 0
   * - 4 mosaic 0/1
     - 256
     - 418
     - 89
     - 2
     - 60
     - 10
     - 123
     - 53
   * - 5 mosaic 2/3
     - 256
     - 469
     - 89
     - 5
     - 60
     - 10
     - 128
     - 53

.. image:: channel.png
   :width: 600

``channel.png`` (``make channel-picture``, on ``build/flow/place.def``)
shows the east half of channel 2, the upper frame pair's, and its mouth at
detailed placement: cell outlines and the macros' pins on Metal2 and
Metal3. The channel's capture flops and input repeaters stand in rows along
the two macros' pin edges, and the logic meets the mouth from the east.

Not run or open
---------------

- The placer's cells in the macro columns (607) and the cells that
  legalization moves into the channels stay, as in release 1.3
  (:doc:`release-2.0-layout`).
- The trial metal-only change that the review names for fault S3 is ECO
  2's trial (:doc:`eco2_trial`), made on a copy of this database.
- The digest check names differing component bins, and names single
  components only where the base's own component list is still on the
  machine.
