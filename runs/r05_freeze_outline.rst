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

ECO stage and whole sign-off run
--------------------------------

The ECO stage of commit 7a4468f then ran on run 5's routed database in the build: extraction
with the kit's rules, two antenna buffers at SRAM pins, repair on the extracted parasitics
(910 cells resized, 203 buffers, 8 hold buffers), and antenna repair with detailed routing
in rounds until none was left (40, 2, 1 and then 0 nets). ``signoff run --record`` on the
GDS that followed (52 minutes) gave SIGNOFF FAIL::

    FAIL  structure    7 of 8 items passed   (only: nothing fails under the pending row)
    FAIL  antenna      1 of 2 items passed   (only: nothing fails under the pending row)
    FAIL  lvs          10 of 11 items passed (only: nothing fails under the pending row)
    FAIL  drc          3 of 4 items passed   (only: nothing fails under the pending row)
    OPEN  slack        setup/func/ss_100C_1v60: -1.2335 ns, u_alpha_store.u_ram.u_macro/dout0[18]
                       to u_alpha_store.reg_rdata[18]; 15 of 28678 endpoints miss
    OPEN  electrical   slew/func/ss_100C_1v60: 2225 pins over; worst
                       u_lane0.u_window.u_ram_a.u_macro/addr1[8] 4.292 ns
    OPEN  clocks       port_skew/func/ss_100C_1v60/core_clk: 0.77473 ns; slew/func/tt_025C_1v80:
                       524.3 ps, 272 of 13984 pins over
    FAIL  record       (only: nothing fails under the pending row; 17 figures written)

.. list-table::
   :header-rows: 1

   * - Check
     - Run 4
     - Run 5 with the ECO
   * - structure, antenna, drc, lvs
     - fail (antennas at two SRAM address nets, metal fill missing from the GDS)
     - pass; their pending rows are removed
   * - setup at ss
     - +0.319 ns
     - -1.234 ns on 15 alpha SRAM read paths
   * - hold
     - -0.146 ns at ss
     - +0.031 ns, every mode and corner
   * - pins over 0.5 ns of slew at ss
     - 2,905
     - 2,225
   * - core_clk port registers from their mean at ss
     - 0.895 ns
     - 0.775 ns

The setup miss comes from the ECO itself. Its session had not read the flow's list of cells
to avoid, and the resizer made a wire repeater on the alpha SRAM's read data a clkbuf_1 on
0.21 pF of wire, which took 3.2 ns. The same weak repeaters sit ahead of the SRAM input pins
with the worst slews. The ECO now reads the list and keeps clock cells out of signal repair
(commit 03d0341).

The own checks on the same database (``PARASITICS`` from this sign-off run):

- ``clock_report`` FAIL: core_clk insertion 8.145 ns and skew 2.627 ns at ss, 2.965 and
  0.947 ns at ff; lanes 0 and 2 miss 0.5 ns of PCLK skew (0.836 and 0.779 ns at ss).
- ``lane_report`` FAIL: lane 1 spreads 1.309 ns at ss (limit 0.8), 0.386 ns at ff, between
  capture_vsync (-0.661 ns) and capture_data[1] (+0.648 ns); the other lanes stay within
  0.271 ns. The late bit has two dlygate4sd3_1 hold buffers between its pin and the capture
  flop (0.99 and 0.97 ns at ss), which hold repair put on that bit alone, so the lane's
  bits no longer arrive together.
- ``floorplan`` FAIL: utilization 45.1%, but the nine SRAMs came back PLACED rather than
  FIRM, because the ECO locked the unchanged cells for legalization and then set every
  locked cell to PLACED. The ECO now restores each cell's own status.
- ``four_state`` PASS.
- ``scan_shift`` PASS: 8 chains, 28,480 bits over 5,308 cycles of the final netlist.

``make handoff`` and ``make handoff-check`` on the same database wrote every view (GDS,
LEF, netlist, pin order, lane report, SDC for both modes, SPEF and Liberty for both modes at
ss, tt and ff) in about four minutes on six threads, and the eight view checks passed
(LEF against the database, pin order against the LEF, and six Liberty views against timing
of the routed block at their corner and mode).
