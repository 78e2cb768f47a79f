Runs
====

Every run is at the slow corner (SS, 0.63 V, 100 C) with 5% OCV, ideal clocks and parasitics estimated from placement. Hold is with ideal clocks. A dash means the step was not run.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL commit
     - Stage reached
     - Core WNS (ps)
     - Core TNS (ns)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
   * - placement 1
     - 79da324
     - placement
     - -494.4
     - -361.3
     - -5.5
     - -
     - -
     - 80,836 (synthesis)
     - 29,481
   * - placement 2
     - 79da324
     - placement, global route
     - -398.8
     - -276.7
     - -5.7
     - 0
     - -
     - 80,836 (synthesis)
     - 29,259
   * - placement 3
     - 1a4e17a
     - placement
     - -138.2
     - -11.9
     - -4.9
     - -
     - -
     - 87,092
     - 27,598
   * - placement 4
     - 1f06d65
     - placement
     - -3.0
     - -0.009
     - -5.8
     - -
     - -
     - 86,736
     - 27,571

Area is cells and macros after placement. The records of each run are beside this file.
