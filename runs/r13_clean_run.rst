Run 13: the seam clear hold and the result FIFO depths, whole run from a clean checkout
========================================================================================

Run 13 lays out the RTL with two repairs: a seam beat that would clear its corner now waits
while the corner's other unit still holds a beat of an older frame, and the result FIFO of
the homography units holds the full rate at the shortest lines of every configuration
(specification, Rates and Frames and seams). It is ``make signoff RECORD=--record`` in a
fresh clone with an empty ``build/`` and an empty home.

Starts
------

The clone was started three times. Each start wiped the clone and its build.

.. list-table::
   :header-rows: 1

   * - Start
     - Commit, threads
     - Stopped at
     - Why
   * - 13a
     - 41c3a73, 12
     - tree stage
     - The hold sat on the request path into the round robin and the beat select. The tree
       stage's repair started at -1.458 ns on ``u_out_arbiter.out_data[23]`` and was still
       at -0.05 ns after 390 passes. The bench's rate run also showed that four result
       FIFO entries miss the rate at one pipeline. The hold became a bubble off the
       request path, and the one-pipeline FIFO got five entries (d9ac955).
   * - 13b
     - e29aad8, 12
     - global routing
     - Repair at global routing started at -1.835 ns and stood at -0.736 ns on
       ``u_global_regs.lane_reset[0]`` to ``u_out_arbiter.out_data[3]``, with 5 ns of
       buffers between the register block and the arbiter. The arbiter now registers the
       lane reset bits (c2490cd). The four-state run then stopped on an out-of-range partner
       index in the arbiter (``2'(q + 1)`` of a signed genvar), which the bench's
       simulator read in range; f5876ea mends it.
   * - 13
     - f5876ea, 14 (CPUs 0 to 13)
     - the end
     -

During detailed routing and the ECO the clone was moved on with ``git pull --ff-only``, last
to commit 445a110. Those commits change the testbench, its cases, the mutant proofs, the own
checks and the documents, and no input of a flow stage (make hashes each stage's inputs when
the stage starts), so every stage up to routing ran on the RTL and flow of f5876ea. The ECO
and the last ECO ran on the commits named in their sections, on the same RTL.

The ECO's first start was routing its fourth round when a session's time ran out, and the
run was stopped with it. The sections Second ECO and Last ECO carry the run to sign-off:
SIGNOFF PASS with 28 checks, with the own clock report failing (Last ECO). The figures up to
the section Own checks on the ECO's third round are the flow's own and the project's scripts
on the stage databases.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (14 threads)
     - Result
   * - synthesis, floorplan
     - 2 min 14 s, 1 min 43 s
     - 85,597 cells from synthesis (run 12: 88,857)
   * - placement
     - 21 min 36 s (global placement 13 min 52 s)
     - 43.0% at global placement (own floorplan check); 8 chains of 1,777 and 1,778 flops,
       14,223 scan flops, 5 lockup latches
   * - tree stage
     - 15 min 9 s
     - core_clk 3.675 ns of insertion and 0.449 ns of skew at ss, 1.524 and 0.222 ns at ff
       (placement estimates, ``scripts/clock_report.tcl``); repair started at -2.139 ns on a
       clone of a queue entry clock gate in the arbiter and ended at +0.007 ns; 848 hold
       buffers
   * - global routing with repair
     - 37 min
     - no overflow (22.4% of the routing resources used); repair ended at setup +0.002 ns
       and hold -0.032 ns on global-route estimates (flow SDC)
   * - detailed routing
     - 61 min
     - 0 violations
   * - ECO, round 1
     - 47 min (four routing attempts, each freeing one more cell without an access point)
     - reads 2,298 pins over 0.43 ns or their capacitance limit, 30 of them on clock nets
       (left alone), setup -1.010 ns, hold +0.113 ns (OpenRCX at ss and ff, flow SDC); 72
       nets split; 683 new or changed cells
   * - ECO, rounds 2 to 4
     - 30, 31 and 4 min (round 4's routing was cut off)
     - read 218, 43 and 28 pins (23 of them on clock nets each time), setup -1.099, -1.100
       and -1.100 ns, hold +0.113 ns; 66, 13 and 9 new or changed cells

Global routing and detailed routing ran while two other jobs shared CPUs 12 and 13 (a
formal proof and a mutant run), which explains part of their time against run 12 (13 and
36 min). From ECO round 3 a CI run shared CPUs 12 to 14, and from round 4 the run was held
to CPUs 0 to 7.

Clock tree
----------

``scripts/clock_report.tcl``, core_clk insertion and skew in ns:

.. list-table::
   :header-rows: 1

   * - Run and stage
     - ss
     - ff
   * - run 12, final block (sign-off SPEF)
     - 4.234 and 1.084
     - 1.597 and 0.402
   * - run 13, tree stage (placement estimates)
     - 3.675 and 0.449
     - 1.524 and 0.222
   * - run 13, routed block before the ECO (the ECO's OpenRCX SPEF)
     - 3.832 and 0.793
     - 1.446 and 0.262

The camera trees read at most 2.552 ns and 0.371 ns at ss on the routed block. The core
tree still misses 3.5 and 0.7 ns at ss, which the pending list already holds.

Global routing gave upper clock nets signal layers again, although the flow gives clock nets
met3 to met4 (``set_routing_layers -clock``). Guides of ``5_1_grt.odb`` against each net's
half perimeter: ``core_clk_arm5_net`` 3,354 um for 795 um (848 um of them met1 and 603 um
met2), ``core_clk_tap1_net`` 2,239 um for 1,179 um, ``core_clk_spine3_net`` 1,876 um for
979 um (232 um met1, 302 um met2), ``core_clk_tap2_net`` 1,333 um for 597 um (320 um met1).
Of the upper nets, 2 of 5 taps, 2 of 5 spines, 3 of 9 arms and 4 of 36 zones carry more
than 100 um of met1 and met2 beyond their pin stubs. The cause is still not traced (the
global router's clock layer range, or the incremental reroutes of repair and of the
long-net repeaters that follow it).

Setup
-----

The tree stage ended at +0.007 ns and global routing at +0.002 ns on estimates (run 12:
+0.37 and +0.01 ns), and the ECO, which does not repair setup, read -1.0 to -1.1 ns with the
flow SDC. OpenSTA on the ECO's round-1 input with its OpenRCX SPEF at ss and the ``func``
SDC (test_mode and scan_en held at 0) gives -0.742 ns, from ``u_unit1.u_seam.stage[3]`` to
``u_unit1.u_seam.weight[3]``::

    launch clock  3.669   core_clk_zone17, core_clk_delay148 (balancing), distribution142,
                          core_clk_delay2581 (balancing), leaf2823
    data path    12.317   nor2, or2, then 21 buffers and long-net repeaters of about
                          0.3 ns each across the die to the alpha store and back
    capture clock 3.224   (16.044 - 12.820) through zone20, distribution161, leaf2865
    slack        -0.742

The path runs from unit 1's seam stage to the shared alpha store and back, and 0.445 ns of
it is the difference between the two clock paths, whose launch side carries two balancing
cells. The next endpoints are unit 1's other weight bits (-0.59 and -0.52 ns), the alpha
store's read data (-0.39 ns) and unit 0's weights (-0.38 ns). Run 12 met setup at +0.080 ns
on the same RTL for these units; why this path grew was not traced. The ECO's electrical figures at round 4 also
show pins that sign-off's 0.5 ns would fail at ss: ``core_clk_spine1/A`` at 0.52 ns, the
lane 3 PCLK mux input and the antenna diodes on its net at 0.57 ns, and two signal nets that
round 3 made (0.80 ns). So run 13 would not have passed sign-off.

Hold buffers
------------

``scripts/hold_buffers.tcl`` (scan data, functional data, inside paths, mixed): the tree
stage 848 (352, 299, 136, 61), after global routing 1,263 (600, 372, 201, 90); run 12 937
and 1,189 at the same stages.

Own checks on the ECO's third round
-----------------------------------

With no final block, three own checks ran by hand on ``5_4_eco_round3.odb`` (the routed
block after three ECO rounds): the four-state run on the netlist that OpenROAD writes from
it (``four_state: 7580 samples, 4 beats, 17 APB responses, 0 unknown``, PASS in 47 s), the
floorplan check as a routed block (45.5% utilization, 8 chains with all 14,223 scan flops
and 5 lockup latches, PASS), and the scan shift simulation through the shift cone of its
netlist (``scan_shift: PASS 8 chains, 28960 bits checked over 5398 cycles``). The clock and
lane reports need sign-off's SPEF and did not run by hand. A separate run of the whole own
check script on the same database with the ECO's round-4 SPEF read core_clk 3.794 ns and
0.756 ns at ss (clock report FAIL), and the lane report stopped with ``cam_vsync0 reaches
ANTENNA_652/DIODE, which is no flop clocked by cam_pclk0``: the lane report takes an
antenna diode on a camera input net for a capture endpoint, a fault of the script that is
not mended yet.

Second ECO
----------

The first ECO stopped in round 4 with the session. The stages up to routing were kept, and the
ECO stage was run again on ``5_3_fillcell.odb`` with three changes (commits 9e44f1b, 6e2fe64
and 313e975, ``flow/bev_compositor/eco_setup.tcl`` and the specification, Clock tree, ECO):

- Setup is repaired in ``func``. Every path that missed setup there was mostly buffers
  (below), so each chain of two or more buffers on a path under 0.3 ns of slack is removed
  and buf_12 repeaters go about 550 um apart on an L from its driver to its loads.
- A clock net with one load gets clkbuf_16 repeaters like a signal net, for the tap net to
  spine 1 and lane 3's PCLK mux input.
- A net counts as a clock net by its signal type, the timer's clocks on its driver or a
  register clock pin among its loads. The old test took 298 signal nets behind clkinv and
  clkbuf cells for clock nets and left them alone, one of them at 0.55 ns.

The failing paths on the first ECO's round-3 database, OpenSTA in ``func`` at ss with its
OpenRCX SPEF:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Slack (ns)
     - Buffers on the path
   * - ``u_unit1.u_seam.weight[3]``
     - -0.703
     - 28 (9.33 ns)
   * - ``u_unit0.u_seam.weight[3]``
     - -0.506
     - 28 (8.49 ns)
   * - ``u_alpha_store.reg_rdata[5]``
     - -0.419
     - 20 (5.46 ns)
   * - ``g_recip[0].u_recip.big_sum[35]``
     - -0.275
     - 16 (5.45 ns)

Unit 1's select net ran from x = 1,936 um east to x = 2,355 um and back west to the nibble
mux at x = 1,409 um, through placement buffers, long-net repeaters and repair buffers in
turn. A trial of the chain rebuild on that database (placement estimates, no routing) took
the worst setup from -0.27 to +0.07 ns. A first trial joined the chain's antenna diodes onto
the driver's net and left a mux2i_4 at 2.7 ns, so the rebuild now removes them.

The ECO rounds, with the ECO's own extraction (OpenRCX at ss and ff), 14 threads:

.. list-table::
   :header-rows: 1

   * - Round
     - Pins over 0.43 ns or their cap
     - Setup in ``func`` at ss (ns)
     - Hold at ff (ns)
     - Work
   * - 1 (53 min)
     - 2,317
     - -0.742
     - +0.113
     - 42 chains rebuilt with 107 repeaters, 76 nets split, 793 new or changed cells
   * - 2 (50 min, two routing attempts)
     - 257
     - +0.138
     - +0.043
     - 25 nets split, 213 new or changed cells
   * - 3 (42 min)
     - 149
     - -0.104
     - +0.104
     - 12 chains rebuilt with 26 repeaters
   * - 4
     - 19
     - -0.749
     - +0.104
     - 2 chains

Round 3 first stopped in the chain rebuild on a chain into an output port's buffer, whose
only load is the port (``not enough arguments to math function "max"``). Commit 313e975
keeps such a chain's last buffer. The case stopped the script, so rounds 1 and 2 never
reached it, and rounds 3 to 6 were run again on the round-2 database by
``run13_eco3.sh`` in the clone's parent folder, with the commands of the ECO recipe. The
stage's stamp was then written with the hash that make computes (checked against ``make -n``
in the clone), and ``make signoff RECORD=--record`` went on from the kept ECO result. Round 3
read the same figures in both starts.

The rebuild has two faults, seen in rounds 2 to 4. Its repeaters on an L stack many long
nets in one gcell column: ``eco1_chain_2_net_0`` spans 517 um between its pins and was
routed with 2,413 um. Where both Ls cross a macro, the repeaters go on the removed buffers'
places without one by the driver, so an SRAM output drives up to 1 mm. Round 2 split those
nets again, and round 4's -0.749 ns is the alpha store's read of bit 12 through 13 buffers
ahead of round 1's repeaters. Both faults are left in the script that ran, for the record,
and listed below.

Rounds 5 and 6 read 10 and 3 pins, setup +0.166 and -0.519 ns in ``func``; round 6 wrote its
result unchecked, as the last round does. GDS and the whole sign-off run followed
(``make signoff RECORD=--record``, 13,412 s from round 3 on, DRC 3,941 s):

::

    FAIL  antenna      net58894 on met1 at u_unit1_u_sampler_u_cg_desc_u_cell_clone4/GATE (ratio 469.24, at most 400.00)
    FAIL  electrical   capacitance: 3 pins over; worst u_alpha_store.u_ram.u_macro/dout0[12] 88.16 fF (at most 27.56)
    FAIL  slack        setup/func/ss_100C_1v60: -0.32193 ns, dout0[12] to u_alpha_store.reg_rdata[12]; 1 of 31369 endpoints
    FAIL  clocks       slew/func/tt_025C_1v80: 178.81 ps (at most 150), u_unit3.u_regs.g_coef[3].coef[11]/CLK; 4 of 14228 pins
    SIGNOFF FAIL bev_compositor (not signed off): 24 passed; failed: antenna, slack, clocks, electrical

Own checks on the same block: ``clock_report`` FAIL, ``lane_report`` FAIL, ``floorplan``,
``four_state`` and ``scan_shift`` PASS. The electrical and slack misses are the alpha SRAM's
read outputs, which the rebuild's old-places fault left driving long wires. The antenna net
was reported by the ECO in every round (``not a macro pin, left to the report``). The cause of
the four clock pins over 150 ps at tt was not read.

Last ECO
--------

The four sign-off misses above, and the lane report's, came from a few nets each, so a last
ECO stage (``flow/bev_compositor/eco_last.tcl``, commits b3aa44e to 25e4c62; specification,
Clock tree, ECO) was added after the rounds. The ECO recipe now keeps its result as
``5_4_eco.odb``; in the clone the round-6 result ``5_route.odb`` was copied to that name,
make kept every stage to the ECO (its hash unchanged), and ``make signoff RECORD=--record``
ran the last ECO, GDS, sign-off and the own checks (``run13_last.sh`` in the clone's parent
folder, 14 threads on CPUs 0 to 13, 5,832 s in all; the last ECO 26 minutes, DRC 3,092 s).
The clone was at 25e4c62, whose changes since 313e975 are the last ECO, the ECO recipe's
result name and documents.

What the failing nets were, on ``5_4_eco.odb`` with the last ECO's own OpenRCX extraction:

- ``dout0[12]`` to ``u_alpha_store.reg_rdata[12]`` (-0.322 ns): 14 buffers from rounds 1, 4,
  5 and 6. Each round took its repeaters' places from the wire of the round before, which ran
  three times east and west along the alpha SRAM's bottom edge before it turned north. The
  read data registers stand 800 to 1,700 um north of the macro (y = 1,537 to 2,103 um; the
  macro spans y = 343 to 760 um).
- The antenna net at the clock gate's GATE pin carried 24 diodes from the rounds' antenna
  repair, about 10 to 20 um from the pin, none on the met1 piece that breaks the rule.
- The four registers over 150 ps at tt hang on a sdlclkp_4 clone that drives 248 um of wire,
  fed at 183 ps from a clkbuf_16 with 24 loads over 404 um. At tt, 15 register clock pins on
  three gated nets read over 0.14 ns.
- Lanes 2 and 3: lane 2's data bits reached their flops 0.6 ns before its syncs, lane 3's syncs
  0.5 ns before its data.

The last ECO's log (``5_5_last.log``):

::

    eco_last: before, setup -0.322 ns and hold 0.104 ns in func
    eco_last: run of 14 buffers (eco6_split_0_162886 ... eco1_chain_11_362421) rebuilt over a route of 2087 um with 4 buf_12 ((1113, 335) - (1546, 335) - (1546, 1854) - (1410, 1854))
    eco_last: 2 SRAM outputs buffered
    eco_last: 1 antenna faults
    eco_last: 3 clock nets over 0.14 ns at tt
    eco_last: 10 capture bits delayed
    eco_last: 20 new or changed cells
    eco_last: placed, setup 0.190 ns and hold 0.073 ns in func
    eco_last: 37 nets routed again

Hold repair found nothing to do. Detailed routing ended with 0 violations; the antenna
repair added 11 diodes on one net and then found none. A first start of the stage without the
run rebuild (the buf_8 at the macro edge alone) read -0.466 ns on placement estimates for the
same path and was stopped after routing; its routing was also clean of antenna faults.

Sign-off on the result:

::

    PASS  antenna      1 of 1 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        48 of 48 items passed
    PASS  clocks       25 of 25 items passed
    PASS  drc          3 of 3 items passed, 3092 s
    SIGNOFF PASS bev_compositor: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Setup +0.190 ns at ss in ``func`` (``u_out_arbiter.read_ptr[4]`` to ``count[2]``), hold
+0.104 ns at ff, register clock slew at tt 137 ps at most, the alpha SRAM's outputs at
25.8 fF at most against 27.6 fF. ``lock`` reads "nothing was compared" because the clone has
no lock folder beside it; the limits are those of ``signoff/bev_compositor.limits.toml``.

Own checks on the same block (``scripts/own_checks.sh``):

::

    core_clk  ss_100C_1v60 sinks 12748  insertion 4.087 ns (limit 3.50)  skew 1.073 ns (limit 0.70)  FAIL
    lane 2 ss_100C_1v60 flops  10  data minus PCLK min -0.244 max +0.218 ns  spread 0.462 ns (limit 0.80)  PASS
    lane 3 ss_100C_1v60 flops  10  data minus PCLK min +0.071 max +0.545 ns  spread 0.474 ns (limit 0.80)  PASS
    utilization 45.4% (cells 1226237 um2, macros 2560846 um2, core less keep-out 8334646 um2)
    four_state: 7580 samples, 4 beats, 17 APB responses, 0 unknown
    scan_shift: PASS 8 chains, 28960 bits checked over 5398 cycles
    own checks: 4 passed, 1 failed

Lanes 0 and 1 spread 0.556 and 0.562 ns at ss, every lane at most 0.164 ns at ff. The camera
trees pass (0.365 ns of skew at most at ss); the core tree misses both limits at ss, as it did
in runs 11 and 12, and passes at ff (1.567 and 0.397 ns).

Hand-off views from the same database (``make handoff HANDOFF_JOBS=6`` and ``make
handoff-check``, 215 s): GDS, LEF, netlist, pin order, both SDCs, three SPEFs, six timing
views (each mode and corner in a session of its own) and the lane report; ``handoff checks:
8 passed, 0 failed``.

What is open
------------

- The core clock tree: 4.087 ns of insertion and 1.073 ns of skew at ss against 3.5 and
  0.7 ns (pending list). The block passes the sign-off command but is not signed off by the
  project's rule while this own check fails.
- The chain rebuild of the ECO rounds keeps its two faults (stacked Ls, old places without a
  repeater by the driver); the last ECO's run rebuild took their place for the one path that
  still failed, and a whole run with the rounds mended has not been made.
- The cause of the chains in the flow: the placement repair, the long-net repeaters of
  global routing and the ECO's splits each buffer the same nets.
- The alpha store's read data registers stand 0.8 to 1.7 mm from the macro, where the
  specification's budget puts them at its edge.
- The capture flops still carry whole dlygate4sd3_1 hold cells; the last ECO evens the lanes
  by delaying their early bits, not by removing those cells.
- Clock nets on met1 and met2 at global routing (above).
- The ECO rounds needed four routing attempts in round 1, each stopped by a pin without an
  access point.
