Macro-side cells in the pin channels
====================================

The sign-off of the layout of record failed on 714 slew and 81
capacitance pins. Its read-data capture flops stood at the channels' east
mouths, so a frame bank's ``A_DOUT`` pin drove up to 780 um of wire
(``A_DOUT[47]`` of frame bank 0 at 440 fF against the pin's 64 fF), and
write data, byte masks and addresses reached the SRAM inputs along the
whole channel. The worst slew, 2.97 ns at ``_122222_/B``, sat on the
output of ``u_input.capture[60]``, a capture flop at the mouth that drove
the kernel bank's write data and its scan successor. Its extracted
capacitance was 461 fF against 102 fF at global route, because the route
left the channel through the crowded mouth and ran round the macros.

Three changes followed, all in the global placement stage
(``flow/global_place.tcl``) and the floorplan:

* every flop whose ``D`` takes a macro's ``A_DOUT`` is placed in that
  macro's half of its channel, in the row nearest the pin that keeps it
  within reach of the pin's x, at half density;
* every macro input net (write data, byte mask, address, enables; ties and
  the clock aside) gets a ``sg13g2_buf_2`` repeater at its pins for each
  cluster of at most eight pins within 100 um in each channel that it
  reaches, since a frame word's two halves and a pair's two banks share
  write data;
* the channels' density cap drops from 40% to 20%, which keeps other logic
  out.

The layer RC of the flow was calibrated at the same time
(:doc:`rc_calibration`).

Trials
------

Each trial was judged at global route before any detailed routing.

``try1`` used the netlist of the layout of record with the first form of
the channel cells. Global routing ended with one overflow on Metal3 at the
east mouth of the frame channel of banks 0 and 1, where all 384 read-data
nets of that channel leave it::

   violation type: Horizontal congestion
   comment: capacity:23 usage:24 overflow:1
   bbox = (813.6000, 1130.4000) - (820.8000, 1137.6000) on Layer -

A region adjustment on Metal3 over the channels made the router underflow
its capacities (``GRT-0113 Underflow in reduce``, Metal3 derated by
-1137%), so that run was stopped and Metal3 keeps 0.25 instead of 0.3 of
its capacity everywhere.

``try2`` used the netlist of the first row-stepping change (commit
``9297853``). Global routing ended without overflow, and the detailed
route without a marker. A sign-off run on it
(``--only parasitics,slack,electrical,antenna,clocks``) gave the figures
below.

.. list-table::
   :header-rows: 1

   * - figure
     - layout of record
     - ``try2``
   * - pins over the slew limit, slow corner
     - 714
     - 298
   * - pins over the capacitance limit, slow corner
     - 81
     - 1
   * - setup, slow corner
     - -0.044 ns, 16 endpoints
     - -0.018 ns, 1 endpoint (the blend)
   * - hold, fast corner
     - -0.005 ns, 4 endpoints
     - -0.021 ns, 2 endpoints (``scan_in[0]`` to a chain's first flop)
   * - nets over the antenna ratio
     - 1
     - 0

Of the 298 slew pins, 116 are the inputs of channel repeaters and their
drivers. The worst, ``channel4_repeater_62/A`` at 2.02 ns, is fed by a
write-data inverter that the placer had put at the dead east end of the
other mosaic channel, 2.4 mm of route round the macro away, which the
density cap of 20% now prevents. The rest are long nets from the logic
region into the channels that placement parasitics underestimate. They are
left to the ECO round, which repairs on the sign-off's own extraction.

``check_floorplan.tcl`` now fails where a macro's read data leaves its
channel or one of its inputs is driven from over 120 um. The layout of
record fails it with 504 and 560 misses. A first global placement of the
final netlist failed it on five byte-mask pins of frame bank 1, driven
from 123 to 157 um by fanout buffers that timing-driven placement had put
under a repeater of 16 pins. Each repeater now takes at most eight pins,
and the check passes on the global placement that the CI builds.
