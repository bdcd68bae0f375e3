Run 11: release 1.1, the new core clock tree, whole run from a clean checkout
============================================================================

Run 11 is ``make signoff RECORD=--record`` in a fresh clone, with ``build/`` pointing at an
empty folder and an empty home, at eight threads (CPUs 5 to 12). The RTL is the frozen RTL
of commit 49596bb. The clone started at commit 800a70f; before its tree stage began it was
moved to commit 5c2cdfd (lower level caps), and that tree stage was stopped when its log
showed eight taps on the trunk (below). The tree attempts then ran from run 11's placement
in folders of their own, each a clone at the same commit with one change to
``clock_tree.tcl``, with the flow's tree step at eight threads. The clone was moved to
commit 1257903, whose ``clock_tree.tcl`` differs from attempt G2's only in a comment, G2's
tree-stage results were copied into run 11's build with the stamp that run 11's make
computes for commit 1257903, and ``make signoff RECORD=--record`` went on from global
routing. Synthesis to placement is as a clean checkout builds it; every stage from the
tree stage on ran the scripts of commit 1257903. Before the sign-off began, the clone was moved to commit 7f8c65e, which adds
``scripts/clock_path.tcl`` and renews the ``clock_report`` row of ``signoff/pending``,
neither of them an input of any stage; the sign-off and the own checks ran there.

Tree attempts
-------------

Each attempt is judged at the tree stage on placement estimates at ss, with
``scripts/clock_report.tcl`` for insertion and skew and the flow's estimate for slew. The
logs of the first four designs (run 9's tree, A, B, C) were in the previous machine's build
folder, which is gone; their figures are those written down when they ran (the previous
session's notes), and run 10's tree-stage database was not kept either. The attempts of
this run were read from their logs in this machine's build folder.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Structure
     - Tree stage, ss
     - Taken?
   * - run 9's tree
     - hand-built tree of runs 6 to 9: pin buffer, arms, two sized levels, gate, branch,
       leaf; balanced by sizing
     - 4.427 ns insertion, 1.429 ns skew (ff 1.712 and 0.536 ns); arm slew 0.80 ns
     - release 1.0
   * - A
     - bisection to a capacitance cap on every level, all clkbuf_16, an inverter hub;
       balanced by sizing
     - 5.168 and 0.916 ns (4.95 ns unbalanced)
     - no
   * - B
     - compact (k-means) groups on every level
     - 4.88 to 5.63 ns unbalanced
     - no
   * - C (run 10)
     - clkinv_16 pin, taps on a trunk along S23, spines and arms; clkbuf_16 zones and
       distribution; cloned gates as leaves; caps 0.30, 0.40, 0.45 and 0.30 pF on zones,
       arms, spines and taps; one delay cell in front of each early cell, top-down
     - 3.937 and 0.305 ns (ff 1.635 and 0.161 ns); trunk 0.41 to 0.43 pF and 0.455 ns,
       zone nets 0.33 to 0.34 pF and 0.522 ns
     - no: trunk without a cap
   * - C, lower caps (commit 5c2cdfd)
     - C with zones at 0.25 pF, arms and spines at 0.36 pF
     - 51 zones, 11 arms, 10 spines, 8 taps; trunk 0.728 pF; 4.117 ns at the tap level's
       balancing; stopped there
     - no
   * - D
     - C with clkinv_16 zones (0.36 pF) and clkinv_8 distribution (0.20 pF), an
       all-inverter chain
     - 3.555 and 0.312 ns (ff 1.501 and 0.188 ns); 19 arms, 10 spines, 6 taps; trunk
       0.646 pF and 0.535 ns at the tap inputs
     - no: trunk slew
   * - E1, E2
     - C with zones at 0.25 pF (E1), D with arms at 0.40 and spines at 0.45 pF (E2)
     - 5 and 6 taps, trunks of 0.564 and 0.621 pF; stopped at balancing
     - no
   * - E3, E4
     - D and E2 with the trunk's end rule (0.38 pF)
     - trunk ends at 632 and 641 um, tap nets up to 0.559 and 0.538 pF; stopped at
       balancing
     - no
   * - G1
     - C with zones at 0.27 pF and the trunk's end rule (0.40 pF)
     - 47 zones, 12 arms, 8 spines, 5 taps; trunk ends at 914 um, tap nets up to 0.621 pF;
       stopped at balancing
     - no
   * - G2 (commit 1257903)
     - C with the trunk's end rule (0.40 pF)
     - 3.928 and 0.299 ns (ff 1.625 and 0.160 ns); 31 zones, 7 arms, 4 spines, 3 taps;
       trunk ends at 1,309 um, 0.400 pF and 0.414 ns; tap nets up to 0.377 pF; zone nets
       0.344 pF and 0.522 ns at distribution inputs; 135 ps at worst on a register clock
       pin at tt
     - yes
   * - T1
     - G2 with a twin for each zone net over 0.26 pF by the script's estimate
     - 11 twins; arm nets up to 0.532 pF; stopped at balancing
     - no

Structurally, A, B, C and D are four designs; the rest change C or D in one rule. D comes
closest to 3.5 ns, but the 38 fF input of clkinv_16 (against 7.5 fF for clkbuf_16) at the
zone level multiplies the levels above it, and its trunk misses the slew limit by
construction. G2 is C with a trunk whose net is capped. No attempt meets 3.5 ns at the tree
stage; the best legal one, G2, stays in ``signoff/pending``.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (8 threads)
     - Result
   * - synthesis, floorplan
     - 2 min
     - as a clean checkout builds it
   * - placement
     - 15 min (global placement 9 min 31 s)
     -
   * - tree stage (attempt G2)
     - 10 min 28 s
     - 237 gates with 2,030 clones and 441 clkbuf_8 leaves, 174 distribution and 31 zone
       buffers, 7 arms, 4 spines, 3 taps; 1,206 delay cells; setup +0.56 ns and hold
       +0.14 ns on estimates; 1,151 hold buffers
   * - global routing with repair
     - 16 min 25 s
     - no overflow (21% of the routing resources used); the stock repair found 366 hold
       endpoints within the margin and put in 2 hold buffers; 764 single-load nets over
       450 um of global route got 975 buf_8 repeaters along their route, and repair after
       them ended at setup -0.00 ns and hold +0.04 ns on global-route estimates
   * - detailed routing
     - 51 min 51 s
     - 0 violations; antenna rounds of 39, 2 and 0 nets
   * - ECO, round 1
     - 33 min
     - reads 1,115 pins over 0.45 ns or their capacitance limit (142 of them on clock
       nets, left alone), setup -0.351 ns, hold +0.077 ns (OpenRCX at ss and ff, as every
       round below, with the flow's SDC); 283 cells resized and 31 buffers, all moved onto
       the wire; 44 signal nets split; 2 hold buffers; 361 new or changed cells
   * - ECO, round 2
     - 11 min
     - reads 44 pins, setup -0.335 ns, hold +0.113 ns; 1 net split; 13 new or changed cells
   * - ECO, round 3
     - 12 min
     - reads 5 pins, setup -0.335 ns, hold +0.113 ns; 2 new or changed cells
   * - ECO, rounds 4 to 6
     - 10 to 11 min each
     - read 0 pins over 0.45 ns on signal nets, setup -0.336 ns, hold +0.113 ns; no change,
       but each round extracted and routed again; round 6's database is the result
   * - GDS
     - 6 min
     -
   * - sign-off
     - 45 min (DRC 2,698 s)
     - see below

The extracted routed block, before the ECO (OpenRCX at ss and ff, the ECO's first
extraction), read with ``scripts/clock_report.tcl``: core_clk 4.058 ns of insertion and
0.905 ns of skew at ss, 1.532 and 0.307 ns at ff; the camera trees at most 2.430 ns and
0.411 ns at ss. Of the 6,095 input pins on core tree nets, 88 are over 0.45 ns and 54 over
0.5 ns at ss: every one on a zone net or an antenna diode on one (worst 0.621 ns,
``core_clk_zone21_net``; the zone net of the latest unpadded sink reaches 0.604 ns), and
the worst arm net 0.503 ns at a diode. By level, the worst slew is 0.621 ns on zone nets,
0.503 on arm nets, 0.429 on tap nets, 0.350 on distribution nets, 0.328 on the trunk, 0.324
on spine nets and 0.173 ns at a register clock pin.

The ECO's first round read 1,115 pins over 0.45 ns or their capacitance limit, 142 of
them on clock nets, which it left alone, and split 44 signal nets, against 1,364 pins
and 134 nets in run 9's first round. The single-load nets that it split carried 111 to 312
um of routed wire, against up to 1,164 um in run 9: the repeaters at global routing took
the long ones.

Two setup misses appeared on the extracted block that run 9 did not have. With the flow's
SDC (scan enable free), enable paths into cloned gates miss by up to 0.34 ns (the GATE pin
of ``u_unit1_u_sampler_u_cg_horizontal_u_cell_clone8``): a gate is now clocked one leaf
stage ahead of its registers, and its enable reaches every clone of
its gate across the die (up to 63 cells for one gate). With
the ``func`` SDC the worst core_clk path is the alpha SRAM's half-cycle read into
``u_alpha_store.reg_rdata[14]`` at -0.018 ns: the SRAM's leaf took two balancing cells
(0.92 ns) ahead of the falling launch edge, and the read data takes 5.0 ns through 19 buffers
to its register. The ECO repairs slew and hold, not setup, so its rounds could not
reach setup of 0.05 ns on the flow's SDC. They ran to their limit of six, and rounds 4 to 6
changed nothing: the stopping rule does not end the stage on a round without a change.


Sign-off
--------

``make signoff RECORD=--record`` ran the whole sign-off and then the own checks. The
sign-off run's check lines, as printed (notes left out)::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   lock         there is no ../shared/lock, so nothing was compared
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 18 s
    PASS  structure    7 of 7 items passed, 59 s
    PASS  bench        16 of 16 items passed, 68 s
    PASS  coverage     3 of 3 items passed, 93 s
    PASS  equiv        6 of 6 items passed, 122 s
    PASS  crossings    12 of 12 items passed, 249 s
    PASS  placement    4 of 4 items passed, 406 s
    PASS  grid         7 of 7 items passed, 411 s
    PASS  antenna      1 of 1 items passed, 510 s
    PASS  macros       7 of 7 items passed, 571 s
    PASS  rtl          6 of 6 items passed, 1048 s
    PASS  gatesim      16 of 16 items passed, 1075 s
    FAIL  electrical   17 of 19 items passed, 1099 s
            fail slew/func/ss_100C_1v60: 98 pins over; worst core_clk_distribution112/A 0.6225 ns (at most 0.5), ANTENNA_552/DIODE 0.6223 ns (at most 0.5)
            fail slew/shift/ss_100C_1v60: 98 pins over; worst core_clk_distribution112/A 0.6225 ns (at most 0.5), ANTENNA_552/DIODE 0.6223 ns (at most 0.5)
    PASS  parasitics   3 of 3 items passed, 1103 s
    PASS  corners      12 of 12 items passed, 1104 s
    FAIL  slack        47 of 48 items passed, 1104 s
            fail setup/func/ss_100C_1v60: -0.018272 ns (at least 0), u_alpha_store.u_ram.u_macro/dout0[14] to u_alpha_store.reg_rdata[14]$_DFF_P_/D; 1 of 30704 endpoints miss, by 0.01827 ns in all
    PASS  mutants      2 of 2 items passed, 1290 s
    PASS  clocks       25 of 25 items passed, 1303 s
    PASS  constrained  19 of 19 items passed, 1303 s
    PASS  exceptions   3 of 3 items passed, 1303 s
    PASS  sdc          25 of 25 items passed, 1303 s
    PASS  power        8 of 8 items passed, 1375 s
    PASS  lvs          10 of 10 items passed, 1558 s
    PASS  ir           2 of 2 items passed, 1688 s
    PASS  routing      6 of 6 items passed, 1769 s
    PASS  drc          3 of 3 items passed, 2698 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL bev_compositor (not signed off): 26 passed; failed: slack, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

The lock line reads N/A because the clone has no lock folder beside it, as in CI; the lock
is compared only where it exists. ``runs/signoff.csv`` holds the 17 figures that this run
wrote. The 98 slew misses at ss (sign-off's ``max_slew.rpt``, the nets found in the final
database) are 57 on core tree zone nets and their antenna diodes (up to 0.622 ns), 2 on a
core tree arm net (0.502 ns), 15 on the ``cam_pclk0`` port net (0.555 ns; lane 0 has no port
buffer), 8 on the net of a twin that the tree stage put on lane 3's tree (0.555 ns), 12
behind a repeater on the shift-mode core_clk net to the test muxes (0.501 ns), and 4 on two
signal nets (0.525 and 0.521 ns) that the ECO's own extraction read under 0.45 ns. The
register clock pins meet 150 ps at tt (139.7 ps at worst). Hold at ff is +0.113 ns in both
modes. The core_clk port registers stay within 0.304 ns of their mean at ss (sign-off
``clocks``).

Own checks (``scripts/own_checks.sh`` on the same database and sign-off's SPEF): ``own checks: 4 passed, 1 failed``.
``clock_report`` fails with core_clk 4.051 ns of insertion and 0.898 ns of skew at ss, 1.531
and 0.306 ns at ff (camera trees at most 2.435 ns and 0.409 ns at ss, pass);
``lane_report`` passes (spread at most 0.267 ns at ss, 0.021 ns at ff); ``floorplan``,
``four_state`` and ``scan_shift`` pass (eight chains of 1,743 to 1,748 flops, 5 lockup
latches). ``make signoff`` exited 2 (make's status for a failed recipe).

Worst paths
~~~~~~~~~~~

The worst setup path, ``func`` at ss, from sign-off's report, with both clock paths: the
alpha SRAM's leaf carries two balancing cells ahead of the falling launch edge::

    Startpoint: u_alpha_store.u_ram.u_macro
                (falling edge-triggered flip-flop clocked by core_clk)
    Endpoint: u_alpha_store.reg_rdata[14]$_DFF_P_
              (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: core_clk
    Path Type: max

    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  6.4100    6.4100   clock core_clk (fall edge)
                                  0.0000    6.4100   clock source latency
         2   42.1763    0.1179    0.1096    6.5196 v core_clk (in)
         3  295.7181    0.2927    0.2506    6.7702 ^ core_clk_pin/Y (sky130_fd_sc_hd__clkinv_16)
         2  291.6895    0.3259    0.4558    7.2260 v core_clk_tap0/Y (sky130_fd_sc_hd__clkinv_16)
         2  284.1180    0.2946    0.3963    7.6223 ^ core_clk_spine0/Y (sky130_fd_sc_hd__clkinv_16)
         5  162.0325    0.2022    0.3524    7.9747 v core_clk_arm0/Y (sky130_fd_sc_hd__clkinv_16)
         1    7.0802    0.0672    0.2807    8.2554 v core_clk_delay11/X (sky130_fd_sc_hd__clkbuf_2)
         5  186.2597    0.2063    0.4109    8.6663 v core_clk_zone0/X (sky130_fd_sc_hd__clkbuf_16)
         1    7.9759    0.0934    0.6420    9.3083 v core_clk_delay39/X (sky130_fd_sc_hd__clkdlybuf4s25_2)
         1    4.8358    0.0429    0.2609    9.5692 v core_clk_distribution0/X (sky130_fd_sc_hd__clkbuf_16)
         1    7.6587    0.0484    0.2322    9.8014 v core_clk_leaf2267/X (sky130_fd_sc_hd__clkbuf_8)
                        0.0645    0.0002    9.8016 v u_alpha_store.u_ram.u_macro/clk0 (sky130_sram_2kbyte_1rw1r_32x512_8)
         1    4.6319    0.0037    0.4393   10.2408 v u_alpha_store.u_ram.u_macro/dout0[14] (sky130_sram_2kbyte_1rw1r_32x512_8)
         1   14.4780    0.0912    0.2598   10.5006 v wire53907/X (sky130_fd_sc_hd__buf_2)
         1   53.4389    0.0721    0.2736   10.7742 v wire53906/X (sky130_fd_sc_hd__buf_12)
         1   55.8099    0.0754    0.2823   11.0566 v wire57385/X (sky130_fd_sc_hd__buf_16)
         1   37.5838    0.0740    0.2700   11.3266 v long_net_656_1/X (sky130_fd_sc_hd__buf_8)
         1   51.6781    0.0849    0.2898   11.6164 v long_net_656_2/X (sky130_fd_sc_hd__buf_8)
         1    7.4554    0.0406    0.2255   11.8420 v wire53905/X (sky130_fd_sc_hd__buf_6)
         1    8.6475    0.0421    0.2029   12.0449 v wire53904/X (sky130_fd_sc_hd__buf_6)
         1   34.1657    0.1035    0.3042   12.3490 v place52364/X (sky130_fd_sc_hd__buf_4)
         1   27.6736    0.0537    0.2675   12.6166 v place52363/X (sky130_fd_sc_hd__buf_12)
         1   34.9584    0.0725    0.2839   12.9004 v wire55416/X (sky130_fd_sc_hd__clkbuf_16)
         1   50.6951    0.0718    0.2666   13.1670 v wire57304/X (sky130_fd_sc_hd__buf_16)
         1   69.0237    0.1031    0.3058   13.4728 v long_net_594_1/X (sky130_fd_sc_hd__buf_8)
         1   65.2101    0.0990    0.3054   13.7782 v long_net_594_2/X (sky130_fd_sc_hd__buf_8)
         1   75.7441    0.0897    0.2966   14.0748 v wire57303/X (sky130_fd_sc_hd__buf_16)
         1   77.1765    0.1118    0.3190   14.3937 v long_net_593_1/X (sky130_fd_sc_hd__buf_8)
         2   65.0949    0.0989    0.3126   14.7063 v long_net_593_2/X (sky130_fd_sc_hd__buf_8)
         1    4.3377    0.0499    0.2643   14.9706 v place52362/X (sky130_fd_sc_hd__buf_2)
         1   34.0855    0.1033    0.3074   15.2780 v place52361/X (sky130_fd_sc_hd__buf_4)
                        0.1044    0.0081   15.2862 v u_alpha_store.reg_rdata[14]$_DFF_P_/D (sky130_fd_sc_hd__sdfxtp_2)
                                           15.2862   data arrival time

                                 12.8200   12.8200   clock core_clk (rise edge)
                                  0.0000   12.8200   clock source latency
         2   47.5913    0.2198    0.1549   12.9748 ^ core_clk (in)
         3  280.7662    0.3055    0.2846   13.2595 v core_clk_pin/Y (sky130_fd_sc_hd__clkinv_16)
         2  301.6575    0.3107    0.4027   13.6622 ^ core_clk_tap0/Y (sky130_fd_sc_hd__clkinv_16)
         2  278.9490    0.3125    0.3645   14.0267 v core_clk_spine0/Y (sky130_fd_sc_hd__clkinv_16)
         1   36.1049    0.2539    0.4459   14.4726 v core_clk_delay10/X (sky130_fd_sc_hd__clkbuf_2)
         3  130.7883    0.1548    0.2184   14.6910 ^ core_clk_arm6/Y (sky130_fd_sc_hd__clkinv_16)
         6  176.4906    0.2842    0.4203   15.1113 ^ core_clk_zone8/X (sky130_fd_sc_hd__clkbuf_16)
        21  191.1567    0.3034    0.4852   15.5965 ^ core_clk_distribution26/X (sky130_fd_sc_hd__clkbuf_16)
         3   14.3388    0.1089    0.3983   15.9948 ^ u_alpha_store_u_cg_rdata_u_cell_clone3/GCLK (sky130_fd_sc_hd__sdlclkp_4)
                        0.1089    0.0005   15.9953 ^ u_alpha_store.reg_rdata[14]$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_2)
                                 -0.3850   15.6103   clock uncertainty
                                  0.1155   15.7258   clock reconvergence pessimism
                                 -0.4579   15.2679   library setup time
                                           15.2679   data required time
    -------------------------------------------------------------------------------------
                                           15.2679   data required time
                                          -15.2862   data arrival time
    -------------------------------------------------------------------------------------
                                           -0.0183   slack (VIOLATED)

The worst hold path, ``func`` at ff (the same in ``shift``), between a near and a far
subtree of unit 0's sampler::

    Startpoint: u_unit0.u_sampler.stage[4]$_DFF_PN0_
                (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: u_unit0.u_sampler.vertical_fv[2]$_DFFE_PP_
              (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: core_clk
    Path Type: min

    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock core_clk (rise edge)
                                  0.0000    0.0000   clock source latency
         2   46.6125    0.1009    0.0672    0.0672 ^ core_clk (in)
         3  255.5724    0.1278    0.1029    0.1701 v core_clk_pin/Y (sky130_fd_sc_hd__clkinv_16)
         1  323.0106    0.1670    0.1745    0.3446 ^ core_clk_tap1/Y (sky130_fd_sc_hd__clkinv_16)
         2  197.4806    0.1196    0.1731    0.5177 v core_clk_spine1/Y (sky130_fd_sc_hd__clkinv_16)
         3  119.2951    0.0748    0.1029    0.6205 ^ core_clk_arm5/Y (sky130_fd_sc_hd__clkinv_16)
         5  186.6508    0.1533    0.1774    0.7979 ^ core_clk_zone30/X (sky130_fd_sc_hd__clkbuf_16)
         1    8.0323    0.0424    0.0999    0.8978 ^ core_clk_delay157/X (sky130_fd_sc_hd__clkbuf_2)
        18  124.4188    0.1057    0.1387    1.0366 ^ core_clk_distribution137/X (sky130_fd_sc_hd__clkbuf_16)
         1    4.5801    0.0285    0.0795    1.1161 ^ core_clk_delay2435/X (sky130_fd_sc_hd__clkbuf_2)
         4   15.3192    0.0322    0.0783    1.1943 ^ core_clk_leaf2702/X (sky130_fd_sc_hd__clkbuf_8)
                        0.0322    0.0004    1.1947 ^ u_unit0.u_sampler.stage[4]$_DFF_PN0_/CLK (sky130_fd_sc_hd__sdfrtp_4)
         9   56.0167    0.1251    0.2916    1.4863 ^ u_unit0.u_sampler.stage[4]$_DFF_PN0_/Q (sky130_fd_sc_hd__sdfrtp_4)
         1    4.1924    0.0333    0.0480    1.5342 v _123409_/Y (sky130_fd_sc_hd__nand2_1)
         1    2.6212    0.0275    0.0408    1.5750 ^ _123410_/Y (sky130_fd_sc_hd__nand2_1)
                        0.0275    0.0001    1.5751 ^ u_unit0.u_sampler.vertical_fv[2]$_DFFE_PP_/D (sky130_fd_sc_hd__sdfxtp_4)
                                            1.5751   data arrival time

                                  0.0000    0.0000   clock core_clk (rise edge)
                                  0.0000    0.0000   clock source latency
         2   46.6125    0.1009    0.0743    0.0743 ^ core_clk (in)
         3  255.5724    0.1278    0.1137    0.1880 v core_clk_pin/Y (sky130_fd_sc_hd__clkinv_16)
         1  311.0331    0.1616    0.1899    0.3779 ^ core_clk_tap2/Y (sky130_fd_sc_hd__clkinv_16)
         2  232.0777    0.1343    0.2031    0.5810 v core_clk_spine2/Y (sky130_fd_sc_hd__clkinv_16)
         8  220.8489    0.1202    0.1593    0.7403 ^ core_clk_arm3/Y (sky130_fd_sc_hd__clkinv_16)
         1    8.0498    0.0416    0.1039    0.8442 ^ core_clk_delay28/X (sky130_fd_sc_hd__clkbuf_2)
        28  301.2776    0.2373    0.2035    1.0477 ^ core_clk_zone19/X (sky130_fd_sc_hd__clkbuf_16)
         1    8.7001    0.0418    0.2357    1.2834 ^ core_clk_delay158/X (sky130_fd_sc_hd__clkdlybuf4s15_2)
         3   22.8150    0.0330    0.0943    1.3777 ^ core_clk_distribution138/X (sky130_fd_sc_hd__clkbuf_16)
         4   17.1399    0.0342    0.0900    1.4677 ^ core_clk_leaf2583/X (sky130_fd_sc_hd__clkbuf_8)
                        0.0343    0.0005    1.4682 ^ u_unit0.u_sampler.vertical_fv[2]$_DFFE_PP_/CLK (sky130_fd_sc_hd__sdfxtp_4)
                                  0.0500    1.5182   clock uncertainty
                                 -0.0179    1.5003   clock reconvergence pessimism
                                 -0.0385    1.4618   library hold time
                                            1.4618   data required time
    -------------------------------------------------------------------------------------
                                            1.4618   data required time
                                           -1.5751   data arrival time
    -------------------------------------------------------------------------------------
                                            0.1133   slack (MET)

Tree before and after
~~~~~~~~~~~~~~~~~~~~~

``scripts/clock_report.tcl``, core_clk insertion and skew in ns:

.. list-table::
   :header-rows: 1

   * - Run and stage
     - ss
     - ff
   * - run 9, tree stage (placement estimates)
     - 4.427 and 1.429
     - 1.712 and 0.536
   * - run 9, signed-off block (sign-off SPEF)
     - 5.857 and 3.239
     - 2.183 and 1.203
   * - run 11, tree stage (placement estimates)
     - 3.928 and 0.299
     - 1.625 and 0.160
   * - run 11, routed block before the ECO (the ECO's OpenRCX SPEF)
     - 4.058 and 0.905
     - 1.532 and 0.307
   * - run 11, final block (sign-off SPEF)
     - 4.051 and 0.898
     - 1.531 and 0.306

Hold buffers
~~~~~~~~~~~~

``scripts/hold_buffers.tcl``, by class:

.. list-table::
   :header-rows: 1

   * - Stage
     - scan data
     - functional data
     - inside paths
     - mixed
     - total
   * - run 9, tree stage
     - 1,422
     - 1,124
     - 185
     - 555
     - 3,286
   * - run 9, final
     - 2,382
     - 1,459
     - 550
     - 763
     - 5,154
   * - run 11, tree stage
     - 482
     - 374
     - 207
     - 88
     - 1,151
   * - run 11, after global routing
     - 713
     - 440
     - 245
     - 109
     - 1,507
   * - run 11, final
     - 714
     - 440
     - 246
     - 109
     - 1,509

No reset or set input took a hold buffer in either run. The tree-stage margin stays at
0.15 ns: the routed block read +0.077 ns of hold at ff before the ECO (run 9: +0.080 ns),
so a lower margin would leave misses for the ECO on the routed block.

Hand-off
--------

``make handoff`` then ``make handoff-check`` in the same clone, from the same database,
with four jobs on 7 CPUs: the views took 2 min 26 s and the checks 1 min 30 s, and all
eight checks passed (LEF with 218 signal pins and 138 met5 obstructions, the pin order of
218 pins, six timing views within 1.5 ps of the routed block at the five checked ports).
The views' core_clk latency (rising edge, without derates) is 2.747 to 3.602 ns at ss and
1.065 to 1.357 ns at ff in ``func`` (integration notes, Clocks).

What run 11 leaves open
-----------------------

Each item below was read on run 11's final block or its logs; none is fixed in the flow
yet, except the ECO's stopping rule.

- Zone nets: 57 pins over 0.5 ns at ss. The zone cap (0.30 pF on the script's estimate)
  comes out at up to 1.31 times on extraction, and lower caps multiplied the levels above
  at the tree stage (tree attempts). The next tree sets each level's cap against the
  extracted ratio for its kind of net: about 0.73 for the trunk, up to 1.56 for a net that
  runs north or south across SRAM rows.
- An arm net at 0.502 ns, at an antenna diode on it.
- The ``cam_pclk0`` port net: lane 0's clock mux stands 860 um from its pin on the final
  block, and the port net (with 13 antenna diodes) reaches 0.555 ns. The tree stage gives a
  port a clkbuf_16 by its pin only when its loads lie over 300 um away, and its log names
  only ``cam_pclk3``: the mux stood at (129, 3710) in the placed database and at (384, 3253)
  in the tree stage's result, so it moved after that check, during the tree stage. What
  moved it was not traced.
- The net of the twin that the tree stage gave lane 3's tree (``clock_twin_net0``) reaches
  0.555 ns; the twin was made on a placement estimate of 0.662 ns.
- The shift-mode core_clk net to the test muxes: 12 pins behind a repeater that the tree
  builder's long-wire repair put in (``load_slew54038``) reach 0.501 ns.
- Two signal nets (``net55822``, ``_008321_``) reach 0.525 and 0.521 ns in sign-off, where
  the ECO's OpenRCX extraction read every signal pin under 0.45 ns in rounds 4 to 6. The
  two extractions were not compared.
- The alpha SRAM's half-cycle read, -0.018 ns: balancing gives an SRAM clock pin delay like
  a register, which moves its falling launch edge late.
- Enable paths into cloned gates miss setup by up to 0.34 ns with the flow's SDC, not with
  sign-off's mode SDCs; the ECO's stopping rule therefore never saw setup of 0.05 ns.
- Balancing overshoot: delay on a zone and on a leaf below it add up to 0.07 ns past the
  target at the tree stage, and the latest sink carries 0.64 ns of balancing cells.
