Integration notes
=================

These notes are for the chip team that places ``bev_compositor`` in the camera ECU. The
block is one flat hard macro on sky130hd with nine SRAMs inside. The interface note
(Interface of bev_compositor) gives its behaviour, and the specification gives its
floorplan and clocking.

Hand-off views
--------------

The views below are written from the routed database. The block has not been routed yet,
so none of them exists so far, and none of them is committed.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Use
   * - layout
     - ``bev_compositor.gds``
     - chip assembly, with the SRAM and cell GDS merged
   * - abstract
     - ``bev_compositor.lef``
     - chip placement and routing, pins on met2 and met3, obstruction met1 to met4
   * - timing
     - ``bev_compositor_<mode>_<corner>.lib``
     - one Liberty view per mode and corner (ss_100C_1v60, ff_n40C_1v95), each written in
       a session with that corner alone
   * - netlist
     - ``bev_compositor.v``
     - the final netlist with scan, for gate-level simulation and equivalence
   * - parasitics
     - ``bev_compositor_<corner>.spef``
     - flat timing of the chip
   * - constraints
     - ``bev_compositor.func.sdc``, ``bev_compositor.shift.sdc``
     - the block's own constraints, by mode
   * - pin order
     - ``bev_compositor.pins.csv``
     - pin name, edge, layer and position, from the routed database
   * - lane report
     - ``lane_report.txt``
     - data minus PCLK arrival at every capture flop, per lane, at ss and ff

The SRAM ships a typical Liberty view only. Every SRAM figure in the timing and power
views is therefore an estimate, timed with a 10% derate.

Pins and floorplan
------------------

The outline is a rectangle of 1.6:1 with the long side west. The camera lanes are on the
west edge, facing the pad ring, lane 0 in the north. The PLL sits in the square keep-out at
the south-west corner, a fifth of the west edge on a side, with no cell, wire or grid
inside. The output stream is at the centre of the east edge, next to the frame-store
writer. The APB pins and ``irq`` are in the east half of the north edge, and the test pins
on the south edge east of the keep-out. ``core_clk`` and ``core_rst_n`` enter at the height
of the S23 channel on the west edge. The pin order file gives every position.

Signals of the block use met1 to met4. The chip may route over the block on met5 only
between the block's met5 straps.

Clocks and resets
-----------------

- ``core_clk`` at 78 MHz from the PLL, ``cam_pclk0`` to ``cam_pclk3`` forwarded from the
  deserializers at up to 74.25 MHz, and ``apb_clk`` at 50 MHz are asynchronous to each
  other. The block synchronizes every crossing itself.
- In scan shift (``test_mode`` = 1, ``scan_en`` = 1) ``core_clk`` is the one test clock at
  20 MHz, and it reaches the camera and host trees through clock muxes inside the block.
  The eight chains run from ``scan_in[k]`` to ``scan_out[k]``.
- ``core_rst_n`` and ``apb_rst_n`` are asynchronous, active low, at least 200 ns each.
  In test mode they act directly, so the tester must hold both released while it shifts.

Camera pin timing
-----------------

The camera inputs are captured on the lane's own PCLK by flops placed next to the pins.
Data and syncs must be valid at the block pins from 2.2 ns before to 1.2 ns after the
rising PCLK edge, which leaves the board and the pad ring the rest of the period. The lane
report gives the window that the block itself uses, per lane, at ss and ff.

Power
-----

VDD and VSS enter on met5 pins along the whole west and east edges (outside the keep-out
on the west). The static drop inside the block is held to 3% of 1.8 V with the feed at
those pins, so the chip grid must add its own drop on top and share the budget between the
levels.

Bring-up sequence
-----------------

1. Release the resets, then program FILL, CORNER_ORIGIN0 to 3 and the alpha map while all
   units are disabled.
2. For each unit, write ORIGIN, SIZE, the nine coefficients and UCTRL with enable 1, then
   set UCTRL.commit.
3. Set FRAME_PERIOD and FSYNC_WIDTH, then CTRL with the timer and the lanes' fsync enable.
   The cameras start on ``cam_fsyncN`` and each unit starts at its camera's next frame.
4. To change a unit, write its programmed copy and set commit again. To change the alpha
   map, first disable both units of the corner by commit, and wait until USTATUS shows
   them disabled.
