Run 3: first clock tree
=======================

The placed database of run 2 went through the stock tree builder (buffer distance 600 um,
cluster size 30, diameter 100 um), then the SDC was read again with the tree built and
timing was repaired for both corners. This run decided that the camera capture needs its
own clock structure.

Lines from the report (ss for setup, ss and ff for hold, propagated clocks, placement
parasitics)::

    setup  slow  core_clk   WNS   -0.151 ns  TNS     -0.151 ns  failing      1 of  28614
    setup  slow  io         WNS   -0.111 ns  TNS     -0.111 ns  failing      1 of  18121
    hold   slow  io         WNS   -1.419 ns  TNS    -58.800 ns  failing     84 of    369
    hold   fast  io         WNS   -0.259 ns  TNS    -10.048 ns  failing     44 of    369
    hold   fast  core_clk   WNS    0.145 ns  TNS      0.000 ns  failing      0 of  28614

.. list-table::
   :header-rows: 1

   * - Item
     - Run 2 (placed)
     - Run 3 (tree)
   * - core_clk setup WNS
     - +1.695 ns
     - -0.151 ns (the numerator accumulator)
   * - port setup WNS
     - +0.620 ns
     - -0.111 ns
   * - port hold WNS, ss
     - +0.292 ns
     - -1.419 ns (84 endpoints)
   * - port hold WNS, ff
     - +0.049 ns
     - -0.259 ns (44 endpoints)

Cause. The failing hold endpoints are the camera capture flops. The camera data is valid
only 1.2 ns after the PCLK edge at the pins, and the stock builder balances the capture
flops with the rest of the lane's 690 PCLK sinks (mostly FIFO storage), so their clock
arrives 1.5 to 2 ns after the pin at ss. Hold repair put in 6,636 buffers and could not
close these paths, because delaying the data as far as the clock would push the setup side
past the 2.2 ns before the edge.

Fix for the next run. Clock the capture flops of each lane from a short branch of their
own at the lane's clock mux, beside the pins, and build the rest of the lane's tree below
it, so that data minus clock at the capture flops sits inside the window of the
specification (about -1.1 to +1.5 ns) and within 0.8 ns across the lane. The internal
hold from the capture flops into the deeper tree is then ordinary hold repair. The core
setup miss of 0.151 ns is one path and is left to repair after the tree is rebuilt.

Not run: routing, extraction, the project's clock and lane reports.
