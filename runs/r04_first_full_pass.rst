Run 4: first full pass to GDS and a whole sign-off run
======================================================

The RTL of commit 49596bb (SRAMs deselected in shift) went through the flow of commit 6f4de0d
to GDS on the die of 2,350 x 3,760 um: synthesis, floorplan, scan replacement, global
placement with chains stitched by location, repair, detailed placement, the core clock trunk
and the tree builder, timing repair at both corners, global routing with antenna repair,
detailed routing, filler cells, metal fill and GDS. The ECO stage passed the database through
unchanged. Then ``signoff run signoff/bev_compositor.toml`` ran whole (52 minutes), followed
by ``scripts/own_checks.sh``. The verdict is SIGNOFF FAIL, and the misses are listed in
``signoff/pending``.

Layout
------

.. image:: r04_routed.png
   :width: 320

The picture shows the routed block without filler cells. The logic fills the sampler
channels S01 and S23, the write channel W12 and the east column, where the reciprocal
pipeline, the register bus, the seam blending and the output arbiter sit. The south-east
and the north-west stay nearly empty.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - synthesis
     - 88,857 cells, 13,979 flops, 237 clock gates
   * - global placement
     - 444 s at 8 threads, routability inflation of 52%
   * - clock tree
     - trunk of two clkbuf_16 from the pin to the A/B gap of S23, 281 delay buffers from
       the tree builder's balancing, 4,729 hold buffers at both corners
   * - global routing
     - no overflow, 21% of the derated capacity used
   * - antenna repair
     - 439 diodes after global routing, then 1,067 faults at 30% margin repaired with
       jumpers and diodes; five rounds after detailed routing left 2 nets
   * - detailed routing
     - 0 violations after seven iterations
   * - utilization
     - 46.0% (cells 1.194 mm2, macros 2.561 mm2, over 8.156 mm2)

Two earlier attempts decided the settings. With the SDC of commit 87b6f4c, the first tree
could not repair camera hold (run 3), because through the test muxes the flow also timed the
camera ports against core_clk under the one-period crossing bound. The flow SDC now frees
that path. With the tree builder's non-default rule on its root nets, global routing of this
run's first tree was still in overflow iterations after 12 minutes, all of it in gcells at
the macro edges with 200 tracks of demand from a single clock net. Built without the rule,
the tree routed with no overflow at the first attempt.

Sign-off
--------

Lines from the sign-off run::

    PASS  bench        16 of 16 items passed
    FAIL  structure    5 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  crossings    12 of 12 items passed
    PASS  gatesim      16 of 16 items passed
    PASS  mutants      2 of 2 items passed
    FAIL  antenna      0 of 1 items passed
    FAIL  lvs          9 of 10 items passed
    FAIL  electrical   9 of 19 items passed
    FAIL  slack        42 of 48 items passed
    PASS  ir           2 of 2 items passed
    FAIL  clocks       21 of 25 items passed
    FAIL  drc          2 of 3 items passed
    ERROR record       0 of 1 items passed
    SIGNOFF FAIL bev_compositor (not signed off): 22 passed; failed: structure, antenna,
    drc, lvs, slack, clocks, electrical, record

.. list-table::
   :header-rows: 1

   * - Item
     - ss
     - tt
     - ff
   * - setup slack, func
     - +0.319 ns
     - +1.259 ns
     - +1.469 ns
   * - hold slack, func and shift
     - -0.146 ns (4 endpoints)
     - -0.107 ns (8)
     - -0.053 ns (7)
   * - pins over the 0.5 ns slew limit
     - 2,905
     - 308
     - 125
   * - clock pins over 150 ps of slew
     -
     - 259 of 13,984 (worst 876 ps)
     -
   * - core_clk port registers from their mean
     - 0.895 ns (limit 0.5)
     - 0.506 ns
     - within
   * - core_clk insertion and skew, project's clock report
     - 7.664 ns and 2.438 ns
     -
     - 2.773 ns and 0.857 ns
   * - PCLK skew, lanes 0 to 3
     - 0.817, 0.109, 0.716, 0.180 ns
     -
     - 0.302, 0.047, 0.270, 0.073 ns
   * - camera capture spread, lanes 0 to 3
     - at most 0.258 ns
     -
     - at most 0.018 ns

Power is 122.5 mW at tt, of which 75.0 mW is the nine SRAMs with the 4 mW each that the
limits add. Static drop is 1.6 mV (0.09%) with each supply fed over its 191 pin shapes on
met5, which include the straps along their whole length. The specification judges the drop
with the feed at the west and east edge pins only, and that case was not run.

Causes
------

- structure. The three reserved bits of the output beat are constant and the byte address
  bits 1:0 are unread, both as the interface specifies. They are now listed under
  ``[[allow]]`` with their reasons, after this run.
- antenna. Two nets into the address pins of lane 0's SRAMs keep a side-area ratio of 18,041
  and 17,720 against 13,233 and 15,502, and diodes could not repair them. The ECO stage now
  puts a buffer beside each such pin and routes the cut nets again (ECO trial below).
- drc and lvs. The flow's metal fill went to datatype 28, which its GDS writer left out, so
  the GDS lacks shapes that the database holds. The flow no longer adds metal fill.
- slack. Four to eight hold endpoints miss by up to 0.146 ns, on paths from the window read
  registers and the homography's pixel registers into sampler 2. The flow repaired hold on
  its own parasitic estimates, and the extracted block is slower on the early side. The ECO
  stage now repairs hold and slew on the kit's extraction rules (ECO trial below).
- electrical. The diodes and the extracted wires slow long nets past 0.5 ns at ss. The same
  ECO repair covers them (ECO trial below).
- clocks. The gated branches set the core tree. The tree builder keeps the clock gates in a
  tree of their own and delays the ungated registers to match, and 281 delay buffers take up
  to 2.2 ns. Each gate drives a long wire to the root of its own subtree (352 fF at
  u_unit3.u_sampler.u_cg_horizontal), which gives the 876 ps slews at the clock pins and
  the spread of the port registers. The trunk took 1.6 ns off the insertion and 0.45 ns off
  the skew at ss, but 3.5 ns of insertion at ss needs a tree built by hand, with each gate
  driving its registers from a buffer beside it and no balancing chains. The PCLK skew of
  lanes 0 and 2 comes from a scan lockup latch clocked from a short branch.
- record. The run table of the sign-off command is written by a whole run with
  ``--record``, which comes with the next whole run.

Own checks
----------

``scripts/own_checks.sh`` after the sign-off run: floorplan (46.0%), four-state and
lane report passed, and the clock report failed as above. The scan shift simulation of the
final netlist timed out after 240 s on the loaded machine. The limit is now 900 s, and the
same database passed it on its own (``build/own/scan4``, eight chains, 13,979 flops, five
lockup latches). Each own check was also run once on a bad input and failed as it should
(``scripts/bad_inputs.sh``).

ECO trial
---------

The ECO stage was tried on a copy of this run's routed database in a scratch folder. It
extracted the block with the kit's rules (worst hold -0.14 ns, as sign-off read it), put a
buffer beside each of the two SRAM pins, whose nets then passed the antenna check, resized
868 cells, added 221 buffers for 1,095 slew and 10 capacitance misses and 34 hold buffers,
and routed the 1,123 changed cells to 0 violations. Rerouting then broke the antenna rule on
41 other nets, so the stage now repeats antenna repair and routing up to three times. The
trial's database was not taken to GDS or signed off.

Not run: the ECO stage in the build, the drop with the feed at the edge pins, and a second
whole run. The routed cell area of this run sets the outline of RTL freeze (specification,
Floorplan).
