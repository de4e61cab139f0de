Runs
====

Each run that decided something has a record beside this table. Figures
are at the slow corner unless a column says otherwise. WNS and TNS are
setup slack in ns, hold is the worst hold slack in ns, overflow is the
global router's, DRC is the detailed router's marker count, and area is
the standard-cell area in um2 without fill.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area
   * - trial synthesis, 3, 4 and 5 rows (:doc:`trial_synthesis`)
     - ``4517072``
     - synthesis
     -
     -
     -
     -
     -
     - 1,266,345 (3 rows)
   * - first placement (:doc:`placement`)
     - ``7fa31da``
     - detailed placement
     - +0.034
     - 0.000
     - not run
     - not run
     - not run
     - see record
   * - first clock tree and global route (:doc:`global_route`)
     - scripts as committed with this record
     - global route and repair
     - -0.618 (global-route parasitics)
     - -20.3
     - +0.050
     - 269
     - not run
     - see record
   * - first routed layout, experimental (:doc:`routed_experiment`)
     - scripts as committed with this record
     - finishing, with overflow carried into detailed routing
     - -0.65
     - -63.9
     - +0.05
     - carried
     - 127
     - 1,137,716
