Runs
====

RTL freeze is declared at commit 49596bb, the RTL of run 4. Later RTL changes need a reason
from a report, a review or a failing test. The RTL of commit f5876ea (release 1.2) changes
the seam clear and the result FIFO depths for bench runs that failed before it (``seam_stall``
and ``rate``).

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Area
   * - 1, first synthesis
     - 5657a11
     - synthesis at P = 1, 2 and 4
     - 
     - 
     - 
     - 
     - 
     - 0.647 mm2 of cells at P = 1
   * - 2, placement
     - 87b6f4c
     - detailed placement
     - +0.620 (ports), +1.695 (core)
     - 0
     - +0.049
     - not routed
     - not run
     - 1.033 mm2 of cells, 44.1%
   * - 3, clock tree
     - 87b6f4c
     - clock tree, repair
     - -0.151 (core), -0.111 (ports)
     - -0.262
     - -1.419 (ss), -0.259 (ff), camera inputs
     - not routed
     - not run
     - 
   * - 4, first full pass
     - 49596bb (RTL), 6f4de0d (flow)
     - GDS and a whole sign-off run, SIGNOFF FAIL
     - +0.319 (ss)
     - 0
     - -0.146 (ss), -0.053 (ff)
     - 0
     - 0 routing, 0 DRC (metal fill missing from GDS)
     - 1.194 mm2 of cells, 46.0%
   * - 5, outline of RTL freeze
     - 49596bb (RTL), 7a4468f (flow)
     - ECO, GDS and a whole sign-off run, SIGNOFF FAIL (slack, electrical, clocks open)
     - -1.234 (ss, alpha SRAM read behind an ECO clkbuf_1)
     - -3.714
     - +0.031
     - 0
     - 0 routing, DRC and LVS clean without metal fill
     - 1.106 mm2 of cells (sign-off), 45.1%
   * - 6, clock tree by hand
     - 49596bb (RTL), fb59983 (flow to routing), 49946b1 (ECO)
     - ECO, GDS and a whole sign-off run, SIGNOFF FAIL (electrical, clocks open; a stale
       pending row for slack)
     - +0.471
     - 0
     - +0.073
     - 0 (after the channel split and with antenna repair left to the router)
     - 0 routing, DRC and LVS clean without metal fill
     - 1.047 mm2 of cells (sign-off), 44.4%
   * - 7, whole run from a clean checkout
     - 49596bb (RTL), aea0e51 (flow to routing), 50796f5 and 98f57f0 (ECO rounds)
     - flow, two-round ECO, GDS, whole sign-off run and hand-off views, SIGNOFF FAIL
       (slack; electrical open)
     - -0.957 (ss, unit 3 sampler, capture clock made earlier by the ECO)
     - -5.794
     - met at every corner
     - 0
     - 0 routing, DRC and LVS clean without metal fill
     - 1.052 mm2 of cells (sign-off), 44.5%
   * - 8, whole run with the ECO that times setup
     - 49596bb (RTL), 668451e (flow to routing, as run 7), 1cd40ea and 61b89ef (ECO rounds)
     - flow, three-round ECO, GDS, whole sign-off run and hand-off views, SIGNOFF OPEN
       (slack and electrical open, both pending)
     - +0.424
     - 0
     - -0.010 (ff, four scan inputs in unit 2's homography)
     - 0
     - 0 routing, DRC and LVS clean without metal fill
     - 1.061 mm2 of cells (sign-off), 44.6%
   * - 9, whole run with ECO rounds until the block is clean
     - 49596bb (RTL), 9c7bcd8 (flow to routing, as runs 7 and 8), 051a3db (ECO)
     - flow, four-round ECO (a fifth round found the block clean), GDS, whole sign-off
       run and hand-off views, SIGNOFF PASS (own clock report open, pending)
     - +0.449
     - 0
     - +0.052 (ff)
     - 0
     - 0 routing, DRC and LVS clean without metal fill
     - 1.065 mm2 of cells (sign-off), 44.6%
   * - 10, the first tree of release 1.1 (attempt C)
     - 49596bb (RTL), 800a70f (flow), run 9's placement
     - tree stage (3.937 ns of insertion and 0.305 ns of skew at ss on estimates), then
       global routing; stopped when the machine was shut down, and its build folder was lost
     -
     -
     -
     - not reached
     - not run
     -
   * - 11, release 1.1, whole run from a clean checkout
     - 49596bb (RTL), 1257903 (flow from the tree stage on; attempt G2's tree)
     - flow, six-round ECO (no round found setup of 0.05 ns on the flow's SDC), GDS, whole
       sign-off run and hand-off views, SIGNOFF FAIL (electrical: 98 pins over 0.5 ns at ss,
       94 of them on clock nets; slack: -0.018 ns on the alpha SRAM read)
     - -0.018
     - -0.018
     - +0.113 (ff)
     - 0
     - 0 routing, DRC and LVS clean without metal fill
     - 1.083 mm2 of cells (sign-off), 42.0%
   * - 12, release 1.1, whole run from a clean checkout (``r12_clean_run.rst``)
     - 49596bb (RTL), f024681 (flow from the tree stage on; attempt V5's tree)
     - flow, six-round ECO (rounds 5 and 6 read only the ``irq`` port, which it does not
       repair), GDS, whole sign-off run and hand-off views, SIGNOFF FAIL (electrical: 2 pins
       over 0.5 ns at ss, ``core_clk_arm9/A`` 0.553 ns and ``irq`` 0.501 ns); own checks
       ``clock_report`` and ``lane_report`` fail
     - +0.080
     - 0
     - +0.103 (ff)
     - 0
     - 0 routing, DRC and LVS clean without metal fill
     - 1.083 mm2 of cells (sign-off), 42.0%
   * - 13, release 1.2, whole run from a clean checkout (``r13_clean_run.rst``)
     - f5876ea (RTL and flow to routing), 313e975 (ECO), 25e4c62 (last ECO)
     - flow, ECO (first start stopped in round 4; second start six rounds), last ECO, GDS,
       whole sign-off run and hand-off views: SIGNOFF PASS with 28 checks (the second ECO
       alone gave SIGNOFF FAIL on antenna, electrical, slack and clocks); own check
       ``clock_report`` fails
     - +0.190
     - 0
     - +0.104 (ff)
     - 0
     - 0 routing, DRC and LVS clean without metal fill
     - 1.131 mm2 of cells (sign-off), 45.4%
