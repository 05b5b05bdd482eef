Runs
====

Each row is one run of the flow on the whole block, at the slow corner in func
unless a column says otherwise. Slack and hold are in ns, area is the standard
cell area in um2. The records beside this table give the reports and the
decisions that followed.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage reached
     - WNS
     - TNS
     - hold (fast)
     - overflow
     - DRC
     - cell area
     - record
   * - first synthesis, N_MAC = 1, 2, 3
     - 405904d
     - synthesis
     - -1.15 (estimate)
     -
     -
     -
     -
     - 886,225 at N_MAC = 1
     - first-synthesis.rst
   * - first layout, placement
     - 405904d
     - detailed placement
     - +0.67
     - 0
     - 613 endpoints before the tree
     - 0
     -
     - 1,035,863
     - first-layout.rst
   * - first layout, global route
     - 405904d
     - global route
     - +0.39
     - 0
     - 0 endpoints
     - 0
     -
     -
     - first-layout.rst
   * - first layout, sign-off
     - 405904d
     - GDS, whole sign-off
     - +0.811
     - 0
     - +0.038
     - 0
     - 0
     - 1,128,042
     - first-layout.rst

   * - second layout, sign-off
     - 405904d
     - GDS, whole sign-off
     - +0.49 (flow)
     - 0
     - -0.0006
     - 0
     - 0
     -
     - second-layout.rst

The first layout's sign-off row is SIGNOFF PASS. Its main figures are in
signoff.csv, and the stage-margin and RC correlation of that run are still
missed. The second layout improved the stage-margin figure but missed hold by
0.6 ps at one SRAM input, so it was not kept.
