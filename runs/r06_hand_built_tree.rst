Run 6: a core clock tree built by hand
======================================

Run 4 missed the core_clk insertion and skew limits by far (7.664 and 2.438 ns at ss,
extracted, against 3.5 and 0.7), and the stock tree of run 5 read 8.252 and 2.557 ns on
placement estimates. The cause is in the specification (Clock tree): the tree builder puts
the gates and SRAM clock pins in one tree and the ungated registers in another, balances the
two with delay chains, and every gate drives a long wire to its own subtree. Run 6 replaces
the stock core_clk tree with ``flow/bev_compositor/clock_tree.tcl`` on the placed database
of run 5 (RTL 49596bb, same outline and placement).

Designs tried
-------------

Each design was built on the placed database of run 5 in a scratch session, legalized, and
measured with ``scripts/clock_report.tcl`` on placement estimates, which read about 7% above
the extracted figure (run 5 tree against run 4 routed).

.. list-table::
   :header-rows: 1

   * - Design
     - Insertion at ss
     - Skew at ss
     - Insertion / skew at ff
   * - stock tree below a two-buffer trunk (run 5)
     - 8.252 ns
     - 2.557 ns
     -
   * - A: one tap at the A/B gap, the tree builder below it, each gate driving its own
       branch buffers at the centroids of their leaves
     - 6.852 ns
     - 2.485 ns
     -
   * - B: every level built by hand (pin buffer, arms, two distribution levels, gate or
       stand-in, branch beside the gate, leaf), no sizing
     - 4.238 ns
     - 1.445 ns
     -
   * - B with sizing to a 90th-percentile target each level (run 6 tree stage)
     - 4.336 ns
     - 1.345 ns
     - 1.728 / 0.557 ns
   * - B with sizing to the 95th percentile and tighter spans
     - 4.509 ns
     - 1.724 ns
     - 1.781 / 0.699 ns
   * - B with short groups split by channel, lockup latches beside their flops (run 6 as
       routed)
     - 4.427 ns
     - 1.429 ns
     - 1.712 / 0.536 ns
   * - C2: as run 6, with the clkdlybuf4s cells among the sizes of branches and stand-ins
     - 6.384 ns
     - 2.933 ns
     - 2.417 / 1.087 ns
   * - C1: B with the clkdlybuf4s cells among the sizes at every level above the leaves,
       one first-level buffer an arm, and the level's maximum as the target
     - stopped
     -
     -
   * - C3: run 6 tree, then delay cells at the input of each subtree whose earliest sink
       is more than 0.55 ns ahead of the latest, at the highest cell where none of its own
       sinks passes the latest, two passes (36 cells)
     - 4.848 ns
     - 1.019 ns
     - 1.888 / 0.404 ns

Design A failed at the gates. A gate with 8 branches carried 0.43 pF and took 1.74 ns with
1.9 ns of slew, because sdlclkp_4 reaches the 0.5 ns slew limit at about 0.09 pF at ss. In
design B each gate drives only branch buffers beside it, and no level is left to the tree
builder. Its spread is set by the loads: the arms and first-level buffers that reach the
far east column and S01 carry 0.33 to 0.35 pF and take 0.77 to 0.83 ns each, against 0.22
to 0.31 ns for lightly loaded cells near the pin. Sizing narrowed the bulk of the arrivals
from 2.9 to 4.1 ns to 3.3 to 4.2 ns, but a light subtree cannot be slowed, since every
clock buffer takes about the same 0.26 to 0.29 ns at a few femtofarads. Design C1 offered
delay cells to slow them and aimed every level at its slowest cell. One first-level cell
reached no less than 5.2 ns below its input, the level's target followed it, and the trial
was stopped. Design C2 offered them at the branches and stand-ins only, with the 90th
percentile as before, and came out far worse (6.384 ns and 2.933 ns), so the delay cells
are not taken up as they stand. Design C3 trimmed the early subtrees after sizing. Skew
fell by 0.41 ns against run 6 as routed, but insertion rose by 0.42 ns, because a delay chain comes in steps of 0.2
to 0.8 ns and its added load slowed the nets above it, so it is not taken up either. Its script is ``runs/trials/clock_trim.tcl``, sourced after
``clock_tree.tcl`` in a tree-stage session on run 6's placement and read with
``scripts/clock_report.tcl`` on placement estimates.

Arrivals of the 12,504 core_clk sinks at ss on placement estimates, by 0.1 ns bin, for B
with sizing::

    2.9:1 3.0:84 3.1:120 3.2:83 3.3:347 3.4:408 3.5:667 3.6:1320 3.7:1635 3.8:2444
    3.9:2655 4.0:1870 4.1:721 4.2:133 4.3:34

The sizing pass first used ``replace_cell`` with a cell of one library, which timed the slow
corner with the fast cell, and then judged each level with the estimated wires of the level
below dropped by the swaps. Both gave sizes that did not follow their loads (one first-level
buffer became clkbuf_1 on 0.36 pF). The pass now swaps the master in the database and renews
the estimate before each level.

Tree stage
----------

The flow's tree stage of run 6 (commit 1dd4dd2) built the tree, split every signal net at
500 um (1,285 buffers, 1,771 cells resized, against 2,111 slew misses with a 20% margin),
and repaired timing with the 0.15 ns hold margin. The 0.15 ns margin covers the gap between
placement estimates with both corners loaded and sign-off's extracted, one-corner timing,
which was 0.14 ns on hold into sampler 2 in run 4.

.. list-table::
   :header-rows: 1

   * - Item
     - Run 5 (stock tree)
     - Run 6 (tree by hand)
   * - hold endpoints before repair
     -
     - 3,490
   * - hold buffers
     - 6,017
     - 3,075
   * - on scan data inputs (SCD)
     -
     - 1,794
   * - on functional data inputs (D)
     -
     - 995
   * - on logic inside paths, SRAM inputs
     -
     - 286

The scan shift paths, from one flop's output to the next flop's scan input, are short and
take most of the hold buffers. The largest groups feed the homography and register units
of units 0 and 1.

Camera trees on the same estimates at ss: at the first tree stage lanes 0, 2 and 3 missed
0.5 ns of skew (0.653, 0.512 and 0.531 ns) with a lockup latch or a capture flop earliest.
The move of each lockup latch beside its driving flop had stopped at a repair buffer on the
way. With the script following the chain to the flop, run 6 as routed reads 0.538, 0.238,
0.162 and 0.531 ns at ss for lanes 0 to 3, and 0.066 to 0.199 ns at ff. Lanes 0 and 3 now
have their capture flop vsync_last earliest, on a short branch of the tree builder's own.

The tree stage as routed (commit fb59983) put in 1,291 buffers on long nets and 3,293 hold
buffers for 3,878 endpoints.

Global routing after the first tree stage ended with 146 overflows on met3 and met4
(GRT-0116). The last congestion report names short clock nets of the tree, such as a
second-level net, with loads on both sides of SRAM row 2, crossing the top edge of its
macro B where the gcells have no free vertical track. Groups of 500 um or less are now split by channel (the band between two SRAM rows,
the inside of a row, or the east column) before the bisection, and the tree stage and
routing run again.

The second global routing converged with no overflow, and then the stock antenna repair
stopped with GRT-0232 (routing congestion too high) after three rounds had put in 1,544,
317 and 83 diodes. A check of the same global routes in a scratch session found 1,272 nets
with antenna faults: 1,006 on met3 side area, 807 of them signal nets split by repair
buffers, 335 other signal nets and 130 nets of the new tree. Antenna repair after global
routing is now off, and the detailed router's five rounds and the ECO stage repair them on
the routed wires.

Routing
-------

With antenna repair left to the detailed router, global routing took 16 minutes with no
overflow, and detailed routing 61 minutes on 8 threads: 0 violations, then antenna rounds
of 1,090, 6, 1 and 0 nets (5.44 m of wire). The ECO stage then found no SRAM pin with an
antenna fault, 363 slew and 4 capacitance misses on extracted parasitics (with a 10%
margin), resized 255 cells, put in 34 buffers, and found no hold miss. Its detailed route
stopped on a pin without an access point (DRT-1231, the reset pin of
u_unit3.u_regs.overrun_count[0]) on a net that the ECO had not touched. The ECO now reads the
pin from its log, reroutes that cell's nets and routes again.

Review
------

The specification's tree was reviewed once from the requirements and the specification
alone (design review, rows 16 to 27). It found that seven cells cannot meet 3.5 ns at ss
from arms 1 mm west of the sink mass, that sizing cannot slow light subtrees, and that the
count and span limits allow nets over the 0.5 ns slew limit. Those fixes are planned for
the next tree and are not in run 6.

Sign-off
--------

The ECO stage of commit 49946b1 ran each routing attempt in a session of its own. The first
stopped on DRT-1231 as before, and the second, with that cell's nets freed, routed clean in
about 15 minutes, with one antenna round of 10 nets. The GDS followed, and a whole sign-off
run on it (``signoff run`` without ``--record``, 54 minutes, most of it DRC) gave::

    PASS  drc          3 of 3 items passed, 3241 s
    OPEN  electrical   11 of 19 items passed, 846 s
            fail slew/func/ss_100C_1v60: 385 pins over; worst place49136/A 1.666 ns (at most 0.5)
            fail capacitance/func/ss_100C_1v60: 2 pins over; worst load_slew59562/X 90.84 fF (at most 81.49)
    FAIL  slack        48 of 49 items passed, 848 s
            fail pending/*: nothing fails under the pending row bev_compositor:slack: remove the row
    OPEN  clocks       23 of 25 items passed, 1035 s
            fail slew/func/tt_025C_1v80: 536.53 ps (at most 150), u_lane0.u_capture.vsync_last$_DFF_PN1_/CLK; 32 of 13984 pins over
    SIGNOFF FAIL bev_compositor (not signed off): 26 passed; failed: slack, record; open: clocks, electrical

Setup and hold hold in both modes at ss, tt and ff (+0.471 and +0.073 ns), and the core_clk
port registers are within their bound, so the slack row and the port-register part of the
clocks row are obsolete. Structure, antenna, DRC and LVS pass again. The record check
failed only because this run was compared with run 5's record.

The 32 register clock pins over 150 ps at tt are all on the tree builder's camera trees:
the vsync capture flops of lanes 0 and 3 hang on first-level nets (536 and 358 ps), and a
lane 1 leaf drives 31 sinks (about 170 ps). The 385 slew misses at ss come from 84 nets in
three groups. About 20 are buffers that the ECO put in with buf_1 (up to 1.67 ns), because
the resizer sees no wire on a net that it makes (EST-0027). About 25 are long nets behind
buf_8 to buf_16 whose slew comes from the wire itself (up to 0.80 ns), which the ECO's
resizing cannot mend. Ten are nets of the core tree (arms up to 0.83 ns, and branches that
balancing had made clkbuf_1 to clkbuf_4). The ECO's extraction also set no cut resistance,
while sign-off's sets the kit's typical figures. Its slews on the long nets agree with
sign-off's within 5 ps, so that gap is small.

Own checks on the same database and sign-off's SPEF:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - clock_report
     - FAIL. core_clk 4.940 ns insertion and 2.255 ns skew at ss (earliest the clock pin
       of u_lane1.u_window.u_ram_b at 2.684 ns), 1.784 and 0.786 ns at ff. PCLK skew at ss
       0.602, 0.184, 0.107 and 0.561 ns for lanes 0 to 3, lanes 0 and 3 with vsync_last
       earliest; at most 0.197 ns at ff
   * - lane_report
     - PASS. Spread at most 0.268 ns at ss (lane 0) and 0.023 ns at ff
   * - floorplan
     - PASS, 44.4% utilization, the SRAMs FIRM
   * - four_state, scan_shift
     - not run on this database

On extracted wires the tree is later and wider than on placement estimates (4.43 and 1.43
ns at the tree stage). The lane SRAMs next to the A/B gap are now the earliest sinks,
below light cells close to the arms.

CI
--

``.ci/run`` on a clean clone of commit 59145e7, with an empty home and 7 cores while run 6
routed on the other 8, passed in 30 minutes 50 seconds, about 11 minutes over the 20 that
CI should take. The mutant check of ``make test`` took 321 s, and sign-off notes that the
eight bench runs now take 41 s in all, just over the 40 s beyond which its gate-level and
mutant checks slow down; the soft-reset sweep added about 1 s. The flow through global
placement takes most of the rest; its steps were not timed one by one.
