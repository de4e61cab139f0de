Power breakdown of release 2.1
==============================

Release 2.1 burns 45.365 mW in its standard cells while it processes
frames and 4.144 mW while it waits, at the typical corner. The clock
network takes 35.4 mW of the busy figure: 20.9 mW in the clock buffers
and gates and 14.6 mW in the register clock pins. The search unit holds
4,248 of the 8,883 functional flops, and its branch of the clock network
takes 25.8 mW. Half of the register clock-pin cycles of the busy window clock a
register that does not change, and two thirds of those are in
``u_search``. This record gives the figures that decide which register
groups release 3.0 gates.

The database is release 2.1's release run at commit ``bb08645``
(:doc:`release-2.1`, its ``build/eco2``: ``final.odb``, ``final.v`` and
``typ.spef``). The RTL is ``rtl/`` at ``f264ef0``, whose function is
release 2.1's. The scripts are those of commit ``2e36b30``, and every
figure below comes from these two runs in one checkout::

   make power-breakdown POWER_RUN=<release 2.1 run>/build/eco2 POWER_OUT=build/power-r21-final POWER_THREADS=2
   make power-activity ACTIVITY_OUT=build/activity-r21-final POWER_THREADS=1

Method
------

``make power-breakdown`` simulates the routed netlist under the testbench's
workload run exactly as the own idle-power check does (Verilator, the
check's top and pin renaming, the windows that the run prints as
``FIGURE busy_from_ns`` to ``idle_to_ns``), and reads each window's dump
into OpenROAD at the typical corner with the extracted parasitics. Every
instance's power comes from ``sta::instance_power``. The instances add up
to the design's total within 0.1%, or the script stops.

The clock network is traced from the clock ports through buffers,
inverters and clock gates to the register and macro clock pins. A buffer
or gate whose output net reaches a clock pin is a leaf, and every other
one stands above the leaves. Each cell carries its internal power and the
switching of the net that it drives. The kit's scan flop has a Liberty
table of its own for the clock pin, apart from the clock-to-output arcs,
which count only when Q changes. A second pass with every other pin of
each register still, at its duty, therefore gives the clock-pin part
directly. The energy of a clock edge that changes Q stays in the
register's data part, since Liberty does not split it.

Units go by instance name. Cells that synthesis and repair named without
a unit take the unit of the cells that they drive, nearest first, so the
logic in front of a register counts with that register. The clock cells
that the tree builder added are named at the top and form their own row.

``make power-activity`` reads the RTL with Yosys, finds every register's
clock gate and any load enable that is a named signal, and builds a
monitor that counts in the RTL workload run, without a dump. A group is a
register of 8 bits or more, or the narrower registers of one always block
in one instance. Where the enable is a named signal its cycles are
counted. Elsewhere only value changes can be seen behind the feedback
multiplexer, so "load" is then a lower bound: the cycles in which the
group changes.

Power by unit and by group
--------------------------

.. table:: Power by unit, typical corner, mW (busy 26,943 to 2,511,475 ns, idle 2,559,315 to 2,759,315 ns, 99.2% of the pins annotated)

   =======================  ======  ======
   unit                     busy    idle
   =======================  ======  ======
   ``u_ctrl``               0.485   0.131
   ``u_input``              0.235   0.000
   ``u_search``             18.775  0.005
   ``u_fit``                0.548   0.002
   ``u_warp``               2.430   0.004
   ``u_mosaic``             0.222   0.001
   ``u_regs``, bridge       1.290   1.379
   ``u_frame_store``        2.988   0.002
   ``u_kernel_store``       0.292   0.001
   ``u_mosaic_store``       0.237   0.003
   clock tree (top)         20.852  2.603
   spares                   0.194   0.018
   other                    0.000   0.000
   total with macros        48.548  4.150
   standard cells           45.365  4.144
   =======================  ======  ======

The stores include their macros (2.808, 0.236 and 0.139 mW busy). The
unit rows hold their registers' clock pins and their leaf gates. The
clock-tree row holds the unit gates and every buffer that the tree
builder added.

.. table:: Power by group, mW

   ===================================  ======  ======
   group                                busy    idle
   ===================================  ======  ======
   clock tree above the leaves          7.805   1.138
   leaf nets and register clock pins    27.604  2.993
   register data                        5.060   0.006
   logic                                4.896   0.008
   macros                               3.184   0.006
   ===================================  ======  ======

The leaf group is 13.052 mW of leaf buffers and their nets and 14.551 mW
of register clock pins when busy, 1.467 and 1.526 mW when idle. The 939
dummy loads that the tree builder hangs on the tree for balance
(``clkload*``) drive nothing, so they count above the leaves: 1.084 mW
busy and 0.169 mW idle.

.. table:: Busy power by unit and group, mW (blank below 0.001 mW)

   ====================  =========  ===========  =========  =====  ======
   unit                  above      leaves and   register   logic  macros
                         leaves     clock pins   data
   ====================  =========  ===========  =========  =====  ======
   ``u_ctrl``            0.005      0.458        0.016      0.006
   ``u_input``                      0.104        0.055      0.075
   ``u_search``                     11.020       4.502      3.252
   ``u_fit``                        0.115        0.027      0.406
   ``u_warp``                       1.181        0.441      0.808
   ``u_mosaic``                     0.192        0.017      0.013
   ``u_regs``                       1.287        0.001      0.002
   ``u_frame_store``                                        0.180  2.808
   ``u_kernel_store``                                       0.056  0.236
   ``u_mosaic_store``                                       0.098  0.139
   clock tree (top)      7.799      13.052
   spares                           0.193
   ====================  =========  ===========  =========  =====  ======

By branch of the clock network (buffers, gates and register clock pins
below each gate), ``u_cg_search`` takes 25.778 mW busy, ``u_cg_warp``
3.160 mW, ``u_ctrl.u_cg_statistics`` 0.921 mW and the ungated root branch
4.013 mW busy and 4.113 mW idle. The idle figure is almost all the root
branch: the trunk, the 392 ungated flops and their leaves, of which
``u_regs`` holds 1.379 mW.

Against release 2.0
-------------------

.. table:: Clock tree and totals, release 2.0's records against this run, mW

   ============================================  =============  =============
   figure                                        release 2.0    release 2.1
   ============================================  =============  =============
   standard cells, busy (own idle-power check)   45.35          45.36
   standard cells, idle (own idle-power check)   4.13           4.14
   ``power_mw``, sign-off, macros included       48.77          48.79
   clock buffers and gates, busy                 20.85          20.86
   clock buffers and gates, idle                 2.60           2.60
   register clock pins, busy                     not recorded   14.55
   register clock pins, idle                     not recorded   1.53
   clock network with register clock pins, busy  not recorded   35.41
   ============================================  =============  =============

Release 2.0's clock figures are the timer's clock group in the idle-power
check of release 2.0's database, as the release 2.1 run rebuilt it
(20.8501 and 2.5976 mW). Release 2.1's come from this run, which gives
45.365 and 4.144 mW for the standard cells and 48.548 mW with macros,
where the sign-off's own run gives 48.785 mW (its registers 0.21 mW and
its macros 0.03 mW higher).

Average power at 250 frames a second
------------------------------------

With the block busy for ``frame_cycles`` = 30,229 of every 400,000 cycles
and idle for the rest, the standard cells average
(45.365 x 30,229 + 4.144 x 369,771) / 400,000 = 7.26 mW.

Register load shares
--------------------

The RTL run counts 248,453 core cycles in the busy window. Each clock gate
is open in the share of them below, which is the share of busy cycles in
which its output clock rises.

.. table:: Clock gates of release 2.1, busy window

   ============================  ======  =================  ================
   gate                          open    register bits      under
   ============================  ======  =================  ================
   ``u_cg_search``               72.26%  4,248              ``clk``
   ``u_cg_warp``                 14.32%  2,206              ``clk``
   ``u_cg_fit``                  2.84%   1,034              ``clk``
   ``u_cg_mosaic``               14.34%  316                ``clk``
   ``u_cg_input``                14.86%  164                ``clk``
   ``u_ctrl.u_cg_statistics``    86.80%  96                 ``clk``
   ``u_input.u_cg_capture``      1.65%   256                ``u_cg_input``
   ``u_mosaic.u_cg_capture``     0.00%   256                ``u_cg_mosaic``
   ``u_cg_frame``                98.61%  macros only        ``clk``
   ``u_cg_kernel``               71.09%  macros only        ``clk``
   ``u_cg_mstore``               14.33%  macros only        ``clk``
   ============================  ======  =================  ================

318 RTL register bits are on ``clk`` without a gate and 81 on ``reg_clk``.

.. table:: Register clock-pin cycles of the busy window, per busy cycle

   ===============================================  =======
   count                                            cycles
   ===============================================  =======
   every register in every cycle of its clock       8,934.5
   every register whenever its unit gate is open    4,001.2
   as gated in release 2.1                          3,930.6
   loads (a lower bound, see above)                 1,962.8
   ===============================================  =======

The gates of release 2.1 remove 56.0% of the free-running register
clock-pin cycles, and the leaf gates 1.8% of those that the unit gates
leave. 50.1% of the clock-pin cycles that remain clock a register that
does not load. At the run's own averages a register clock-pin cycle per
cycle costs 3.7 uW at the pin and 7.0 uW with its share of the leaf
buffers and nets, so each 100 register clock-pin cycles per cycle that a
gate removes saves about 0.4 to 0.7 mW, the upper figure where whole leaf
clusters stop.

The 30 groups below are sorted by the clock-pin cycles that gating would
remove, bits x (clocked share - load share), which equals bits x (1 -
load share) for a register that is clocked in every busy cycle and is
smaller for one that a unit gate already closes. "Changes" marks a load
share that is a lower bound.

.. table:: Register groups of 8 bits or more by removable clock-pin cycles, busy window

   ==================  ==========================================  ====  =======  ======  =======  =========
   unit                group                                       bits  clocked  load    counted  removable
   ==================  ==========================================  ====  =======  ======  =======  =========
   ``u_search``        ``g_row[2].u_row.held``                     256   72.26%   2.88%   changes  177.6
   ``u_search``        ``g_row[1].u_row.held``                     256   72.26%   7.51%   changes  165.7
   ``u_search``        ``u_compare.previous``                      272   72.26%   13.79%  enable   159.0
   ``u_search``        ``g_row[0].u_row.held``                     256   72.26%   12.13%  changes  153.9
   ``u_search``        ``frame_capture``                           256   72.26%   13.71%  changes  149.9
   ``u_search``        ``kernel_capture``                          128   72.26%   4.33%   changes  87.0
   ``u_search``        ``g_row[2].u_row.window``                   256   72.26%   58.48%  changes  35.3
   ``u_warp``          ``u_blend.captured``                        256   14.32%   1.50%   changes  32.8
   ``u_search``        ``g_row[1].u_row.window``                   256   72.26%   59.69%  changes  32.2
   ``u_regs``          ``cfg_det_floor``                           32    100.00%  0.00%   changes  32.0
   ``u_regs``          ``transform_x``                             32    100.00%  0.00%   changes  32.0
   ``u_regs``          ``transform_y``                             32    100.00%  0.00%   changes  32.0
   ``u_regs``          ``u_bridge.core_rdata``                     32    100.00%  0.04%   enable   32.0
   ``u_search``        ``g_row[0].u_row.window``                   256   72.26%   60.89%  changes  29.1
   ``u_warp``          ``u_crossbar.captured``                     256   14.32%   3.44%   changes  27.9
   ``u_ctrl``          ``frame_count``                             32    86.80%   0.00%   enable   27.8
   ``u_ctrl``          ``frame_cycles``                            32    86.80%   0.00%   enable   27.8
   ``u_search``        ``g_row[0].u_row.kernel``                   64    72.26%   40.15%  changes  20.5
   ``u_search``        ``g_row[1].u_row.kernel``                   64    72.26%   40.51%  changes  20.3
   ``u_search``        ``g_row[2].u_row.kernel``                   64    72.26%   41.93%  changes  19.4
   ``u_regs``          ``motion_angle_q``                          18    100.00%  0.00%   enable   18.0
   ``u_regs``          ``cfg_sharpness``                           16    100.00%  0.00%   changes  16.0
   ``u_regs``          ``angle``                                   16    100.00%  0.00%   changes  16.0
   ``u_regs``          ``motion_x_q``                              16    100.00%  0.00%   enable   16.0
   ``u_regs``          ``motion_y_q``                              16    100.00%  0.00%   enable   16.0
   ``u_regs``          ``u_bridge.access_wdata`` (``reg_clk``)     32    50.00%   0.04%   enable   16.0
   ``u_regs``          ``u_bridge.reg_rdata`` (``reg_clk``)        32    50.00%   0.04%   enable   16.0
   ``u_search``        ``pending_vector``                          21    72.26%   0.09%   enable   15.2
   ``u_search``        ``u_compare``, block at line 195            21    72.26%   0.36%   changes  15.1
   ``u_regs``          block at ``efov_regs.sv`` line 190          15    100.00%  0.00%   changes  15.0
   ==================  ==========================================  ====  =======  ======  =======  =========

The 243 groups of 8 bits or more add up to 1,924 removable clock-pin
cycles per busy cycle, 1,294 of them in ``u_search``, 307 in ``u_regs``
and 153 in ``u_warp``. The dump chain (``held``) shifts in every search
cycle by design, but mostly zeros, so its low change share says that a
gate on the cycles in which the chain carries sums would stop it, not that
it loads rarely today. The row windows and kernel words change in about
60% and 40% of the cycles. The 672-bit vector ring changes in 71.93% of
the busy cycles and the 51 running sums in 70.9% to 71.6%, nearly every
cycle of the search phase, so neither appears above.

Run times
---------

``make power-breakdown`` took 18 min on release 2.1's database: 6.8 min
to build the gate-level simulator with two threads, 0.2 min to trace the
clock network and write the netlist tables, and 11 min for the workload
runs, the dumps and their pin renaming (3.9 GB for the busy window,
deleted after use) and the two OpenROAD sessions of one thread each.
``make power-activity`` took 3 min, almost all of it the Verilator build
with one thread, and 8 s for its two workload runs.

Failures seen on bad inputs
---------------------------

Each script was run once on a bad input and stopped:

- ``make power-breakdown`` with a dump that was not renamed to pins (the
  simulator's own VCD of the idle window in place of both window dumps,
  ``POWER_DUMPS=reuse``)::

     Error: breakdown.tcl, 306 power: the busy dump annotates only 0.1% of the pins

- ``make power-breakdown`` and ``make power-activity`` with a copy of the
  testbench that does not print ``FIGURE busy_from_ns``
  (``POWER_BENCH``)::

     Error: breakdown.tcl, 269 power: the workload run prints no FIGURE busy_from_ns
     activity: FAIL the workload run prints no busy window

- ``make power-breakdown`` on release 2.0's database, whose netlist the
  present testbench (release 2.1's) rejects, since ``IRQ_ENABLE`` bit 3 is
  not there::

     FAIL at 25503.3 ns: after 0 frames: register 4c reads 0x00000004, model 0x0000000c (mask 0xffffffff)
     Error: breakdown.tcl, 262 power: the workload run on the routed netlist does not pass

- ``scripts/power/breakdown.py`` on the run's own tables with the
  ``u_search`` instances cut from the busy window's power::

     power: FAIL the instances of the busy window add up to 33.0264 mW, the design to 48.5470 mW

- ``make power-activity`` on a copy of the RTL in which ``frame_wdata`` of
  ``u_input`` is clocked by ``input_done``::

     activity: FAIL the clock of $flatten\u_input.$auto$ff.cc:337:slice$5135 comes from neither a port nor a clock gate

- ``scripts/power/activity.py report`` on the counting run's log with 97
  of its 797 register lines cut::

     activity: FAIL the run reports 700 of 797 slices, 11 of 11 gates

Not measured
------------

- The timer adds the flop's unconditional clock-pin table to its
  state-dependent ones, which Liberty applies only where no condition
  holds. A third pass with every condition false gives the unconditional
  table alone: 9.334 mW busy and 0.767 mW idle for the register clock pins,
  against the timer's 14.551 and 1.526 mW. Every figure above carries the
  timer's larger value, and so does the sign-off's ``power_mw``, whose
  power run uses the same timer (its clock and combinational groups of
  release 2.1, 20.857 and 4.896 mW, equal this run's). Release 3.0 must be
  compared on the same basis.
- Loads behind a feedback multiplexer are seen only as value changes, a
  lower bound. Enables are counted only where Yosys finds them as a named
  signal (1,563 of the 8,975 RTL register bits). Registers on ``reg_clk``
  are counted on their own clock and shown against core cycles.
- The RTL has 8,975 register bits, the netlist 8,883 functional flops and
  108 spares. Synthesis removes constant and duplicate bits that the RTL
  count keeps.
- Units of unnamed cells rest on connectivity, so a repeater between two
  units counts with the unit that it drives. The clock cells that the tree
  builder added are not split by unit, only by branch.
- Typical corner only, zero-delay simulation (no glitch power), and the
  kit's typical SRAM model (an estimate). The clock port's net has no
  driving cell and so no power, and 0.8% of the pins (1,862 in the busy
  window) have no activity from the dump.
- The average at 250 frames a second applies the busy window's mean
  power, which also covers the input of the later frames, to
  ``frame_cycles`` of each frame, and the idle window's to the rest.
- Release 2.0's database was not broken down: that needs release 2.0's
  testbench and cases, and the clock figures for it above are the timer's
  clock group alone.
- No figure of this record was taken from release 3.0's RTL or database.
