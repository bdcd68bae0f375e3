Run 1: first synthesis and the number of reciprocal pipelines
==============================================================

We synthesized the full RTL with one, two and four reciprocal pipelines to set
``RECIP_PIPES``, which moves the size most. Two syntheses were read: the flow's own
(``make synth``, ABC_AREA = 1, SYNTH_ARGS = -noabc, empty ADDER_MAP_FILE, as it goes to
layout) and a plain Yosys mapping (``synth -flatten``, ``abc -D 10000`` on the ss Liberty),
which keeps ABC's buffers out of the count. Both were run on commit 5657a11 of the RTL.

.. list-table::
   :header-rows: 1

   * - RECIP_PIPES
     - flow synthesis, cells
     - flow synthesis, cell area (mm2, SRAMs excluded)
     - plain mapping, cells
   * - 1
     - 89,129
     - 0.647
     - 53,698
   * - 2
     - 99,287
     - 0.715
     - 59,948
   * - 4
     - 119,244
     - 0.845
     - 72,748

One pipeline is nearest the planned 38,000 cells in either count, so ``RECIP_PIPES`` is 1
and the exact-projection span is 8 pixels. The rates then hold for lines of 24 pixels or
more (1/4 + 2/L requests a cycle against 1/3), and the workload run measured 2.0 cycles a
pixel for every unit. P = 3 was not built, since it would fall between 1 and 2 and further
from the plan than P = 1.

Every count is well over the plan. Taking away the pipeline, the other units come to
about 47,400 cells in the plain mapping, against 25,000 in the plan. The largest excess
is in the samplers, seam stages and output queues (about 20,000 cells for the bit-exact
lerps over several stages and 16 beats of 74 bits), and in the register slices (about
6,500, mostly the 750 flops of programmed and active copies in each unit). The flow's
synthesis holds 1.6 times the plain count, mostly buffers and the wider gates of its
delay-driven mapping. Both stay under the size bar of the limits (1.5 x 76,000 logic
cells). The planned size in the README is corrected to the measured count, and the outline
is derived again from the routed cell area at RTL freeze.

Not checked: the plain mapping's timing, and P = 3.
