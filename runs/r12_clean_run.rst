Run 12: release 1.1, a tree held to extracted caps, whole run from a clean checkout
===================================================================================

Run 12 is ``make signoff RECORD=--record`` in a fresh clone, with ``build/`` pointing at an
empty folder and an empty home, at 14 threads (CPUs 0 to 13). The RTL is the frozen RTL of
commit 49596bb. The clone started at commit 61229af (attempt V3's tree) and ran synthesis,
floorplan and placement there. Its tree stage was stopped twice, each time when a side
attempt on the same placement showed a better or a needed change: at 61229af (V3) and at
ae4048a (V4, whose log showed a tap net over its cap). Each time the clone was moved to the
next commit and ``make signoff RECORD=--record`` was started again; make kept synthesis to
placement, whose inputs had not changed, and ran every stage from the tree stage on at
commit f024681 (attempt V5). Run 12's first tree stage printed attempt V3's lines exactly,
and V3 ran on run 11's placement (made at eight threads), so the two placements give the
same tree; the placed databases were not compared.

Tree attempts
-------------

Each attempt ran the flow's tree step on run 11's placement, in a folder of its own, with
one change to ``clock_tree.tcl`` or ``clock.tcl``, at seven or eight threads, except N1, N2
and V6 at one thread. N3 ran at seven threads, V1 at eight. The figures are the tree-stage log's lines and
``scripts/clock_report.tcl`` on the tree stage's database (placement estimates, ss). Caps
are on the script's estimate times the level's wire factor.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change
     - Tree stage, ss
     - Taken?
   * - V1
     - G2 with zones at 0.27 pF (factor 1.35) within one channel, arms at 0.40 pF (1.2),
       SRAM leaves 0.3 ns early, a buffer at every camera and host clock port, camera nets
       mended in passes at 0.35 ns
     - 42 zones, 10 arms, 5 spines, 4 taps; trunk ends at 1,111 um; tap nets up to
       0.460 pF; 3.964 and 0.570 ns (ff 1.620 and 0.264 ns); 0.517 ns at a spine input
       below a 1,963 um tap net
     - no: tap net
   * - V2
     - V1 with the trunk at factor 0.75 and tap nets at 1.3
     - trunk ends at 1,486 um, tap nets up to 0.584 pF; 4.085 ns before balancing; stopped
     - no
   * - V3
     - V2 with wire sharing
     - tap nets up to 0.396 pF after sharing; 3.985 and 0.594 ns (ff 1.628 and 0.295 ns);
       no core tree input over 0.41 ns
     - the first tree stage of run 12, stopped for V4
   * - V4
     - V3 with the detour estimate, arms and spines at 1.3, taps at 1.4, SRAM leaves
       0.2 ns early, clkbuf_16 drivers on the shift path
     - 42 zones, 11 arms, 6 spines, 5 taps; trunk ends at 1,232 um; one tap net 0.539 pF
       after sharing; 3.738 and 0.474 ns (ff 1.534 and 0.240 ns); no core tree input over
       0.414 ns on the flow's estimate
     - no: that tap net
   * - V5 (commit f024681)
     - V4 with a clkbuf_16 repeater on a tap or spine net still over its cap
     - one repeater (tap3, 0.259 and 0.289 pF); 3.968 and 0.425 ns (ff 1.648
       and 0.255 ns); no core tree input over 0.388 ns on the flow's estimate
     - run 12
   * - V6
     - V5 with the inverter levels' caps at 0.36 pF
     - 12 arms, 5 spines, 5 taps; three repeaters, one of whose nets still 0.399 pF;
       3.897 ns at the arm level's balancing; not taken further
     - no
   * - N1
     - V3 without the zone level: arms, clkinv_16 at 0.40 pF (1.35), on the distribution
       buffers within one channel
     - 31 arms, 13 spines, 8 taps; trunk ends at 450 um; tap nets up to 0.953 pF before
       sharing and 0.517 pF after; 3.131 ns at the last level's balancing
     - no: tap nets
   * - N2, N3
     - N1 with one pin inverter for each trunk, taps taken from the east while a trunk
       fits 0.40 pF (N3 also with V4's estimate and factors)
     - three trunks, to 1,900, 1,365 and 713 um; tap nets up to 0.414 (N2) and 0.474 pF
       (N3) after sharing; 3.765 and 3.718 ns before the tap level's balancing; both
       stopped at the spine level with a Tcl error (a pin inverter missing from the latest
       arrivals below each cell), not traced
     - no

N1 shows what the zone level costs: without it the latest sink comes 0.47 ns earlier at
the tree stage than in V4, but eight taps of 38 fF each leave the trunk only 450 um and
the tap nets twice their cap. With a pin inverter for each trunk the taps stand where their
spines are, but the tap level's latest arrival is no earlier than V4's before balancing. A
rerun of N3's tree alone on the placed database (not the tree step's input, so with 1,932
clones) built two trunks and reached 3.535 ns at the distribution level's balancing, with
one tap net at 0.765 pF after sharing.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (14 threads)
     - Result
   * - synthesis, floorplan
     - 2 min 32 s
     - as a clean checkout builds it
   * - placement
     - about 18 min (global placement 10 min 46 s)
     - equal to run 11's (the tree stage printed V3's lines exactly)
   * - tree stage (attempt V5)
     - 10 min 7 s
     - 237 gates with 2,030 clones and 441 clkbuf_8 leaves, 174 distribution and 42 zone
       buffers, 11 arms, 6 spines, 5 taps, one repeater; 1,266 delay cells; a clkbuf_16
       at each of the five camera and host clock ports; 7 camera-tree twins in two passes;
       setup +0.37 ns and hold +0.14 ns on estimates; 937 hold buffers
   * - global routing with repair
     - 12 min 51 s
     - no overflow (21% of the routing resources used); 770 single-load nets over 450 um
       of global route got 971 buf_8 repeaters, and repair after them ended at setup
       +0.01 ns and hold +0.13 ns on global-route estimates
   * - detailed routing
     - 36 min
     - 0 violations; antenna rounds of 22, 2 and 0 nets
   * - ECO, round 1
     - 29 min (four routing attempts, each freeing one more cell without an access point)
     - reads 1,857 pins over 0.43 ns or their capacitance limit (10 of them on clock nets,
       left alone), setup -0.276 ns, hold +0.109 ns (OpenRCX at ss and ff, with the flow's
       SDC); 72 nets split, 43 of them with one load (up to 579 um of wire); 1 hold buffer;
       600 new or changed cells
   * - ECO, rounds 2 to 4
     - 16, 9 and 9 min
     - read 107, 29 and 9 pins; 36, 12 and 3 new or changed cells
   * - ECO, rounds 5 and 6
     - 9 and 8 min
     - read one pin each, the ``irq`` output port at its load, which the ECO does not
       repair (its log: ``irq over its limit, not found``), so neither round ended the
       stage; no change; round 6's database is the result
   * - GDS
     - 6 min
     -
   * - sign-off
     - 52 min (DRC 2,947 s)
     - see below

The stage times are wall-clock times on 14 threads with nothing else running, except one
tree-stage attempt at one thread (CPU 14) during global and detailed routing.

The extracted routed block, before the ECO (the ECO's first OpenRCX extraction at ss and
ff), read with ``scripts/clock_report.tcl``: core_clk 4.235 ns of insertion and 1.081 ns of
skew at ss, 1.596 and 0.400 ns at ff, against 3.968 and 0.425, 1.648 and 0.255 ns at the tree
stage. The camera trees read at most 2.685 ns and 0.388 ns at ss. Over 0.45 ns at ss in
``func`` on clock nets: one pin of the core tree, ``core_clk_arm9/A`` at 0.550 ns, at the far
end of ``core_clk_spine2_net``, and the two loads of lane 0's mux output at 0.490 ns (run 11:
88 core tree pins over 0.45 ns and 54 over 0.5 ns). Global routing took the spine net 600 um
east round the east column and back, partly on met2 although the clock nets' layer range is
met3 to met4 (1,672 um of routed wire for 945 um of half perimeter; 0.414 pF against 0.275 pF
on the flow's estimate). The same branch carries a 0.62 ns balancing cell laid in for its
estimate, so that its sinks became the latest (specification, Clock tree). Clock nets of the
core tree with more than 100 um of met1 and met2 wire on the routed block: 3 of 6 spine
nets, 2 of 11 arm nets, 1 of 5 tap nets and 3 of 42 zone nets.

Sign-off
--------

``make signoff RECORD=--record`` ran the whole sign-off and then the own checks. The
sign-off run's check lines, as printed (notes left out)::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    N/A   lock         there is no ../shared/lock, so nothing was compared
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 22 s
    PASS  bench        16 of 16 items passed, 62 s
    PASS  structure    7 of 7 items passed, 63 s
    PASS  equiv        6 of 6 items passed, 152 s
    PASS  coverage     3 of 3 items passed, 191 s
    PASS  grid         7 of 7 items passed, 222 s
    PASS  crossings    12 of 12 items passed, 232 s
    PASS  mutants      2 of 2 items passed, 561 s
    PASS  macros       7 of 7 items passed, 602 s
    PASS  placement    4 of 4 items passed, 606 s
    PASS  gatesim      16 of 16 items passed, 761 s
    PASS  rtl          6 of 6 items passed, 887 s
    FAIL  electrical   17 of 19 items passed, 915 s
            fail slew/func/ss_100C_1v60: 2 pins over; worst core_clk_arm9/A 0.5531 ns (at most 0.5), irq 0.5009 ns (at most 0.5)
            fail slew/shift/ss_100C_1v60: 2 pins over; worst core_clk_arm9/A 0.5531 ns (at most 0.5), irq 0.5009 ns (at most 0.5)
    PASS  parasitics   3 of 3 items passed, 916 s
    PASS  corners      12 of 12 items passed, 918 s
    PASS  slack        48 of 48 items passed, 919 s
    PASS  antenna      1 of 1 items passed, 990 s
    PASS  power        8 of 8 items passed, 990 s
    PASS  constrained  19 of 19 items passed, 1164 s
    PASS  clocks       25 of 25 items passed, 1164 s
    PASS  exceptions   3 of 3 items passed, 1164 s
    PASS  sdc          25 of 25 items passed, 1164 s
    PASS  ir           2 of 2 items passed, 1376 s
    PASS  lvs          10 of 10 items passed, 1644 s
    PASS  routing      6 of 6 items passed, 1647 s
    PASS  drc          3 of 3 items passed, 2947 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL bev_compositor (not signed off): 27 passed; failed: electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

The lock line reads N/A because the clone has no lock folder beside it, as in CI.
``runs/signoff.csv`` holds the 17 figures that this run wrote. The two slew misses at ss, in
both modes, are ``core_clk_arm9/A`` (0.553 ns, the far pin of the detoured spine net above)
and the ``irq`` output port (0.501 ns at the load that the limits set), which the ECO read
over its 0.43 ns threshold in rounds 1 to 6 and does not repair, since it repairs only
instance pins. Setup at ss is +0.080 ns in ``func`` (``out_ready`` to
``u_out_arbiter.out_data[27]``); the alpha SRAM read that missed by 0.018 ns in run 11 now
meets, with the SRAM clock pins kept early. Hold at ff is +0.103 ns in both modes. The
register clock pins meet 150 ps at tt (139.98 ps at worst). The core_clk port registers stay
within 0.305 ns of their mean at ss.

Own checks (``scripts/own_checks.sh`` on the same database and sign-off's SPEF):
``own checks: 3 passed, 2 failed``.
``clock_report`` fails with core_clk 4.234 ns of insertion and 1.084 ns of skew at ss, 1.597
and 0.402 ns at ff (camera trees at most 2.702 ns and 0.406 ns at ss, pass);
``lane_report`` fails on lane 3 at ss (below; lanes 0 to 2 at most 0.265 ns at ss, every lane
at most 0.389 ns at ff); ``floorplan``, ``four_state`` and ``scan_shift`` pass (eight chains
of 1,743 to 1,748 flops, 5 lockup latches, 28,480 bits). ``make signoff`` exited 2 after
12,281 s from the restart at the tree stage.

The own checks of run 12's commit ran the four-state simulation on the RTL as Yosys writes
it, not on this database, so the layout's netlist was not simulated in four states in this
run (own checks, Build and test in the README).

Lane 3's capture
~~~~~~~~~~~~~~~~

Lane 3's data minus PCLK arrival at its ten capture flops spreads 1.317 ns at ss (limit
0.8 ns; run 11: 0.267 ns at most). The clocks of the flops are equal (all on
``clkbuf_leaf_17_u_lane3.pclk``); the data paths are not. ``capture_data[4]`` has two
dlygate4sd3_1 hold cells (1.17 and 1.16 ns at ss), ``capture_hsync`` one::

    cam_data3[4]   11.282   hold56063 (dlygate4sd3_1)  +1.170   input137 (buf_4) +0.256
                            hold56064 (dlygate4sd3_1)  +1.156   D at 13.864
    cam_hsync3     11.281   hold56073 (dlygate4sd3_1)  +1.158   input144 (buf_4) +0.252
                            D at 12.692
    clock at both flops: cam_pclk3, port buffer, mux, clkbuf_0, clock_twin0,
                         clkbuf_leaf_17, 15.292 (13.468 + 1.824)

In run 11 each of lane 3's inputs had one dlygate4sd3_1 ahead of its input buffer, and the
spread was 0.267 ns. In run 12 the flow's hold repair put a second one
(``hold56064``) between ``capture_data[4]``'s input buffer and its flop, and at ss each is
worth 1.16 ns. The lane's mean capture clock arrival moved little (0.733 to 0.746 ns at ff,
1.960 to 1.993 ns at ss; sign-off figures of runs 11 and 12). Why the repair needed the
second cell on that input was not traced. The lane report runs only on the final block, so
nothing looked at the spread after the tree stage.

Tree before and after
~~~~~~~~~~~~~~~~~~~~~

``scripts/clock_report.tcl``, core_clk insertion and skew in ns:

.. list-table::
   :header-rows: 1

   * - Run and stage
     - ss
     - ff
   * - run 9, signed-off block (sign-off SPEF)
     - 5.857 and 3.239
     - 2.183 and 1.203
   * - run 11, tree stage (placement estimates)
     - 3.928 and 0.299
     - 1.625 and 0.160
   * - run 11, final block (sign-off SPEF)
     - 4.051 and 0.898
     - 1.531 and 0.306
   * - run 12, tree stage (placement estimates)
     - 3.968 and 0.425
     - 1.648 and 0.255
   * - run 12, routed block before the ECO (the ECO's OpenRCX SPEF)
     - 4.235 and 1.081
     - 1.596 and 0.400
   * - run 12, final block (sign-off SPEF)
     - 4.234 and 1.084
     - 1.597 and 0.402

Sign-off's slew misses at ss, run 11 against run 12: core tree zone nets 57 against 0, arm
nets 2 against 1 (``core_clk_arm9/A``), the ``cam_pclk0`` port net 15 against 0, a lane 3
twin net 8 against 0, the shift-mode path to the test muxes 12 against 0, signal nets 4
against 0, output ports 0 against 1 (``irq``).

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
   * - run 9, final
     - 2,382
     - 1,459
     - 550
     - 763
     - 5,154
   * - run 11, final
     - 714
     - 440
     - 246
     - 109
     - 1,509
   * - run 12, tree stage
     - 404
     - 305
     - 167
     - 61
     - 937
   * - run 12, after global routing
     - 598
     - 341
     - 183
     - 67
     - 1,189
   * - run 12, final
     - 599
     - 341
     - 183
     - 67
     - 1,190

No reset or set input took a hold buffer. The tree-stage margin stays at 0.15 ns: the
routed block read +0.109 ns of hold at ff before the ECO.

Hand-off
--------

``make handoff`` then ``make handoff-check`` in the same clone, from the same database, with
four jobs on 7 CPUs: the views took 2 min 33 s and the checks 1 min 33 s, and all eight
checks passed (LEF with 218 signal pins, the pin order of 218 pins, six timing views within
1.5 ps of the routed block at the five checked ports). The views' core_clk latency (rising
edge, without derates) is 2.726 to 3.757 ns at ss and 1.029 to 1.412 ns at ff in ``func``
(integration notes, Clocks). The derates that the views leave out are worth up to 0.458 ns
of slack at ss and 0.160 ns at ff.

What run 12 leaves open
-----------------------

- ``core_clk_arm9/A`` at 0.553 ns: global routing took ``core_clk_spine2_net`` 600 um east
  round the east column and back, with a 400 um vertical run on met2, although the flow
  gives clock nets met3 to met4 (``set_routing_layers -clock``). In the global router's
  source (as read, not checked against the installed build) that range holds for clock nets
  that drive no register clock pin, which this net is; why met2 was still chosen was not
  traced. The tree stage cannot foresee such a detour from placement. Candidates: route the
  upper tree nets before the rest, or give them a wider rule, and keep more margin on the
  inverter levels (attempt V6, caps of 0.36 pF, was taken only to the tree stage: three
  repeaters, 3.897 ns before the arm level's balancing).
- ``irq`` at 0.501 ns: the ECO reads an output port over its limit but repairs only
  instance pins (``irq over its limit, not found`` in every round), and that single pin kept
  the ECO from ending on its setup-only rule, so it ran all six rounds.
- Lane 3's capture spread, 1.317 ns at ss, from one extra 1.16 ns hold cell (above).
- Core insertion 4.234 ns and skew 1.084 ns: the extracted tree differs from the balanced
  estimate by up to 0.4 ns on one branch, and balancing still uses estimates only
  (design review, row 42).
- Lane 0's mux output reads 0.490 ns at ss: the second twin pass put ``clock_twin6`` 200 um
  from lane 0's mux, on the mux2_2's own net.
- The tree attempts N2 and N3 stopped on a Tcl error in balancing with several pin
  inverters; the cause was not traced.
