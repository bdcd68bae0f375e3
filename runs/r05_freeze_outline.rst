Run 5: routing at the outline of RTL freeze
===========================================

The frozen RTL (49596bb) went through the flow of commit 6d6b6df, which has the die of
2,375 x 3,800 um derived from run 4's routed area (specification, Floorplan), reset scan
flops made as sdfrtp, and no metal fill. The run went to detailed routing with filler
cells. Neither the ECO stage, the GDS nor a sign-off run had been reached when this record
was written.

.. list-table::
   :header-rows: 1

   * - Item
     - Run 4
     - Run 5
   * - die
     - 2,350 x 3,760 um
     - 2,375 x 3,800 um
   * - utilization, core less keep-out, after routing
     - 46.0% (cells 1.194 mm2)
     - 45.1% (cells 1.196 mm2, over 8.335 mm2)
   * - hold buffers from the tree's repair
     - 4,729
     - 6,017
   * - slack after the tree's repair, flow estimate
     - +0.61 ns setup, +0.15 ns hold
     - +0.49 ns setup, +0.15 ns hold
   * - global routing
     - no overflow
     - no overflow, 20.7% of the derated capacity used
   * - detailed routing
     - 0 violations
     - 0 violations
   * - nets with antenna faults after routing
     - 2
     - 2

The utilization figure comes from ``scripts/check_floorplan.tcl`` on the routed database,
which passed. The outline holds the routed area within 0.1 points of 45%. Detailed routing
with its five antenna rounds took 90 minutes on 8 threads while other runs shared the
machine. The slack rows are the flow's own reports with both corners loaded, not sign-off
figures.

Not run: the ECO stage, the GDS, the sign-off run and the own checks.
