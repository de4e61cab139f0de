Trial synthesis and the choice of SEARCH_ROWS
=============================================

The whole RTL at commit ``4517072`` was synthesized with ``flow/synth.tcl``
three times, with ``SEARCH_ROWS`` set to 3, 4 and 5 through
``read_slang -G``. The mapper's buffers (``insbuf`` and ABC's) are removed
at the floorplan, so they are counted apart. The SRAM interface's tie cells
are added at the floorplan, where each tie is split into ties of at most
eight loads (1,290 at four rows). Hold delay cells on the macro inputs are
added by the clock-tree stage's repair and are not in these counts.

.. list-table::
   :header-rows: 1

   * - ``SEARCH_ROWS``
     - elements
     - logic
     - flops
     - clock gates
     - cells without buffers
     - buffers
     - area with macros, um2
   * - 3
     - 51
     - 40,766
     - 8,742
     - 11
     - 49,521
     - 55,804
     - 3,222,744
   * - 4
     - 68
     - 43,486
     - 9,577
     - 11
     - 53,076
     - 60,336
     - 3,323,139
   * - 5
     - 85
     - 46,208
     - 10,412
     - 11
     - 56,631
     - 64,580
     - 3,430,327

Each added row of 17 elements costs about 3,550 cells. The rule picks the
allowed value whose cell count comes nearest 32,000, which is three rows.
All three counts lie well above the planned 32,000. The warp and blend unit
(about 15,000 cells, four bilinear interpolations and blends a cycle) and
the fit (about 9,000, mostly its multiply-accumulate) are larger than the
plan assumed. With three rows the workload's worst frame takes 30,195
cycles (``signoff run --only bench``, ``FIGURE frame_cycles``), under the
36,000-cycle limit.

Not yet counted: the placed cell count after repair, hold buffers and the
clock tree.
