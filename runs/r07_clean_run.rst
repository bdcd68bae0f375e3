Run 7: whole run from a clean checkout
======================================

Run 7 is the whole flow and sign-off from an empty build folder: ``make signoff
RECORD=--record`` in a fresh clone of commit aea0e51, with ``build/`` pointing at an empty
folder and an empty home. The RTL is the frozen RTL of commit 49596bb. Against run 6 it adds
two changes at the tree stage and a new ECO stage.

- The tree builder hung the vsync capture flops of lanes 0 and 3 straight on first-level
  nets of their PCLK trees (0.54 and 0.36 ns of clock slew at tt on run 6's sign-off,
  and the earliest arrivals of those lanes). After the tree is built, a register on a net
  that also drives clock buffers now gets a clkbuf_4 leaf of its own (two in run 7).
- The camera and host leaves take at most 20 sinks, as in the core tree, because a lane 1
  leaf of 31 sinks reached about 0.17 ns of clock slew at tt.
- The ECO stage works in two rounds on OpenRCX parasitics with the kit's cut resistances,
  keeps buf_1 and buf_2 out of its repairs, splits every net still over 0.45 ns of slew at
  ss, and routes each attempt in a session of its own (run 6 record).

The run was stopped once, as planned, when routing had ended, and the checkout was moved
to commit 50796f5, which holds the new ECO stage. The same command then kept synthesis to
routing by their hashes and went on from the ECO. During the ECO's first round the
checkout was moved again, to f97b725 and then 98f57f0 (ECO attempts and pending rows only).
A running OpenROAD session keeps reading the script that it opened, so the first round ran
the ECO of 50796f5 and the second round the ECO of 98f57f0. The first round's script did
not yet keep the cells that it had freed, so their three names were written into the
build's list of freed cells by hand before the second round began routing.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (8 threads)
     - Result
   * - synthesis, floorplan
     - 3 min
     - 88,857 cells from synthesis
   * - placement
     - 21 min
     -
   * - tree stage
     - 18 min
     - 1,291 buffers on long nets (1,773 cells resized), 3,286 hold buffers for 3,882
       endpoints; worst slack +0.89 ns setup, +0.15 ns hold on estimates
   * - global routing with repair
     - 22 min
     - no overflow; 319 buffers for 395 slew misses; 659 hold endpoints within the 0.15 ns
       margin, none below +0.092 ns
   * - detailed routing
     - 80 min
     - 0 violations; antenna rounds of 51, 7, 1 and 0 nets (run 6: 1,090, 6, 1, 0)
   * - ECO, round 1
     - 55 min
     - on extracted parasitics: 357 slew and 3 capacitance misses with a 10% margin, 251
       cells resized and 24 buffers; no hold miss; then 112 nets still over 0.45 ns split
       (386 new or changed cells); routing stopped on reset pins without an access point in
       three attempts and routed in the fourth, with one antenna round of 4 nets
   * - ECO, round 2
     - 32 min
     - on the first round's routed block: 84 slew and 4 capacitance misses, 36 cells
       resized, 11 buffers, 5 hold buffers; 42 nets split (93 new or changed cells);
       routing stopped once more on a fourth reset pin and routed in the second attempt,
       with one antenna round of 12 nets
   * - GDS
     - 7 min
     - 360 cells in the merged GDS
   * - sign-off
     - 55 min
     - see below

Hold buffers at the tree stage by the pin that they feed: 1,672 scan data inputs (SCD),
1,247 functional data inputs (D), and 367 inputs of logic cells inside paths. The margin
stays 0.15 ns, the gap between placement estimates and sign-off in run 4.

Camera trees at the tree stage (placement estimates, ss): lanes 0 to 3 skew 0.301, 0.166,
0.148 and 0.212 ns, against 0.538, 0.238, 0.162 and 0.531 ns in run 6. The core tree is
unchanged (4.427 ns and 1.429 ns at ss, 1.712 and 0.536 ns at ff).

Sign-off
--------

The sign-off run took 55 minutes, 3,326 s of it in DRC::

    OPEN  electrical   13 of 19 items passed, 934 s
            fail slew/func/ss_100C_1v60: 153 pins over; worst wire54694/A 0.8475 ns (at most 0.5)
            fail capacitance/func/ss_100C_1v60: 1 pins over; worst u_lane0.u_window.u_ram_a.u_macro/dout1[5] 27.93 fF (at most 27.56)
            fail slew/func/tt_025C_1v80: 21 pins over; worst wire54694/A 0.546 ns (at most 0.5)
    FAIL  slack        47 of 48 items passed, 937 s
            fail setup/func/ss_100C_1v60: -0.9566 ns (at least 0), u_lane3.u_window.rd_data_b[15]$_DFF_P_/Q to u_unit3.u_sampler.top_cb[7]$_DFF_P_/D; 15 of 28671 endpoints miss, by 5.794 ns in all
    PASS  clocks       25 of 25 items passed, 1201 s
    PASS  ir           2 of 2 items passed, 1225 s
    PASS  routing      6 of 6 items passed, 1608 s
    PASS  lvs          10 of 10 items passed, 1788 s
    PASS  drc          3 of 3 items passed, 3326 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL bev_compositor (not signed off): 26 passed; failed: slack; open: electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

The lock check is not applicable in a clone outside the project's own folder, since it
finds no lock to compare with there; the lock is unchanged since it was copied in. Power
on the workload is 116.0 mW at tt, and the cells take 1.052 mm2.

Against run 6, the camera clock slews are fixed (``clocks`` passes), and slew misses at ss
fell from 385 to 153 pins. The remaining slew misses are on long nets that the router's
antenna repair loaded with diodes and on the arms of the core tree; a new capacitance miss
is an SRAM output 0.37 fF over its own limit.

Setup fails at ss in ``func`` on 15 endpoints (TNS -5.794 ns). The report lists five, all
in the sampler of unit 3, the worst at -0.957 ns::

    Startpoint: u_lane3.u_window.rd_data_b[15]$_DFF_P_     clock at 3.415 ns
    Endpoint:   u_unit3.u_sampler.top_cb[7]$_DFF_P_        clock at 4.119 ns
      eleven dlygate4sd3_1 hold buffers on the path, 13.2 ns of data path
      capture clock: core_clk_pin, eco1_twin_80, eco2_twin_12, core_clk_second51
      (clkbuf_16), u_cg_horizontal (sdlclkp_2), branch1 (clkbuf_16), leaf3
    -0.9566 slack (VIOLATED)

The hold buffers were put in at the global-routing stage, when this sampler's subtree was
among the latest of the tree (run 6's latest sink, 4.940 ns at ss with the derates, is in
the same sampler). The ECO then gave its feed nets twins and made second51 and branch1
clkbuf_16 for slew, which brought the capture clock earlier, and nothing timed setup again
after the split. How much earlier was not measured. Run 6's two-round ECO test did not
show it (+0.318 ns). The ECO must time setup after its clock changes and repair or undo
them. Hold holds everywhere. The worst hold path is in ``func`` and ``shift`` at ff::

    Startpoint: u_unit0.u_regs.g_coef[1].coef[17]$_DFF_PN0_
    Endpoint:   u_unit0.u_regs.act_nv0[17]$_DFF_P_
    +0.0137 slack (MET)

Own checks, as ``make signoff`` ran them after sign-off (``own checks: 4 passed, 1
failed``); the same script run earlier on sign-off's parasitics, while DRC was still
going, gave the same figures:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - clock_report
     - FAIL. core_clk 4.634 ns insertion and 1.885 ns skew at ss (run 6: 4.940 and 2.255),
       1.721 and 0.690 ns at ff, within the skew limit there. PCLK skew at ss 0.128,
       0.119, 0.104 and 0.171 ns for lanes 0 to 3 (run 6: 0.602 and 0.561 ns on lanes 0
       and 3), at most 0.064 ns at ff, insertion at most 2.360 ns
   * - lane_report
     - PASS. Spread at most 0.268 ns at ss (lane 0) and 0.021 ns at ff
   * - floorplan
     - PASS, 44.5% utilization
   * - four_state
     - PASS
   * - scan_shift
     - PASS. 13,979 flops in 8 chains, 28,480 bits flushed over 5,308 cycles

Hand-off
--------

``make handoff`` and ``make handoff-check`` in the same checkout after the GDS, while
sign-off ran, wrote every view in about 4 minutes with four jobs and passed all eight
checks (LEF with 218 signal pins and 249 supply pin shapes, pin order, and the six timing
views within 1.5 ps of the routed block). The integration notes give the latencies, feed
points and derate gaps from these views.

Layout
------

``runs/r07_routed.png`` is the routed block from ``make flow-image IMAGE_STAGE=6_final``.

CI
--

``.ci/run`` on a clean clone of commit 50796f5 with an empty home passed in 39 minutes 43
seconds, and on commit 72d066a, which holds the last change to the flow scripts, in 42
minutes 7 seconds. Both were pinned to 5 of the 15 cores while run 7 used the rest, so the
figures are not comparable with run 6's 30 minutes 50 seconds on 7 cores. Global placement
alone took 17 to 18 minutes of each. The target is about 20 minutes, and CI stays over it.
