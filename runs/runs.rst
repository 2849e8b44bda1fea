Runs
====

One row per run that decided something. Slack figures are at the slow corner
(1.08 V, 125 C) with 5% derates and 225 ps setup uncertainty; placed timing is
before the clock tree, with ideal clocks and placement parasitics. Hold before
the clock tree is not meaningful and is left out.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - P1-tile
     - before f1c2df4
     - pec_tile
     - global and detailed placement
     - -0.152
     - -8.75
     - n/a
     - not routed
     - not run
     - 210,000 (52.0%)
     - `P1 <p1_first_placement.rst>`_
   * - P1-cluster
     - before f1c2df4
     - pec_cluster
     - global and detailed placement
     - +1.25
     - 0
     - n/a
     - 788 (trial global route)
     - not run
     - not recorded
     - `P1 <p1_first_placement.rst>`_
   * - P2-tile
     - 36b1b97
     - pec_tile
     - global and detailed placement
     - +0.14
     - 0
     - n/a
     - not routed
     - not run
     - 210,768 (51.0%)
     - `P2 <p2_rtl_fixes.rst>`_
   * - P2-cluster
     - 36b1b97
     - pec_cluster
     - global and detailed placement
     - +1.16
     - 0
     - n/a
     - not routed
     - not run
     - not recorded
     - `P2 <p2_rtl_fixes.rst>`_
