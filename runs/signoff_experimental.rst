First sign-off run, experimental layout
=======================================

``signoff run signoff/efov.toml -D run=build/back -j 4`` was run in full on
the experimental routed layout of :doc:`routed_experiment` (the stage
scripts of commit ``6ed8797``, with the global route's overflow carried into
detailed routing). Every check ran, both modes at the slow, typical and
fast corners, in 45 minutes. The verdict was ``SIGNOFF FAIL``.

::

   FAIL  routing      4 of 6 items passed
           fail shorts: 2 shorts: VDD to net24035 on Metal5 at 115.460 973.780 um, VSS to net24035 on Metal5 ...
   FAIL  lvs          10 of 11 items passed
           fail shorts: 1 shorts: VDD [FILLER_63_3402/VDD ...] with VSS [...] with net24035 [place24035/X ...]
   FAIL  electrical   1 of 19 items passed
           fail slew/func/slow_1p08V_125C: 307 pins over; worst u_mosaic_store.u_bank3.u_macro/A_BIST_DIN[61] 2.34 ns (at most 0.5952)
           fail capacitance/func/slow_1p08V_125C: 88 pins over; worst u_frame_store.u_bank2.u_macro/A_DOUT[12] 146.7 fF (at most 64)
           fail fanout/func/slow_1p08V_125C: 8 pins over; worst clkbuf_0_u_input_u_cg_capture_logic_0/X 32 (at most 8)
   FAIL  slack        36 of 39 items passed
           fail setup/func/slow_1p08V_125C: -0.81365 ns, u_frame_store.u_bank3.u_macro/A_DOUT[5] to u_search.frame_capture[197]/D; 8 of 18507 endpoints miss
           fail hold/func/fast_1p32V_m40C: -0.006029 ns, u_warp.u_blend.port_wdata[40]/Q to u_mosaic_store.u_bank2.u_macro/A_DIN[40]
           fail hold/shift/fast_1p32V_m40C: -0.0098 ns, scan_in[6] to u_fit.u_multiplier.product[35]/SCD
   OPEN  mutants      25 of 30 caught (bar 26)
   ERROR record       runs/signoff.csv has no row for efov

Every other check passed: lock, design, size, structure, placement,
antenna, grid, bench, crossings, equivalence, coverage, corners, macros,
parasitics, constrained, clocks, exceptions, sdc, power (45.8 mW in the
workload), IR drop, DRC, gate-level simulation and the RTL checks.

Diagnosis
---------

Most failures come from nets that run from one channel of the west column
to another. Such a net has no legal path across the macros, which block
Metal1 to Metal4, and the detour runs 784 um out of one channel and back
into the other. The global router kept 160 of its 269 overflow units on
such nets over the west column, and the detailed router left them as
Metal5 shorts against the macros' straps.

* ``net24035`` carries frame bank 3's read data to the kernel copy's
  capture flops, which the placer had put in the kernel channel at the top
  of the column. The same net is the worst setup path (a 0.514 pF load) and
  the largest capacitance on a macro output.
* The tie cells were split at the floorplan stage, before any cell had a
  place, so one tie served the reset pins of flops in two channels and
  the BIST pins along a whole macro edge (2.34 ns slew at the macro pins).
* The tree builder drove up to 32 leaf buffers from one root where a tap's
  sinks lay close together.

Fixes that followed
-------------------

* A routing corridor of 50 um between the die's west edge and the west
  column, outside the core, for nets between the west ends of two channels.
* The flops that capture a frame or kernel macro's read data are placed just
  outside the east mouth of its channel before global placement.
* Ties are regrouped after global placement, at most eight loads within one
  40 um square to a tie.
* The clock-tree stage splits every clock net with more than eight loads.
* The mosaic channels are 180 um high, for the 84 overflow units at their
  west mouths.

The two hold misses of 6 and 10 ps are left to the ECO stage on the routed
database, and the ``record`` check needs ``runs/signoff.csv`` from a run
with ``--record``.
