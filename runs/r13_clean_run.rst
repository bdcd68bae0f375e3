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

Between the ECO and the sign-off recipe the clone was moved on to commit RUN_COMMIT
(``git pull --ff-only``). Those commits change the testbench, its cases, the mutant proofs,
the own checks and the documents, and no input of a flow stage, so make kept every stage.
The sign-off run and the own checks therefore ran with the testbench and own checks of
RUN_COMMIT on the layout of f5876ea.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (14 threads)
     - Result
   * - synthesis, floorplan
     - 2 min 14 s, 1 min 43 s
     - SYNTH_CELLS cells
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
   * - ECO
     - ECO_TIME
     - ECO_RESULT
   * - GDS
     - GDS_TIME
     -
   * - sign-off
     - SIGNOFF_TIME
     - see below

Global routing and detailed routing ran while two other jobs shared CPUs 12 and 13 (a
formal proof and a mutant run), which explains part of their time against run 12 (13 and
36 min).
