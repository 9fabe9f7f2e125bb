Runs
====

One row per run that decided something; the record of each run is the file of the same number.
Slacks are in ns at the slow corner (1.08 V, 125 C) with 5% derates and 250 ps setup uncertainty;
before detailed routing they rest on estimated parasitics and the SRAMs' Liberty.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
   * - 01
     - frontend
     - synthesis
     - +0.09 (estimate)
     - 0
     - not timed
     - n/a
     - n/a
     - 409,318
   * - 01
     - chip
     - synthesis
     - +0.11 (estimate)
     - 0
     - not timed
     - n/a
     - n/a
     - 284,751
   * - 02
     - frontend
     - global route
     - +0.75
     - 0
     - +0.063
     - none over capacity
     - not routed
     - 507,959
   * - 02
     - chip
     - global route
     - +0.27
     - 0
     - -0.155
     - about 2,000 gcell edges over adjusted capacity
     - not routed
     - 403,423
