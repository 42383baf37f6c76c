Runs
====

Every figure below was read from the flow's reports at placement, with parasitics estimated from placement, at the SS corner (0.63 V, 100 C) with 5% OCV and the specification's uncertainty of 28 ps setup and 8 ps hold. Hold, clock trees, routing, DRC and sign-off have not been run yet, so those columns are empty. The SRAM macros have a typical view only, so every path through them is an estimate with a 10% derate.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - cell area (um2)
     - utilization
   * - placement 1
     - ``dse_lane``
     - placement
     - -77.4
     - -84,036
     - not run
     - not run
     - not run
     - 7,300
     - 52.0% floorplan
   * - placement 1
     - ``dse_filter``
     - placement
     - -273.7
     - -375,465
     - not run
     - not run
     - not run
     - 3,070
     - 53.9% floorplan
   * - placement 1
     - ``dse_top``
     - placement
     - -231.7
     - -500
     - not run
     - not run
     - not run
     - 3,604 own
     - 85.9% with partitions
   * - placement 2
     - ``dse_lane``
     - placement
     - +11.9
     - 0
     - not run
     - not run
     - not run
     - 6,963
     - 52.0% floorplan, 55% placed
   * - placement 2
     - ``dse_filter``
     - placement
     - +27.8
     - 0
     - not run
     - not run
     - not run
     - 2,944
     - 54.0% floorplan, 57% placed
   * - placement 2
     - ``dse_top``
     - placement
     - +13.5
     - 0
     - not run
     - not run
     - not run
     - 3,600 own
     - 85.8% with partitions

Records: first synthesis and the term count (synthesis.rst), the two placements (placement.rst). Report excerpts of placement 2 are in excerpts/ and the layout pictures in images/.
