Trunk rule: the trunks routed alone
===================================

The grade routes every clock net above the leaf buffers on Metal4 and
Metal5 at double width, except for pin access, and the requirements want
the rule met on 100% of the trunk length by report. The trunk check
(``scripts/checks/trunk_rule.tcl``) counts a wire segment as pin access
only when it lies wholly within 3 um of one of the net's pins, which is
room for the via stack at the pin and its landing. Release 1.1
(:doc:`release-1.1`) met the rule on 97.89% of the trunk length: 274 of
the 622 trunk nets had 2,888.8 um of single-width Metal2 and Metal3
outside pin access.

The misses
----------

``scripts/calibrate/trunk_segments.tcl`` lists each segment that the
check counts against the rule, with the pin nearest to it. On the ECO
database of release 1.1 (``build/eco/final.odb``) it gave 513 segments
on 274 nets, 2,888.7 um, the check's own figures:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1, trunks routed with the signals
     - trunks routed alone on Metal2 to Metal5
     - trunks routed alone on Metal4 and Metal5
   * - segments off the rule
     - 513
     - 471
     - 0
   * - trunk nets with one
     - 274
     - 256
     - 0
   * - length, um
     - 2,888.7
     - 2,549.6
     - 0
   * - on Metal3 / Metal2
     - 364 / 149
     - 346 / 125
     - 0
   * - nearest pin a load / the driver
     - 389 / 124
     - 362 / 109
     -
   * - nearest cell ``sg13g2_buf_16``
     - 467
     - 432
     -
   * - reach beyond the pin: under 5, 5 to 10, 10 to 20, 20 um and more
     - 277, 187, 31, 18
     - 245, 195, 26, 5
     -

The misses sit at the pins of the tree's own buffers, mostly the input
of a ``sg13g2_buf_16``, whose ``A`` pin is a 1.18 x 0.33 um Metal1
shape. Read in the layout, a typical one (``clkbuf_leaf_91`` of the warp
logic's tree) has its Via1 and Via2 on the pin, then 4 um of Metal3 east
to the Metal4 track that carries the trunk, which runs on the edge of the
next global-routing cell; another (``clkbuf_leaf_47`` of the search
logic's tree) has 18 um of Metal3 to the next buffer's pin, joining two
loads below Metal4. No supply via stack stood within 8 um of either.

The middle column is a detailed route of the trunks alone on the global
routes of release 1.1, every other net set aside: with no signal in the
way the router still left nearly as many pieces, so congestion is not
their cause. The router reaches the track that track assignment gave the
trunk, and joins near pins, on the layers that the pin's guide allows.
The third column is the same route with Metal4 as the lowest routing
layer: every pin is reached by a via stack, with no Metal2 or Metal3
wire and no marker, in 68 s of routing on 7 threads.

The change
----------

The route stage is now three scripts, each in a session of its own.
``flow/route.tcl`` global-routes and repairs as before and saves
``global_route.odb``. ``flow/trunk_route.tcl`` sets every other net
aside, routes the trunks alone with Metal4 and Metal5 as the routing
layers, repairs their antennas (two diodes on the trial, both at delay
cells' inputs), fails if a trunk has any wire segment off Metal4 and
Metal5, and saves ``trunk_route.odb`` with the other nets' guides in a
file beside it. ``flow/detailed_route.tcl`` gives those nets their
guides back, holds the trunks as special wiring that the router only
avoids (the way the ECO stage already held them), routes every other
net on Metal2 to Metal5 with its antenna rounds, and gives the trunks
their wires back. The holding code is shared with the ECO stage in
``flow/held_nets.tcl``; the ECO stage rerun with it on the database of
release 1.1 gave the same figures, line for line, as in that release.

Three traps met on the way, each now in the scripts' comments:

- A detailed route earlier in the same session left about a thousand of
  the nets given back afterwards cut off from their guides (``DRT-0218``,
  "Guide is not connected to design"), although their guides were
  restored exactly (compared box for box on all 67,396 nets). A hold and
  a release with no route between them did not show it. Hence the second
  session.
- In the route stage's own session, after its global routes,
  ``set_routing_layers -signal Metal4-Metal5`` did not reach the
  detailed router. The first clean run with the change (commit
  ``8801ee7``, stopped in its signal pass) routed the trunks with 1,468
  um of Metal2 and 3,079 um of Metal3, the figures of the route on the
  whole stack, and its signal pass then stalled at 47 to 56 markers, all
  on Metal2 (38 shorts and 9 spacing at 47), from its 5th iteration to
  its 21st, where it was stopped. The trial
  had loaded ``global_route.odb`` in a fresh session, as
  ``flow/trunk_route.tcl`` now does; its new check of the trunks' layers
  names 475 of the 622 trunks on that run's database.
- With every cell locked during the signal route's antenna rounds, they
  added 75, 6 and 42 diodes and the route stage's final
  ``check_antennas`` found 10 nets over the ratio (cumulative area
  ratios of 207 to 434 against 200 on Metal3 and Metal4), all nets of
  channel mouth repeaters whose ``sg13g2_buf_2`` loads stand up to 770
  um away along a channel, with no diode on them; release 1.1, with no
  cell locked, had added 339, 9 and 3 diodes and left none. Locking only the cells on the held trunks
  (commit ``8801ee7``, since only those must stay in place) gave the
  same three rounds and the same 10 nets on the same trial, so the lock
  is not their cause. The rounds end with the route after the third
  repair, which no repair follows; the 10 nets were over the ratio
  after it.

Trial on the global routes of release 1.1
-----------------------------------------

Both passes ran on ``build/flow/global_route.odb`` of release 1.1 at 8
threads, each in a fresh session: the detailed-route part of
``flow/route.tcl`` of commit ``d4e19b8`` after loading that database
(2 min 28 s), then ``flow/detailed_route.tcl`` of that commit (26 min
34 s). The trunk check on the routed database gave::

   trunk_rule: 622 trunk nets, 1666 leaf nets, 140252.0 um of trunk, 65010.0 on Metal4 and 73328.9 on Metal5 at double width, 1913.1 pin access, 0.0 elsewhere, 100.00% of the trunk length outside pin access on the rule
   trunk_rule: PASS

That trial locked every cell during the antenna rounds. The signal pass
of commit ``8801ee7`` (only the trunks' cells locked), run again on the
same trunk pass at 7 threads (29 min 18 s), ended with the same
antenna figures.

The three sessions of commit ``28229c6`` ran the same way on the same
global routes at 7 threads: the trunk pass with no Metal2 or Metal3 wire,
the signal pass with no marker and the same antenna figures. Its
finishing, the sign-off's extraction and the ECO round followed; the
ECO's antenna repair added 46 diodes, and its ``check_antennas`` then
found no net over the ratio::

   eco: 29 nets over 95% of the slew limit or over the capacitance limit, 22 get a strong driver, 7 a stronger one
   eco: 46 antenna diodes
   eco: 622 trunk nets unchanged, 1 of 1666 leaf nets rerouted and checked
   [INFO ANT-0002] Found 0 net violations.

The trunk check on that ECO database gave the same 100.00% as above.
The clean ``make signoff`` of release 1.2 (:doc:`release-1.2`) is the
record of the change.
