Wire RC calibration
===================

The flow repairs slew and capacitance on placement parasitics and times
on global-route parasitics, both from the platform's layer RC. On the
layout of record (``0c28511``) the sign-off's extraction found 714 slew
and 81 capacitance violations that the flow had not seen, for example
frame bank 0 ``A_DOUT[47]`` at 440 fF against the pin's 64 fF. This run
compares the flow's estimates with that extraction net by net, and fits
the layer RC that the flow will use.

Method
------

``scripts/calibrate/net_parasitics.tcl`` loads a stage of the record's
flow folder as ``load_stage`` does and writes one row a signal net: pin
and wire capacitance at the slow corner, the global router's length on
each layer and its via count. It was run three times on the record:
``estimate_parasitics -placement`` on ``place.odb``,
``estimate_parasitics -global_routing`` on ``global_route.odb``, and the
sign-off's slow-corner SPEF read onto ``final.odb``. That SPEF carries
``*C_UNIT 1.12 PF``, so its capacitance is the extraction's nominal value
raised by 12% (the fast one carries 0.88, resistance is not scaled).
Every one of the 63,823 nets of the extraction matched a global-route net
by name.

``scripts/calibrate/layer_rc.py`` fits the extracted wire capacitance of
the 5,404 signal nets over 200 um to the global router's layer lengths,
by least squares on the relative error. Resistance is compared as the sum
of a net's resistors, not driver to load, after taking out 20 ohm a via
(the value that the sign-off's extraction script sets on Via1 to Via4).
A second pass scales the layer capacitance by 1.051, so that the mean
ratio of the global-route estimate over long nets comes to 1. The
placement value (``set_wire_rc -signal``) is the stock one scaled by the
mean extracted-to-estimated wire capacitance of the same nets (1.249).
The clock value comes from the fit on the 307 clock nets over 200 um,
almost all trunks at double width on Metal4 and Metal5. The result is
``flow/layer_rc.tcl``, written by the script.

Results
-------

Ratios are estimate over extraction, at the slow corner, on total
capacitance (wire and pins) unless a row says otherwise.

.. list-table::
   :header-rows: 1

   * - nets
     - count
     - stock mean
     - stock std
     - calibrated mean
     - calibrated std
   * - global route, signal, over 200 um
     - 5,404
     - 0.919
     - 0.200
     - 1.000
     - 0.181
   * - global route, signal, over 200 um, mostly Metal5
     - 749
     - 0.659
     - 0.199
     - 0.956
     - 0.277
   * - global route, signal, over 200 um, mostly Metal4
     - 402
     - 0.899
     - 0.171
     - 1.021
     - 0.186
   * - global route, signal, over 1,000 um
     - 326
     - 0.733
     - 0.215
     - 0.882
     - 0.202
   * - global route, signal, all
     - 61,957
     - 1.165
     - 0.221
     - 1.183
     - 0.215
   * - global route, clock, over 200 um
     - 307
     - 1.048
     - 0.079
     - 1.147
     - 0.128
   * - placement, signal, over 200 um
     - 5,378
     - 0.911
     - 0.226
     - 1.103
     - 0.276
   * - global route, signal over 200 um, resistance
     - 3,915
     - 1.509
     - 0.676
     - 1.065
     - 0.143

The stock Metal5 capacitance (0.086 fF/um) is the largest error. Over the
macros Metal5 runs between the grid's straps, and the fit gives 0.146
fF/um. Short nets were already overestimated by 10 to 25% and stay so,
which is on the safe side for repair.

.. list-table::
   :header-rows: 1

   * - layer
     - stock R (ohm/um)
     - calibrated R
     - stock C (fF/um)
     - calibrated C
   * - Metal2
     - 2.535
     - 0.396
     - 0.169
     - 0.172
   * - Metal3
     - 1.543
     - 0.434
     - 0.183
     - 0.187
   * - Metal4
     - 0.631
     - 0.503
     - 0.166
     - 0.192
   * - Metal5
     - 0.684
     - 0.434
     - 0.086
     - 0.146
   * - Via1 to Via4 (ohm a cut)
     - 2
     - 20
     -
     -
   * - placement signal
     - 2.073
     - 0.436
     - 0.173
     - 0.216
   * - clock
     - 2.486
     - 0.467
     - 0.145
     - 0.099

The worst long nets are not fixed by any layer value. Their extracted
capacitance is two to four times what their global-route length gives,
so their routed length is much longer than the global router's:

::

   net                                        length    stock    after  extract
   u_input.capture\[60\]$_DFF_P_.Q               677    102.4    122.1    461.1
   net19992                                      680    101.2    125.3    418.8
   net26329                                      324     30.9     50.1     93.2
   u_mosaic.capture\[166\]$_DFF_P_.Q             609     59.5     95.2    176.0
   manager_mosaic_addr\[36\]                     785     75.3    121.1    217.3

Not checked
-----------

The calibrated values were not run through the flow, so their effect on
repair and on the slew and capacitance counts at sign-off is not known
yet. Resistance was compared as a net's total, not driver to load. Metal1
was left at the platform's value, since signals route on Metal2 to
Metal5. The fit uses one layout, so it carries that layout's congestion.
The clock nets, whose trunks are double width, share the layer values at
global route and come out about 15% high there. ``flow/cts.tcl`` sets
``set_wire_rc -clock -layer Metal4``, which would take the calibrated
signal value of Metal4 for the trunks.
