Runs
====

One row for each run of the flow that decided something. Figures are at the
slow corner with the flow's own estimates unless the row says otherwise.
Records of the decisive runs are beside this file.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - Setup WNS / TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cells / area (um2)
     - Record
   * - place_01
     - before 4606dec
     - placement, trial global route
     - +0.572 / 0 (global route -0.46 / -10.6)
     - not run
     - 49 edges (trial)
     - not run
     - 49,891 / 796,431
     - ``place_01_first.rst``
   * - place_02
     - 4606dec
     - placement, trial global route
     - +0.493 / 0 (global route -0.65 / -0.65)
     - not run
     - 14 edges (trial)
     - not run
     - 49,604 / 795,097
     - ``place_02_channel.rst``
