Release 1.3
===========

Release 1.3 is ECO 1 on release 1.2, at commit ``8ce0802``. Its record is
``make signoff SIGNOFF_ARGS=--record`` at that commit, at eight threads,
in a checkout whose ``build`` began as an empty folder, beside the locked
limits, on a machine of 15 cores and 48 GB. The checkout was cloned at
commit ``ef6eeb4``, the same release 1.2 scripts and sources with the ECO
level's locked limits added, and its first ``make signoff`` built every
stage of release 1.2 from synthesis through the ECO round
(``build/eco/final.odb``) from 03:12 to 04:27 UTC on 2026-12-26: the
flow's GDS at 04:10, then the extraction, the ECO round and its finishing.
Its route stage and ECO round printed the lines of release 1.2's record
(:doc:`release-1.2`). That run
was stopped in its sign-off, since the sign-off of release 1.2 is part of
the release 1.3 run as well. The checkout was then moved to commit
``8ce0802``, which changes none of release 1.2's stage inputs, and
``make signoff SIGNOFF_ARGS=--record`` ran from 04:31 to 06:18:
release 1.2's stages were up to date, and it built and judged everything
else. The rebuilt
``build/eco/final.def`` has the checksum of release 1.2's.

Timeline of the second ``make signoff``:

.. list-table::
   :header-rows: 1

   * - from
     - to
     - step
   * - 04:31
     - 05:12
     - sign-off of level ``efov`` on ``build/eco``, beside the next steps
   * - 04:31
     - 04:44
     - the patched copy and its synthesis, the cones, the cone stage
   * - 04:44
     - 04:54
     - the sign-off's extraction of the cone stage's database, the timing
       print, the repair round, finishing and the timing print
   * - 05:12
     - 05:25
     - the own checks on ``build/eco``
   * - 05:25
     - 06:05
     - sign-off of level ``efov_eco1`` on ``build/eco1``
   * - 06:05
     - 06:18
     - the own checks on ``build/eco1`` and the views of release 1.3

Verdicts
--------

Level ``efov``, release 1.2's database::

   SIGNOFF PASS efov: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Level ``efov_eco1``, ECO 1's database::

   SIGNOFF PASS efov_eco1: 30 passed; not applicable: rebuilt, levels, faults, record

Its ``frozen`` check passed with the 64 listed exceptions, and its goals
with the trial's figures (``cells_added`` 162, ``cells_removed`` 64,
``cells_resized`` 1, ``cells_moved`` 0, ``nets_rerouted`` 545). Its bench
ran the ten runs of the patched bench on the patched RTL with the
regenerated cases, and ``bench_frame_cycles`` was 30,229. Mutants: 27 of 30
caught over all modules, 19 of 20 in control logic. Coverage: 99.8% of
lines and 99.5% of branches. Both levels' ``record`` checks wrote their
figures into ``runs/signoff.csv`` and compared nothing (``--record``).

``make signoff`` ended with status 0: both levels passed, every own
check passed on both databases, and every view of release 1.3 was built
from ``build/eco1`` and passed its check.

``signoff run signoff/efov_eco1.toml --release -D run=build/eco1`` ran in
the same checkout on the same database from 06:05 to 06:18, beside the
own checks and the views, with its own output folder, after the sign-off
above had written ``runs/signoff.csv``::

   SIGNOFF PASS efov_eco1: 31 passed; not applicable: rebuilt, levels, faults

Its ``record`` check compared 20 figures with that file and passed. Its
DRC left out the extra rules, as a release run of over 10,000 cells does
(792 s against 2,351 s for the full rules in the run above, which passed
them too).

Own checks
----------

Every own check passed on both databases. The two differ where ECO 1
changed the design:

.. list-table:: Own checks, release 1.3 run
   :header-rows: 1

   * - check
     - ``build/eco`` (release 1.2)
     - ``build/eco1`` (release 1.3)
   * - SDC grade, each mode's SDC and the flow's
     - PASS
     - PASS, on the patched synthesized netlist
   * - four-state reset simulation
     - PASS
     - PASS, on the patched RTL
   * - utilization
     - 52.4% at the floorplan, 56.7% routed, 67,691 cells
     - 52.4% at the floorplan, 56.7% routed, 67,789 cells
   * - trunk rule
     - 100.00% of 140,252.0 um
     - 100.00% of 140,252.0 um, 1,913.1 um of it pin access
   * - TopMetal2
     - 0 shapes
     - 0 shapes
   * - clock tree, every corner and mode
     - PASS; slow: skew 0.467 ns, insertion 2.465 ns, slew 0.183 ns
     - PASS; slow: skew 0.467 ns, insertion 2.465 ns, slew 0.183 ns, 8,812 ``clk`` sinks
   * - scan chains and scan flush
     - PASS; chain 2 of 1,259 flops
     - PASS; chain 2 of 1,263 flops, every chain flushed without a wrong bit
   * - idle power
     - 8.7% (3.931 against 45.293 mW)
     - 8.7% (3.963 against 45.324 mW), with the patched bench's workload

The views of release 1.3 (``build/views``): ``efov.gds`` 91.7 MB,
``efov.lef`` 38 kB, ``efov.v`` 16.1 MB, Liberty 174 kB at each corner,
SPEF 78 MB at each corner, ``efov_func.sdc`` 85 kB and ``efov_shift.sdc``
88 kB, and the trunk-rule, idle-power and clock-tree reports. Their
clock tree paths equal release 1.2's (slow: ``clk`` 1.782 to 2.213 ns).
The pictures ``release-1.3.png`` (the whole block, ``flow/layout_image.py``)
and ``eco1.png`` (around the added cells, ``flow/eco1_image.py``) in this
folder were drawn from this run's ``build/eco1``.

Not run in this record: ``signoff run signoff/efov.toml --release`` at
level ``efov`` (release 1.2's record has it, on the same database).

The ECO stage's record, with its lines, the picture around the new cells
and the figures before and after, is :doc:`eco1`.
