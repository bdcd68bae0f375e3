Run 9: whole run from a clean checkout, ECO rounds until the block is clean
============================================================================

Run 9 is the whole flow and sign-off from an empty build folder: ``make signoff
RECORD=--record`` in a fresh clone, with ``build/`` pointing at an empty folder and an
empty home. The RTL is the frozen RTL of commit 49596bb, and synthesis to routing ran the
flow of commit 9c7bcd8, which to routing is run 7's and run 8's flow. Routing ended in a
database bit for bit equal to run 8's (``5_3_fillcell.odb``, same SHA-1), so the flow to
routing repeats exactly at eight threads.

The first session that ran it ended during the first ECO round. In the next session the
same checkout was moved to commit 051a3db and the same command kept synthesis to routing
by their hashes and ran the ECO stage from its start, so every ECO round ran the script of
051a3db. That commit adds one step to the ECO of run 8's record (the near-half repeater of
44038fe and the stopping rule of 1dc402c were already in): the buffers that the resizer's
``repair_design`` puts in are moved onto the routed wire of the net that feeds them,
halfway between that net's driver and the centroid of the buffer's loads, and the stage
runs at most six rounds.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (8 threads)
     - Result
   * - synthesis to detailed routing
     - as run 8
     - same database as runs 7 and 8
   * - ECO, round 1
     - 37 min
     - reads 1,364 pins over 0.45 ns, setup -0.308 ns, hold +0.080 ns (OpenRCX at ss and
       ff, as every round below); 357 slew and 3 capacitance misses with a 10% margin, 251
       cells resized, 24 buffers, all 24 moved onto the wire; 134 nets split (17 clock
       drivers made clkbuf_16, 12 twins, chains and far-half repeaters on the rest), 180
       diodes removed; 795 hold buffers; 22 delay cells removed from late paths in two
       passes; 1,322 new or changed cells, routed in the first attempt
   * - ECO, round 2
     - 27 min
     - reads 280 pins, setup +0.449 ns, hold -0.051 ns; 36 cells resized, 3 buffers
       moved; 26 nets split, 75 diodes removed; 124 hold buffers; 195 new or changed cells
   * - ECO, round 3
     - 22 min
     - reads 52 pins, setup +0.449 ns, hold +0.004 ns; 9 cells resized; 5 nets split; 240
       hold buffers; 256 new or changed cells
   * - ECO, round 4
     - 21 min
     - reads 45 pins, setup +0.449 ns, hold +0.024 ns; 7 cells resized, 1 buffer moved; 5
       nets split (two clock twins' nets in unit 3's sampler got a clkbuf_16 on their
       wire); 19 hold buffers; 34 new or changed cells
   * - ECO, round 5
     - 3 min
     - reads 0 pins over 0.45 ns or their capacitance limit, setup +0.449 ns, hold
       +0.052 ns: the block is clean, and round 4's database is the result
   * - GDS
     - 8 min
     -
   * - sign-off
     - 55 min (DRC 3,280 s)
     - see below

The rounds' reading counts pins at 0.45 ns, before the round's own repairs; the antenna
repair after each round's detailed route ran on 36, 20, 4 and 1 nets in its first pass.

Sign-off
--------

The first sign-off run of ``make signoff`` read ``signoff/pending`` when it started, while
it still held the rows for slack and electrical from run 8. Both checks then passed their
own items and failed only on the rows (``nothing fails under the pending row ...: remove
the row``). The rows were removed (commit cc387f7), that run was stopped before DRC, and
sign-off was run again in the same checkout on the same database, with ``--record``, and
then the own checks, as ``make signoff`` runs them::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 28 s
    PASS  bench        16 of 16 items passed, 71 s
    PASS  structure    7 of 7 items passed, 75 s
    PASS  equiv        6 of 6 items passed, 175 s
    PASS  coverage     3 of 3 items passed, 195 s
    PASS  crossings    12 of 12 items passed, 314 s
    PASS  placement    4 of 4 items passed, 318 s
    PASS  gatesim      16 of 16 items passed, 455 s
    PASS  mutants      2 of 2 items passed, 498 s
    PASS  power        8 of 8 items passed, 675 s
    PASS  antenna      1 of 1 items passed, 724 s
    PASS  grid         7 of 7 items passed, 780 s
    PASS  macros       7 of 7 items passed, 912 s
    PASS  rtl          6 of 6 items passed, 954 s
    PASS  ir           2 of 2 items passed, 1056 s
    PASS  electrical   19 of 19 items passed, 1074 s
    PASS  parasitics   3 of 3 items passed, 1075 s
    PASS  slack        48 of 48 items passed, 1078 s
    PASS  corners      12 of 12 items passed, 1078 s
    PASS  clocks       25 of 25 items passed, 1379 s
    PASS  constrained  19 of 19 items passed, 1379 s
    PASS  exceptions   3 of 3 items passed, 1379 s
    PASS  sdc          25 of 25 items passed, 1379 s
    PASS  routing      6 of 6 items passed, 1673 s
    PASS  lvs          10 of 10 items passed, 1836 s
    PASS  drc          3 of 3 items passed, 3280 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS bev_compositor: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Every check of sign-off passed: setup +0.449 ns at ss (a camera input of lane 3, the
worst register-to-register path +0.659 ns), hold +0.052 ns at ff, no pin over its slew,
capacitance or fanout limit at any corner (worst slew 0.445 ns at ss, an SRAM address
pin), clock slew at most 137.6 ps at tt, port registers within their bound of the mean,
DRC and LVS clean, and IR drop 0.35% on VDD and 0.38% on VSS with the edge feed. Power on
the workload is 115.8 mW at tt, and the cells take 1.065 mm2. The lock check is not
applicable in a clone outside the project's own folder (its line, which names the folder
that it looked for, is left out of the excerpt above).

Against run 8, hold went from -0.010 to +0.052 ns at ff, slew misses at ss from 34 pins to
none, and setup from +0.424 to +0.449 ns at ss.

Own checks, as ``make signoff`` runs them after sign-off (``own checks: 4 passed, 1 failed``; sign-off and own checks took 64 minutes):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - clock_report
     - FAIL (pending). core_clk 5.857 ns insertion and 3.239 ns skew at ss (run 8: 5.742
       and 3.118, run 7: 4.634 and 1.885), 2.183 and 1.203 ns at ff. Run 9's ECO made 21
       clock drivers clkbuf_16 and added 15 twins and 20 further clkbuf_16 repeaters on
       clock nets for slew (three of these 56 changes on PCLK nets); the latest paths now
       pass up to eleven stages. PCLK skew at ss 0.105,
       0.119, 0.104 and 0.198 ns for lanes 0 to 3, at most 0.071 ns at ff, insertion at
       most 2.261 ns
   * - lane_report
     - PASS. Spread at most 0.268 ns at ss (lane 0) and 0.021 ns at ff
   * - floorplan
     - PASS, 44.6% utilization
   * - four_state
     - PASS
   * - scan_shift
     - PASS. 13,979 flops in 8 chains, 28,480 bits flushed over 5,308 cycles

The worst hold path at ff (+0.052 ns, both modes) runs from lane 3's window read register
into unit 3's sampler, whose capture clock passes through the ECO's clock stages::

    Startpoint: u_lane3.u_window.rd_data_b[0]$_DFF_P_        clock at 1.066 ns
    Endpoint:   u_unit3.u_sampler.bottom_y[4]$_DFF_P_/D
      data path: 18 cells, 1.162 ns
      capture clock: core_clk_pin, eco1_twin_101, core_clk_first1, eco2_near_960722,
      eco1_split_459700, core_clk_second51, eco2_split_1260724, the gate u_cg_horizontal,
      eco3_twin_0, eco4_split_0_161109, leaf5, 2.183 ns
    0.0522 slack (MET)

The worst register-to-register setup path at ss (+0.659 ns) is inside unit 0's seam
blender, launched late behind an ECO twin and repeater and captured early::

    Startpoint: u_unit0.u_seam.held_nibble[1]$_DFF_P_       clock at 4.147 ns
      launch clock: core_clk_pin, eco1_twin_17, eco2_split_6_160718, core_clk_first13,
      core_clk_second27, the gate u_cg_held, branch0, leaf0
    Endpoint:   u_unit0.u_seam.weight[3]$_DFFE_PP_           clock at 3.531 ns
    0.6590 slack (MET)

The worst setup path of all at ss is the camera input ``cam_hsync3`` into its capture flop
(+0.449 ns), which the port budget sets.

Hand-off
--------

``make handoff`` and ``make handoff-check`` in the same checkout, while the first sign-off
ran, wrote every view in 5 minutes 21 seconds and passed all eight checks: LEF with 218
signal pins and 249 supply pin shapes at 2,375 x 3,800 um, the pin order, and the six
timing views within 1.4 ps of the routed block at the five checked ports. Without the
derates, which the views do not carry, the block's own slack at those ports is lower by up
to 0.396 ns at ss and 0.138 ns at ff. The lane report gives a capture spread of at most
0.268 ns at ss (lane 0) and 0.021 ns at ff.

Layout
------

``runs/r09_routed.png`` is the routed block from ``make flow-image IMAGE_STAGE=6_final``.

CI
--

``.ci/run`` on a clean clone of commit 051a3db with an empty home passed in 32 minutes 54
seconds, pinned to 5 of the 15 cores while this run's ECO used 8 threads, and on commit
5bcc0d5, the last change to ``signoff/pending``, in 38 minutes 47 seconds beside the
release run. Later commits change only records and the README. The target is about 20
minutes; global placement is most of the time, and on a shared machine CI stays over the
target by 13 to 19 minutes.

Release run
-----------

``signoff run signoff/bev_compositor.toml --release --out build/signoff/release`` in the
same checkout, on the same database, started while the second sign-off run was in DRC.
It took 53 minutes. Its last lines::

    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    figures: bench_unit_cycles_per_pixel=2 bench_burst_start_ns=2.575e+05 bench_burst_end_ns=3.6251e+05 bench_cycles=28689 synth_cells=88857 die_area_um2=9.025e+06 core_area_um2=8.8964e+06 cell_area_um2=1.0648e+06 wire_length_um=5.4826e+06 power_mw=115.77 period_ns=12.82 setup_slack_ns=0.44945 hold_slack_ns=0.052154 timed_endpoints=64184 exceptions=23 excepted_endpoints=7656 max_delays_ns=42.82
    SIGNOFF PASS bev_compositor: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

report.json gives ``"release": true``. The lock check is not applicable in a clone outside
the project's own folder; ``signoff lock`` in the project's folder gives ``LOCK PASS`` (0 of
1 locked files missing or changed).
