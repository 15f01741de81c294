Runs
====

Each row is one run of the flow, named by the commit its inputs came from. Slack is the worst
setup slack at SS, taken from the placed database with estimated parasitics unless the stage
says otherwise. A record of each run that decided something is in this folder.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - LANES
     - cells at synthesis
     - placed instances
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - core area (um2)
   * - r01
     - 2ee07a5
     - detailed placement
     - 4
     - 25,450
     - 28,213
     - +43.7
     - 0
     - +6 (ideal clocks)
     - not routed
     - not routed
     - 38,353
   * - r02
     - 2ee07a5, LANES 6
     - detailed placement
     - 6
     - 31,377
     - 34,844
     - +52.7
     - 0
     - not read
     - not routed
     - not routed
     - 40,520

Records
-------

* *r01 and r02: first placement and the choice of LANES* (``r02_lanes.rst``)
