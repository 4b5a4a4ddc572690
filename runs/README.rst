Runs
====

Each row is one run of the flow that decided something, with its record. Times are SS
(0.63 V, 100 C) with scan flip-flops, clock gates, 5% OCV and 28 ps setup uncertainty, ideal
clocks and placement parasitics, unless the record says otherwise. Hold is at FF before any hold
repair. Areas are standard cells without the lanes at the top.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um²)
   * - `first synthesis <first-synthesis.rst>`_
     - 75be65b
     - both
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - lane 3,962, top 4,438
   * - `west end <top-west-end.rst>`_
     - before 20932eb
     - top
     - placement
     - -632
     - not kept
     - not kept
     - not run
     - not run
     - not kept
   * - `first placement <first-placement.rst>`_
     - 20932eb
     - lane
     - placement
     - +17.8
     - 0
     - -9.8
     - not run
     - not run
     - 52.2% of the lane core
   * - `first placement <first-placement.rst>`_
     - 20932eb
     - top
     - placement
     - +44.5
     - 0
     - -10.0
     - not run
     - not run
     - 619.9 x 137.7 um strip

   * - `scan stitching <scan-stitching.rst>`_
     - ef47bdb
     - lane
     - scan
     - +13.9
     - 0
     - -10.2
     - not run
     - not run
     - 24 chains, longest 169
   * - `scan stitching <scan-stitching.rst>`_
     - ef47bdb
     - top
     - scan
     - +34.5
     - 0
     - not kept
     - not run
     - not run
     - 32 own chains, longest 255

   * - `first routed lane <first-lane-route.rst>`_
     - before 15416d5
     - lane
     - GDS
     - +14.9
     - 0
     - +8.3
     - 0
     - 0 router violations, deck not run
     - 3,139 cells

The top has not been routed yet, and the kit's DRC deck has not been run on either level.
