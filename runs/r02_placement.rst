Run 2: full-size placement at 78 MHz
====================================

The full RTL with one reciprocal pipeline (commit 5657a11) went through the flow of commit
87b6f4c to detailed placement: synthesis with scan flops and the RTL's clock gates, the
floorplan of the specification, the grid, global placement with the scan chains stitched
by location, repair and detailed placement. Timing is at ss for setup and at ff for hold,
with ideal clocks, placement parasitics, 5% derates, 10% on the SRAMs and the full
uncertainty.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - die
     - 2,350 x 3,760 um, keep-out 752 x 752 um
   * - cells placed
     - 105,114 (taps and scan included)
   * - utilization, core less keep-out
     - 44.1% (cells 1.033 mm2, macros 2.561 mm2, over 8.156 mm2)
   * - setup WNS, core_clk
     - +1.695 ns, TNS 0 (28,614 endpoints)
   * - setup WNS, cam_pclk0 to 3
     - +4.857, +5.415, +4.844, +7.739 ns
   * - setup WNS, apb_clk
     - +7.386 ns
   * - setup WNS, ports
     - +0.620 ns
   * - hold WNS at ff
     - +0.049 ns (ports), +0.166 ns (core_clk)

The worst core path starts at a lane soft reset bit in the block registers and ends at the
output register of the arbiter, about 10 ns with some 20 buffers across the die, because the soft
reset clears the lane's queue in the same cycle. Only the worst path of each group was
reported. The worst port path is apb_pslverr from the core reset's copy
in the apb_clk domain, timed here against core_clk because the flow leaves test_mode free
and the bridge's clock mux passes both clocks.

The die came out 7% larger in each direction than the specification's estimate of
2,200 x 3,520 um, since the cell area after scan is 1.03 mm2 against 0.69. The outline is
derived again at RTL freeze.

Not run here: the clock trees, routing, extraction and the sign-off command's layout
checks. The early sign-off run on the globally placed database of the same commit passed
lock, constrained, sdc, exceptions and the tap rule.

Lines from the reports::

    setup  slow  core_clk   WNS    1.695 ns  TNS      0.000 ns  failing      0 of  28614
    setup  slow  io         WNS    0.620 ns  TNS      0.000 ns  failing      0 of  18121
    hold   fast  io         WNS    0.049 ns  TNS      0.000 ns  failing      0 of    369
    utilization 44.1% (cells 1032604 um2, macros 2560846 um2, core less keep-out 8155947 um2)
