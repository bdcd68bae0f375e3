BEV compositor specification
============================

``bev_compositor`` is the bird's-eye-view compositor of the parking-assist camera ECU. It
takes four camera lanes, each 1280 x 800 YUV 4:2:2 at 30 frames/s on its own forwarded
PCLK, and renders one ground-plane image from them. Each lane crosses into the 78 MHz core
clock through a 16-entry asynchronous FIFO and is averaged 4:1 horizontally into a six-row
window held in two 512x32 SRAMs. Four homography units, one per output region, step
projective numerators along each output line and get an exact projection every
S = 8 / P pixels from P shared reciprocal pipelines. Bilinear samplers read four taps per
pixel from their own camera's window. Pixels in the four corner seams are weighted by a
4-bit alpha and flagged for additive write. The result leaves as a 64-bit valid/ready
stream of two pixels and an address per beat to the frame-store writer.

The block is one flat level on sky130hd with nine ``sky130_sram_2kbyte_1rw1r_32x512_8``
macros. We keep it flat because the logic is about 40,000 cells, the unit pairs share
their reciprocal pipeline, and a partition boundary would cut the half-cycle SRAM read
paths. What is seen at the ports and registers, with the arithmetic to the bit, is in the
interface note (Interface of bev_compositor). This document gives the structure, the rates,
the clocking, the floorplan and the budgets behind it.

Units
-----

Unit q renders its region from camera q only, so every window is read by one sampler.
P is the top-level parameter ``RECIP_PIPES``. With P = 1, 2 or 4 each pipeline serves a
fixed group of 4 / P units, and S is a power of two, so the step between exact points is a
shift. P = 3 would need one request pool over all four units and spans of 3, 3 and 2
pixels, and is built only if the counts put it nearest the planned size.

.. list-table::
   :header-rows: 1

   * - Module
     - Clock
     - Copies
     - Function
   * - ``cam_capture``
     - cam_pclkN
     - 4
     - input registers at the pins, line and frame detect, byte pairing, FIFO write
   * - ``cam_fifo``
     - both
     - 4
     - 16 x 18 bits, storage in the write domain, Gray pointers
   * - ``decimator``
     - core
     - 4
     - 4:1 horizontal average, {Cr, Y1, Cb, Y0} words, row closing, residency counts
   * - ``window``
     - core
     - 4
     - two SRAM wrappers, even rows in A and odd rows in B, 3 slots of 160 words
   * - ``camera_lane``
     - both
     - 4
     - the lane above, with its PCLK clock mux and reset synchronizer
   * - ``homography``
     - core
     - 4
     - line sequencer, numerator accumulators, request queue, interpolation,
       residency check, output address
   * - ``reciprocal``
     - core
     - P
     - u = Nu / W and v = Nv / W by normalisation, seed table, two Newton steps and two
       products, one request every 3 cycles
   * - ``sampler``
     - core
     - 4
     - tap addresses, window reads, tap registers, horizontal then vertical lerp
   * - ``seam_blend``
     - core
     - 4
     - corner and block lookup, alpha fetch, weight multiply
   * - ``unit_regs``
     - core
     - 4
     - programmed and active copies, commit, unit frame control, counters
   * - ``render_unit``
     - core
     - 4
     - the four modules above for one unit
   * - ``alpha_store``
     - core
     - 1
     - alpha SRAM, one read slot per unit in every 4 cycles, register access
   * - ``out_arbiter``
     - core
     - 1
     - four 4-beat queues, round robin, seam clear marking, registered output slice
   * - ``apb_bridge``
     - apb_clk and core
     - 1
     - APB3 slave, level request and acknowledge into the core
   * - ``reg_bus``
     - core
     - 1
     - pipelined register bus from the bridge to every slice
   * - ``global_regs``
     - core
     - 1
     - block registers, lane counters, interrupt
   * - ``frame_sync``
     - core
     - 1
     - frame timer, frame counter, ``cam_fsyncN``

Cells stay out of the RTL proper behind wrappers: ``sram_512x32``, ``clock_gate``
(``sky130_fd_sc_hd__sdlclkp_4`` with SCE on ``scan_en``), ``clock_mux``
(``sky130_fd_sc_hd__mux2_2``), ``sync_2ff`` and ``reset_sync``.

Rates
-----

- Camera: 1280 pixels of 2 bytes a line at one byte per PCLK. Byte pairs are written to the
  FIFO at PCLK / 2, 37.1 MHz at most, and drained at up to 78 MHz. The decimator pads a
  short row at one word a cycle, at most 160 cycles, which fits in the 256 PCLK cycles of
  horizontal blanking that the lane needs, so the FIFO never fills.
- Window: a row is 320 decimated pixels in 160 words. Row r is in SRAM r mod 2, slot
  (r div 2) mod 3, so five complete rows are readable while the sixth slot fills.
- Unit: one pixel every two cycles in a burst. A line of L pixels needs L / S + 1 exact
  points, because the next line starts on a new point. The accumulators step one pixel a
  cycle, so they run ahead of the output into the next line with up to three requests
  queued.
- Reciprocal: one request every 3 cycles. Its 4 / P units need (4 / P)(L / S + 1) points in
  2L cycles, which is 1/4 + 2 / (P L) requests a cycle against 1/3 available. At P = 2 this
  holds for L of 12 or more, so the specification sets 16 pixels as the shortest line that
  keeps the full rate (lengths are multiples of 8). At P = 1 it needs L of 24 or more, and
  at P = 4 of 6 or more.
- Result FIFO: a request reserves an entry until its point leaves the FIFO. The entries
  must cover every slot that a unit can win during the reciprocal's 19 cycles, one in
  3, 6 or 12 cycles at P = 4, 2 and 1 (7, 4 and 2 slots), and the two end points that a
  line start takes at once. At P = 1 the four units use every slot at 24-pixel lines, so
  a unit that misses a turn while another starts never wins it back, and one more entry
  lets it run a point ahead. The FIFO therefore has 9, 6 and 5 entries. The rate bench
  (``make rate``) runs one reciprocal with its units started 5 cycles apart at the shortest
  lines (8, 16 and 24 pixels). Every unit takes exactly 2 cycles a pixel with these
  depths, and with one entry less at least one unit takes more.
- Sampler: rows v and v + 1 are in different SRAMs, and the words u div 2 and u div 2 + 1
  take the two cycles of a pixel. Port 1 of both SRAMs is busy every cycle of a burst, and
  port 0 takes only the decimator's writes.
- Seams: a corner is 128 x 128 pixels in 4 x 4 blocks, 1,024 alphas of 4 bits, 128 words.
  A unit needs at most one alpha word per beat, every 4 cycles, which its slot on port 1
  of the alpha SRAM gives.
- Output: four units at one pixel per two cycles give two pixels a cycle, one beat a cycle.
  The stream has no spare bandwidth in a full burst, so the workload runs with the sink
  always ready and other tests apply back-pressure.

Frames and seams
----------------

A unit starts at its camera's frame start and walks its lines in the order that keeps
source rows rising (rows for the front and rear regions, columns for the side ones), which
the host sets by the origin, the line order bit and the coefficients. The frame number is
taken from the block's frame counter at the unit's frame start. Every beat of a seam is
additive, and the out_arbiter marks the first seam beat of each corner in each frame
number with the clear flag. Because it compares full 16-bit frame numbers and forgets them
at reset, a skipped frame or a core reset can never add a new frame onto an old one. The
clear is correct while each camera starts frame n between the block's frame syncs n and
n + 1, which the block's own frame sync to the deserializers arranges.

A unit frame ends when its last pixel enters the sampler, and up to four of its beats can
still wait behind a stalled sink. So a seam beat that would clear its corner waits at the
head of its queue while the other unit of the corner still holds a beat of an older frame
number (its queue head, or with an empty queue the frame of its last beat, which bounds
the beats still in its sampler). The older frame always goes first, so the wait always
ends, and the beats of two frame numbers never leave interleaved for one corner. A held
head keeps its turn of the round robin and the output register loads nothing in that
cycle, so the hold stays off the request path into the beat select (with the hold on that
path, run 13's first start began its tree-stage repair at -1.458 ns there).

Chroma is carried once per beat, for the first pixel. A frame store with chroma per pixel
writes it to both pixels, for row and column pairs alike, so the seam sum is the same for
front and side units.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source
     - Sinks
   * - core_clk
     - 12.82 ns (78 MHz)
     - chip PLL, pin on the west edge at the height of S23
     - 12,486 registers, 10,645 of them behind 237 clock gates, and 18 SRAM clock pins
       (run 5 placement)
   * - cam_pclk0 .. 3
     - 13.468 ns (74.25 MHz) at most, 45 to 55% duty
     - deserializer, pin in its lane group
     - about 350 flops each
   * - apb_clk
     - 20 ns (50 MHz)
     - host MCU
     - about 150 flops

The three clock families are asynchronous to each other. Setup uncertainty is 3% of each
period rounded up to the picosecond (0.385, 0.405 and 0.6 ns, and 1.5 ns for the 50 ns
test clock), hold uncertainty 0.05 ns. The capture side uses rising PCLK edges only.

The modes are ``func`` and ``shift``. In ``shift``, core_clk is the single test clock at
20 MHz, and ``test_mode`` switches a ``clock_mux`` at the root of each cam_pclk tree and of
the apb_clk tree over to it. Scan is full, with eight chains stitched by location and a
lockup latch wherever a chain passes from one clock tree to another. No chain ends on a
synchronizer's first stage.

Resets are asserted asynchronously and released through a ``reset_sync`` in each domain,
and bypassed to the pin while ``test_mode`` is high. Where a reset's copy reaches logic that
keeps running (the far side of the host bridge, and the core side of a lane in soft reset),
it is synchronized on assertion too and acts as a synchronous clear, so that the running
side never samples flops while they clear. The host bridge uses a level request and
acknowledge for the same reason: a request that falls because its side was reset starts
nothing on the other side. The minimum lengths in the interface note count edges of
core_clk and apb_clk at their rated rates, and for a soft reset of the lane's own PCLK. The apb_clk side of core_rst_n needs two apb_clk
edges to assert and one to clear (60 ns), and the core must still be held when it does,
so 200 ns leaves a factor of three.

Floorplan
---------

The outline is a rectangle of 1.6:1 with the long side west. Utilization counts standard
cells (taps included, fill and decap excluded) and macros over the core less the PLL
keep-out, and must be 45%. With nine SRAMs of 683.1 x 416.54 um (2.561 mm2) and an
estimated 0.69 mm2 of cells after scan and repair, the core less the keep-out must hold
7.22 mm2. For a core of width W and height 1.6 W less a keep-out of (1.6 W / 5)^2, that is
1.4976 W^2 = 7.22 mm2, so W is about 2,200 um and the height about 3,520 um. The outline is
fixed at RTL freeze from the measured cell area by the same formula. Coordinates below are
in um from the south-west corner of the die at the outline of RTL freeze.

The first placement (run 2) measured 1.03 mm2 of cells with taps after scan and repair, and
the die grew to 2,350 x 3,760 um. The first routed block (run 4) measured 1.194 mm2 of
cells, which with the SRAMs makes 3.755 mm2 and 46.0% of that die. At RTL freeze the outline
is derived from that figure. The core less the keep-out must hold 3.755 / 0.45 = 8.344 mm2.
With the die's margins of 10.12 um (west and east) and 10.88 um (south and north) and a
keep-out a fifth of the die's height, a die of 2,375 x 3,800 um (9,025,000 um2) gives
8.335 mm2 and 45.0%, and the flow now uses it. The signed-off block of run 9 has 1.065 mm2
of cells (sign-off) and 44.6% utilization (own floorplan check). The flow derives every coordinate below from
the die size and the macro size, so the rows keep their order and channel heights on the
larger die. Two changes came from global routing: the write channel W0 above row 0 is
110 um high, and soft blockages keep the placer out of the A/B gaps, whose mouths
overflowed when filled with logic.

CI measures utilization on the globally placed database, by the definition above, before
the placement repair, the trees, the hold buffers, the long-net repeaters and the ECO add
their cells. Sign-off's own figure divides by the whole core and reads lower (42.0% in run
12). The floorplan check holds the routed block to 43 to 47%, and the placed block gets the
band that the growth in between allows:

- Run 2 (1.033 mm2 of cells at detailed placement) and run 4 (1.194 mm2 after routing) are
  on one die, and their RTL differs only in the SRAM deselection during shift. They grew
  by 0.161 mm2, or 1.9 points of the 8.335 mm2 of the frozen outline, with 4,729 hold
  buffers and the antenna diodes of that flow.
- Run 13 grew from 43.0% at global placement to 45.4% on the routed block and 45.5% after
  three ECO rounds (2.4 points), 0.3 points of it in the placement repair and 1.4 in the
  tree stage.

With a growth of 1.9 to 2.4 points, a globally placed block can reach the routed band only
from 43 - 2.4 = 40.6% to 47 - 1.9 = 45.1%, and CI fails one outside it. A change to the
flow that moves the growth out of that range needs the band derived again.

- PLL keep-out: 0 to 760 in x and y, a fifth of the west edge, with placement and routing
  blocked on every layer and no grid.
- Window rows, row k for camera k, north to south: row 0 with its top at about 3,680, the sampler
  channel S01 (350 um), row 1, the write channel W12 (200 um), row 2, the channel S23
  (350 um), row 3 with its bottom at about 1,114. Each row has A at x 100 to 783 and B at
  x 843 to 1,526, with a 60 um gap between them.
- Rows 0 and 2 are mirrored (MX), so their read data faces down, and rows 1 and 3 face up
  in R0. S01 holds units 0 and 1, their samplers and reciprocal pipeline 0, and S23 the same
  for units 2 and 3. The tap registers sit along the macro edges of their channel.
- Write ports face W0 (north of row 0), W12 (rows 1 and 2) and W3 (south of row 3, above the
  keep-out). Each decimator sits at the west end of its write channel, by its lane.
- Lane pins and capture flops sit on the west edge at their write channel: lane 0 near the
  north corner, lanes 1 and 2 at W12, lane 3 just above the keep-out.
- East column (x 1,526 to the east edge): the reciprocal pipelines spill east from S01 and
  S23, the output arbiter and its pins are at the centre of the east edge, and the register
  bus root with the bridge's core side is in the middle of the column. Only the apb_clk
  side of the bridge is in the north-east corner, by the APB pins.
- The alpha SRAM (R0) and its slot logic are in the south band east of the keep-out. Its
  requests and returns are pipelined across the die.
- Signals route on met1 to met4, between the macros through the channels and the A/B gap.
  The grid is met4 (vertical) and met5 (horizontal) straps with met1 rails, with a met5
  macro grid over each SRAM's met4 supply pins and supply pins on met5 at the west and east
  edges. IR drop is judged with the feed at those pins.

Placement by unit (run 5, placed database). The placer puts each unit's homography, register
file and seam logic in the east column (x 1,700 to 2,150), beside the output arbiter at the
east edge (x 2,160 to 2,240) and reciprocal pipeline 0 (x 1,560 to 1,750, y 1,000 to
1,750), with which they trade data every cycle. The samplers straddle their channel and
the column (29 to 56% of their area east of x 1,526), the lanes stay at the west end of
their write channels (4% east), and the alpha store's logic sits 1 mm north-east of its
SRAM. The south-east band and the north-west hold little, because nothing there connects
to them. The placement stands: fencing the units into S01 and S23 would stretch the
per-cycle nets to the arbiter and the reciprocal pipeline across up to 1.4 mm, and the
farthest core_clk sinks would still lie in the column by the arbiter. The long nets that
remain are split at 500 um before timing repair (Clock tree and run 6). Fences were not
tried.

Static drop. The grid is sized for about 115 mW at 1.8 V: nine SRAMs at 4.3 mW of Liberty
power plus the 4 mW each that the limits add (75 mW), and about 40 mW of logic. That is
64 mA over 7.7 mm2, or 8.3 mA/mm2 on average. A met5 strap of width w at pitch p, fed from
both ends of a core of width 2.2 mm with a sheet resistance of 0.0285 ohm, drops
8.3e-3 x p x 2.2^2 x 0.0285 / (8 w) = 1.4e-4 (p / w) volts at its centre. The grid's
1.6 um straps every 54.4 um (p / w = 34) drop about 5 mV of the 54 mV budget (3% of
1.8 V), which leaves the rest for met4, the vias and the rails. The straps south of the PLL
keep-out start at its east side and are fed from the east edge alone, so over their 1.6 mm
they drop about twice as much as a strap fed at both ends, and the met4 straps share part
of that load with the straps above the keep-out.

Sign-off judges the drop with the feed at the met5 strap ends on the west and east edges
only, as the chip feeds the block. ``make power-sources`` writes those points from the
routed database into the sign-off configuration as ``power.sources``. The feed over every
met5 pin shape along the whole strap length, used before, gave 1.6 mV (0.09%) on the routed
database of run 4 and showed little. With the edge feed, sign-off's ``ir`` check on the
routed database of run 5 (122 mW on the workload at tt) measured:

.. list-table::
   :header-rows: 1

   * - Rail
     - Feed points (west, east)
     - Worst drop
     - Worst node
   * - VDD
     - 125 (56, 69)
     - 6.73 mV (0.37%)
     - ``u_lane2.u_window.u_ram_b`` supply pin at (1184.27, 2084.47)
   * - VSS
     - 124 (55, 69)
     - 6.92 mV (0.38%)
     - ``u_alpha_store.u_ram`` supply pin at (1161.73, 551.33)

Run 4's database, with the same grid on the smaller die, gave 6.73 and 7.17 mV at the same
two SRAMs, and the signed-off block of run 9 (115.8 mW) 6.25 mV (0.35%) on VDD and 6.90 mV
(0.38%) on VSS there. Both rails stay under a seventh of the 3% limit, so the grid is unchanged. The
drop is highest over the window SRAMs in the middle of the die and at the alpha SRAM, which
sits under the straps fed from the east alone. The figures are estimates, because the SRAM
power is only Liberty's plus the 4 mW that the limits add, and they take the supply at the
edge pins as ideal. The chip grid's own drop to those pins adds to them (integration notes,
Power).

Sign-off does not judge current density, and the project has no check of its own for it.
In run 5 the highest via4 current is 2.28 mA, in the single cut where a VSS strap crosses
the west supply pin of a window SRAM (102.05, 2703.68), against the technology LEF's
average limit of 2.49 mA a cut at 90 C. The cuts on the west pins of the A column carry the
most, because they are the first path from the west feed into the SRAMs.

Clock tree
----------

The core_clk pin is on the west edge at the height of S23 (y about 1,705), clear of the lane
groups. Its sinks are 1,841 ungated registers, 10,645 registers behind 237 clock gates, and
the 18 SRAM clock pins (run 5 placement). Most of them are in the east column (x 1,500 to
2,250, y 1,000 to 2,750), and the rest lie along S01, S23, W12, W3 and the alpha slot logic.
The farthest sinks are about 2.3 mm east and 1.5 mm north of the pin, so a path to them
carries at least about 3.8 mm of routed wire.

Budget
~~~~~~

At ss, by the kit's Liberty with 0.4 ns of input slew and a lumped load, clkinv_16 takes
0.13 ns unloaded and about 0.8 ns more per pF, and reaches 0.45 ns of output slew (falling)
at about 0.41 pF. clkbuf_16 takes 0.33 to 0.39 ns unloaded and about 1.0 ns more per pF,
and reaches 0.45 ns (rising) at about 0.29 pF. A stage that carries 1 mm of met3 or met4
(about 0.2 pF) and its next input therefore costs about 0.36 ns as clkinv_16 and about
0.57 ns as clkbuf_16. The 3.8 mm of wire to the farthest sinks take four such stages, so
the wire alone takes about 1.5 ns on inverters and about 2.3 ns on buffers, and the pin
cell, the balancing and the gate at the leaf share what is left of 3.5 ns. Hence the
levels that carry long wire are inverters, the levels that fan out near the sinks are
buffers with a small input, and the gate itself is the leaf.

The table gives each level of the path to the latest sink at the tree stage of run 11
(placement estimates, ss) and on the extracted routed block of run 11 (ss). A stage's time
runs from its input to the next level's input, its wire included.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cell
     - Net (pF)
     - Tree stage (ns)
     - Extracted (ns)
   * - port to pin inverter input
     - the SDC's buf_4 driving cell
     - 0.051
     - 0.182
     - 0.171
   * - pin inverter, trunk
     - clkinv_16
     - 0.386
     - 0.415
     - 0.315 (0.281 pF)
   * - tap
     - clkinv_16
     - 0.224
     - 0.445
     - 0.448 (0.350 pF)
   * - spine
     - clkinv_16
     - 0.290
     - 0.407
     - 0.531 (0.268 pF)
   * - arm
     - clkinv_16
     - 0.350
     - 0.442
     - 0.437 (0.359 pF)
   * - zone
     - clkbuf_16
     - 0.344
     - 0.737
     - 0.789 (0.392 pF)
   * - distribution
     - clkbuf_16
     - 0.230
     - 0.686
     - 0.728 (0.219 pF)
   * - leaf: a clone of the gate
     - sdlclkp_4
     - 0.029
     - 0.518
     - 0.546 (0.031 pF)
   * - total
     - 
     - 
     - 3.833
     - 3.965

The sink is ``u_unit2.u_homography.point_ok``, the latest sink whose path has no balancing
cell; the extracted column reads the same sink. The zone and distribution stages take the
most, 0.74 and 0.69 ns: clkbuf_16 is slower than clkinv_16 at the same load, and the zone
net came out at 0.344 pF on the flow's estimate against 0.299 pF on the script's. At the
tree stage the latest sink of all is a coefficient register of unit 0 at 3.928 ns, whose path
carries two balancing cells (0.64 ns). One pass from the top puts delay on a zone for the
zone's latest sink, then on a leaf below it for an earlier sink, and the two add up past the
target by 0.07 ns.

On run 11's routed block, extracted by OpenRCX at ss before the ECO, that sink reads 3.965
ns against 3.833 ns at the tree stage, and the whole tree 4.058 ns of insertion and 0.905 ns
of skew against 3.928 and 0.299 ns (``scripts/clock_report.tcl``; at ff 1.532 and 0.307 ns).
The nets do not keep their estimates. Against the flow's estimate, the trunk, a straight
route along S23, extracts at 0.73 (0.281 against 0.386 pF), a tap net that runs north or
south across SRAM rows at up to 1.56 times (0.350 against 0.224 pF), and the zone net on
the path above at 1.14 times (0.392 against 0.344 pF). On that extraction 54 input pins of
the core tree are over the 0.5 ns limit at ss, on zone nets, the antenna diodes on them and
one diode of an arm net (0.503 ns), and the worst zone pin reaches 0.62 ns. Sign-off finds
59 such pins on the final block (57 on zone nets, 2 on an arm net). Balancing
on placement estimates therefore does not hold on the routed block, and a tree whose nets
meet the limit after routing needs caps set against these ratios, not against the estimate.

On run 12's routed block, with the tree of release 1.1 below, extracted in the same way,
the tree reads 4.235 ns of insertion and 1.081 ns of skew at ss against 3.968 and 0.425 ns
at the tree stage (at ff 1.596 and 0.400 ns). The latest sink,
``u_unit0.u_homography.g_result[3].entry_u[10]``, reads 4.235 ns against 3.921 ns, and one
net takes the gap. Global routing took ``core_clk_spine2_net`` 600 um east round the busy
east column and back, partly on met2, although the clock nets' layer range is met3 to met4:
1,672 um of wire for 945 um of half perimeter, 0.414 pF against 0.275 pF on the flow's
estimate. Its stage took 0.570 ns against 0.415 ns, and the arm below its far end, with
0.550 ns of input slew, 0.599 ns against 0.356 ns. That pin is the one core tree pin over
the slew limit on this extraction, and the branch carries a 0.62 ns balancing cell laid in
for its estimate.

.. list-table::
   :header-rows: 1

   * - Stage to the latest sink, run 12
     - Tree stage (ns)
     - Extracted (ns)
   * - port to pin inverter input
     - 0.195
     - 0.184
   * - pin inverter, trunk
     - 0.394
     - 0.298
   * - tap
     - 0.468
     - 0.407
   * - spine (``core_clk_spine2``)
     - 0.415
     - 0.570
   * - arm (``core_clk_arm9``)
     - 0.356
     - 0.599
   * - balancing cell (clkdlybuf4s25_2)
     - 0.610
     - 0.619
   * - zone
     - 0.392
     - 0.414
   * - distribution
     - 0.464
     - 0.481
   * - balancing cell (clkbuf_2)
     - 0.282
     - 0.302
   * - leaf: a clone of the gate
     - 0.345
     - 0.361
   * - total
     - 3.921
     - 4.235

Structure
~~~~~~~~~

The tree that the flow builds falls short: the routed block of run 4 had 7.7 ns of
insertion and 2.4 ns of skew at ss. We therefore build the core_clk tree in
``clock_tree.tcl``, from the registers up, and the tree builder builds only the camera and
host trees. Every core_clk sink sits below the same chain of seven cells, four of them
inverters, so that each sink sees the pin's own edge:

.. list-table::
   :header-rows: 1

   * - Level
     - Cell
     - Groups
     - Net cap (wire factor)
     - Run 11 (release 1.0 caps)
     - Run 12
   * - pin
     - clkinv_16, 20 um inside the pin
     - drives the taps over a trunk east along S23
     - 0.40 pF (0.75): the trunk ends where its net reaches it, and a tap east of that end
       moves west to it
     - 3 taps, trunk to 1,309 um, 0.400 pF (factor 1)
     - 5 taps, trunk to 1,232 um, 0.400 pF
   * - tap
     - clkinv_16, on the trunk at its spines' x
     - k-means of the spines; then wire sharing with the spines
     - 0.30 pF (1) for the groups; 0.40 pF (1.4) once on the trunk
     - 3 cells, up to 0.377 pF once on the trunk
     - 5 cells, up to 0.696 pF once on the trunk, 0.395 pF after sharing, and one
       repeater (0.259 and 0.289 pF)
   * - spine
     - clkinv_16
     - k-means of the arms; then wire sharing with the arms
     - 0.45 pF (1) for the groups; 0.40 pF (1.3) after sharing
     - 4 cells, up to 0.300 pF
     - 6 cells, up to 0.395 pF after sharing
   * - arm
     - clkinv_16
     - k-means of the zones
     - 0.40 pF (1.3)
     - 7 cells, up to 0.383 pF (0.40 pF, factor 1)
     - 11 cells, up to 0.360 pF
   * - zone
     - clkbuf_16
     - bisection of the distribution buffers within one channel
     - 0.27 pF (1.35)
     - 31 cells, up to 0.299 pF (0.30 pF, factor 1)
     - 42 cells, up to 0.270 pF
   * - distribution
     - clkbuf_16
     - bisection of the leaves
     - 0.24 pF (1)
     - 174 cells, up to 0.229 pF
     - 174 cells, up to 0.229 pF
   * - leaf
     - the clock gate (sdlclkp) or a clone of it; clkbuf_8 for ungated registers and SRAM
       clock pins
     - bisection of the registers, split by channel below 500 um
     - 0.04 pF (1) and 100 um each way
     - 2,708 leaves
     - 2,708 leaves

Each cell stands at the centroid of its group. Groups are made until the group's estimated
net fits the level's cap. The estimate is the net's pins and its wire at 0.215 fF/um (the
flow's placement figure for met3), times the level's wire factor. The wire is the larger of
the half perimeter and the usual Steiner estimate, plus the detour round SRAMs: a net that
crosses an SRAM row from below to above with no free column in its span goes to the nearest
free column and back, and a net inside a row's band across one of its SRAMs goes round the
nearer end of the row. A level's factor is the largest ratio of extracted to estimated wire
on that level's nets of run 11 (zones 1.36, arms 1.28, spines 1.06, taps 1.37, with the
detour; taps 1.66 and spines 1.35 without it), so that a cap stands for the extracted net
and each clock pin meets the slew limit by construction. Release 1.0's caps had no factor
and no detour, and run 11's zone nets, capped at 0.30 pF, extracted at up to 0.383 pF, where
clkbuf_16 reached 0.60 ns, and its arm nets, capped at 0.40 pF, at up to 0.457 pF and
0.50 ns. The zone cap is now 0.27 pF with a factor of 1.35, and the arm cap 0.40 pF with
1.3. The trunk, one straight met3 route, extracted at 0.58 of its estimated wire, so it
takes 0.75. Run 11 tried lower caps without factors on the zones (0.25 pF) and on the arms
and spines (0.36 pF); they made more cells on every level above, up to eight taps and
0.73 pF on a trunk that had no factor (run 11, tree attempts).

Bisection cuts at the median of the longer side. Groups of 500 um or less are first split
by channel (the band between two SRAM rows, each gap of a row west of, between or east of
its SRAMs, or the east column), since a short net across an SRAM row finds no free track
at the macro's edge (run 6). A zone never spans two channels, whatever its size: run 11's
zone21 net joined the top band, the west gap of lane 0's row and the band below it round
an SRAM, routed on 1,039 um of met1 and 512 um of met2, and reached 0.622 ns with 0.313 pF. K-means serves the upper levels, where a bisection by count pairs cells that lie far apart;
it takes the smallest number of groups whose nets all fit, seeded with the farthest points.

Once the taps stand on the trunk, the wire is shared down the tree. A tap whose net is over
0.40 pF (factor 1.4) pulls its farthest spine toward itself, 25 um at a time, as long as
the spine's own net stays within 0.40 pF (factor 1.3); then its next farthest. The spines
do the same with their arms. A lone cluster far from the trunk hangs below a chain of cells
with one load each, and without sharing all of them stood at the cluster, so the whole
distance fell on the tap net: 1,963 um up the west gap of lane 0's row to one zone, 0.460 pF
estimated (attempt V1 on run 11's placement). Zones do not move, so that they stay in their
channels. A tap or spine whose net is still over its cap gets a clkbuf_16 repeater halfway
between it and its loads' centroid, moved out of any SRAM, which takes all its loads: in
attempt V4 a tap drove one spine 1,214 um north across two SRAM rows, 0.539 pF on the
detour estimate, and the spine could come no closer without going over its own cap. The
repeater keeps the inversion count, and balancing sees it as part of its branch.

A clock gate whose registers spread over more than one leaf is cloned: each clone is an
sdlclkp of the same size with the same enable, test enable and clock, stands at its own
cluster of at most 0.04 pF and drives it directly, so no branch or leaf buffer follows a
gate. The first cluster keeps the gate. On run 11 the 237 gates have 2,030 clones, and
the ungated registers and SRAM clock pins 441 clkbuf_8 leaves. The SRAM clock
pins hang on leaves like registers, so no macro tree of their own pulls them early. Clock
nets are routed on met3 and met4 (the flow's lowest clock layer is met3), whose sheet
resistance is under half of met1's and met2's.

The sinks of core_clk hang on an undriven net until ``clock.tcl`` builds the tree after the
tree builder, because the tree builder's long-wire repair takes every clock net it finds
and put 185 buffers on the unbuilt core_clk net, and the flow's inverter repair after the
tree builder would take the trunk's inverters apart. The pin meanwhile drives only the
clkbuf_8 that feeds the five test muxes, which take core_clk in shift mode only.

Balancing
~~~~~~~~~

Balancing goes top-down in one pass, with propagated slews from a full estimate of the
built tree. A cell below the pin inverter whose latest sink is more than 0.05 ns early
against the latest sink of the whole tree gets one delay cell in front of its input
(clkbuf_2 or clkdlybuf4s15, 18, 25 or 50, size 2), the size that brings its latest sink
closest without passing the tree's latest; a delay cell drives one input only, so its own
slew stays small. The latest branch gets none. All cells of a level are tried at once for
each size, because a new cell or a swap drops the estimated wire of the nets that it
touches until the next full estimate, and what a level leaves is taken by the level below.
Balancing runs at ss only; skew at ff is read, not balanced.

On run 12 balancing put in 1,266 delay cells: 3 in front of taps, 2 of arms, 20 of zones,
53 of distribution buffers and 1,188 of leaves. The tree stage reads 3.968 ns of insertion
and 0.425 ns of skew at ss, and 1.648 and 0.255 ns at ff (``scripts/clock_report.tcl`` on
placement estimates; run 11: 3.928 and 0.299 ns, 1.625 and 0.160 ns). The repeater's branch
is the latest at the tree stage: V4, the same tree without it, read 3.738 and 0.474 ns.

Balancing counts a leaf that clocks an SRAM 0.2 ns later than it is, so that SRAM clock
pins come about 0.2 ns early, within the 0.7 ns skew target, which counts them. In run 11,
where they were treated like registers, the alpha SRAM's branch took two delay cells (0.92 ns
at ss), which moved its falling launch edge late on the half-cycle read path, and sign-off
found that read 0.018 ns short of setup at ss (``func``, ``u_alpha_store.reg_rdata[14]``),
while every path into an SRAM had at least 4.3 ns of setup slack (run 11, ss, extracted).
The offset counts against the tree's latest sink, so if an SRAM leaf were the latest
branch, balancing would pad every other branch 0.2 ns past the latest real sink.

A gate is clocked one leaf stage ahead of its registers, and its enable reaches every clone
of its gate (up to 63 cells for one gate). With the flow's SDC, which leaves scan enable
free, enable paths into the GATE pins of cloned gates miss setup by up to 0.34 ns (run 11);
with sign-off's ``func`` SDC, which holds scan enable low, every such path meets setup, so
the misses lie on paths that only a free scan enable opens. Which paths those are was not
traced.

Camera and host trees
~~~~~~~~~~~~~~~~~~~~~

Each cam_pclk tree is built by the tree builder from the lane's clock mux and stays local
to its lane, so its insertion stays under 3.0 ns. Its leaves take at most 20 sinks, because
leaves of 31 sinks reached 0.17 ns of clock slew at tt on lane 1 (run 6). The tree builder
hangs a register that stands apart from the rest of its clock straight on an upper net of
the tree (the vsync capture flops of lanes 0 and 3 in run 6), so after the tree is built
each such register gets a clkbuf_4 leaf of its own beside it. A camera or host tree net
whose estimated slew is over 0.35 ns at ss gets its driver made clkbuf_16, or, if it is
one, a twin at the centroid of the farther half of its loads; passes repeat on the new
estimate until no net is over. In run 11 one pass at 0.38 ns put a twin beside its driver
with loads on both sides of lane 3's SRAM row, and that net extracted at 0.555 ns. The
placer puts each lane's clock mux by its lane (lane 3's about 625 um from its pin), and the
tree stage can move it: lane 0's mux lay 150 um from its pin when the ports were checked
in run 11, and 700 um away after the tree stage, with 0.555 ns on the port net. So every
camera and host clock port gets a clkbuf_16 20 um inside its pin; on lane 3 it adds about
0.37 ns to the insertion.

The test muxes at the roots of the camera and host trees stand by their lanes and the host
logic, not beside the core_clk pin. In shift mode core_clk reaches them from the pin's
test buffer through the repeaters that the tree builder's long-wire repair puts on that
net, and every driver on that path is then made clkbuf_16: the estimate misses the detours
round the SRAMs: a buf_12 there drove 609 um to lane 3's mux at 0.501 ns extracted in run
11, and the same net reads 0.246 ns on the estimate (attempt V3, on run 11's placement). Those nets are then held to 0.35 ns like the camera
trees.

Scan stitching puts a lockup latch (dlxtn, transparent while the launching clock is low)
between the two flops that it joins wherever a chain passes from one functional clock tree
to another, clocked by the launching flop's clock. The latches are moved beside the flop
that drives them before the trees are built, because a latch far from the other sinks of
its clock got a short branch of its own, and lanes 0 and 2 missed their 0.5 ns skew by up
to 0.32 ns in run 4.

Hold
~~~~

Hold buffers by class (``scripts/hold_buffers.tcl``):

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

The extracted block before the ECO read +0.109 ns of hold at ff in run 12 (run 11 +0.077,
run 9 +0.080 ns), with the same 0.15 ns margin at the tree stage and at global routing. A
lower margin would leave more misses for the ECO to repair on the routed block, so it stays
at 0.15 ns. The hold repair uses whole delay cells, and a dlygate4sd3_1 is worth about
1.16 ns at ss: in run 12 one of lane 3's camera inputs took two where the others took one,
and the lane's capture spread reached 1.317 ns at ss (runs, run 12).

ECO
~~~

The ECO stage leaves the clock trees alone, with one exception. It never resizes, twins or
buffers a clock net with more than one load, and such a pin over its slew limit is reported
and left to the tree stage, where the fix goes and the run is redone from there. A clock net
with one load gets clkbuf_16 repeaters along its routed wire, one each 1,200 um, as a signal
net gets buf_8 repeaters. In run 13 two such nets missed 0.5 ns at ss after three rounds: the
tap net to spine 1 (2,042 um of wire for 1,179 um between its pins) and lane 3's PCLK into
its test clock mux. A net counts as a clock net by its signal type, by the clocks that the
timer finds on its driver or by a register clock pin among its loads. A clock cell as its
driver is no sign of a clock, since synthesis uses clkinv and clkbuf cells in logic.

The ECO also repairs setup in ``func``, where sign-off judges it, with test_mode and scan_en
at 0. The flow SDC leaves both free and then times clock gate enables that ``func`` holds
constant (run 13: -1.1 ns there, over +0.5 ns in ``func``). Each path under 0.3 ns of setup
slack is read for chains of two or more buffers, each driving only the next. The placement
repair, the long-net repeaters of global routing and the ECO's own splits each buffer the
same long nets, so a chain can hold a buffer every 150 um. A buffer costs about 0.25 ns at
ss, and 500 um of met3 or met4 adds only a few picoseconds of RC, so the chain is removed and
buf_12 repeaters go about 550 um apart on an L from its driver to its loads (or on the
removed buffers' places where both Ls cross a macro). In run 13 unit 1's seam select to its
weight register ran through 28 buffers, 9.3 ns of its 12.3 ns of data, and missed setup by
0.70 ns after three rounds. A trial on that block rebuilt 16 chains with 53 repeaters, and
setup on placement estimates went from -0.27 to +0.07 ns.

The chain rebuild has two faults (runs, run 13): its Ls stack long nets in one column, and
where both Ls cross a macro it puts the repeaters on the removed buffers' places with none by
the driver. A last ECO stage (``flow/bev_compositor/eco_last.tcl``, ``make eco_last``) follows
the rounds with one round of named repairs on their result, each rule taking every net of its
kind:

- a run of buffers on a path under 0.1 ns of setup slack in ``func``, the repeaters of earlier
  rounds included, is rebuilt with buf_12 repeaters 500 um apart on the shortest route that
  crosses no macro: either L, or a three-leg detour past a side of a macro; a macro output
  starts the route just outside the macro edge;
- an SRAM output that drives more than 150 um of routed wire gets a buf_8 outside the macro
  edge at the pin;
- a pin with an antenna fault gets a buf_2 beside it that drives only that pin;
- a clock net whose register clock pins read over 0.14 ns at tt (nominal extraction, in a
  session of its own) gets a clkbuf_8 beside its driver;
- in a lane whose capture spreads over 0.70 ns at ss (slow corner alone, as the lane report
  reads it), each bit more than 0.60 ns under the lane's latest gets a dlygate4sd1_1 (about
  0.36 ns at ss, 0.12 ns at ff) beside its capture flop.

It then repairs hold to 0.03 ns, legalizes only the new cells, routes their nets, repairs
antennas and fills.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - How it closes
   * - core cycle at ss
     - 12.82 ns less 0.385 uncertainty and 5% derate, about 11.8 ns of logic; a clock
       gate's enable path has about 0.5 ns less, because the gate is the leaf and is
       clocked one leaf stage ahead of its registers
     - scan flops cost about 0.18 ns a path
   * - SRAM read to first register
     - 6.41 ns half cycle less 0.58 clock-to-dout (0.53 typical, 10% derate), 0.385 and
       setup, about 5.3 ns for wire and skew
     - register at the macro edge, no logic in between
   * - numerator accumulator
     - one cycle, a 32-bit add and select
     - a prefix adder from synthesis, never a ripple chain
   * - reciprocal
     - 3-cycle initiation interval, fixed latency
     - shared multipliers, one Newton step a stage, wide products over two stages
   * - camera capture
     - data minus PCLK arrival at the capture flops between about -1.1 and +1.5 ns, spread
       within 0.8 ns per lane at ss and ff
     - input flops next to the pins, small local tree
   * - pin to readable row
     - two PCLK cycles plus six core cycles, 11 core cycles (141 ns) at most at 74.25 MHz
     - stage count in the interface note (Residency), asserted by the testbench at 141 ns
       with PCLK at 74.25 MHz
   * - skew
     - core 0.7 ns with SRAM clock pins, PCLK 0.5 ns per domain, at ss and ff; the
       registers at each clock's ports within 0.5 ns of their mean arrival
     - project scripts and sign-off measure
   * - insertion delay
     - latest arrival of the clock at a sink, from the pin: core 3.5 ns, PCLK 3.0 ns at ss
     - project scripts measure
   * - clock slew
     - 0.5 ns on every pin at ss (the SDC's limit), 150 ps on register clock pins at tt
     - a cap on every tree level's net (Clock tree); leaf nets of at most 0.04 pF
   * - static IR drop
     - 3% per rail (54 mV) with 4 mW per SRAM on top of its Liberty power
     - strap pitch from the drop
   * - throughput
     - every unit at one pixel per two cycles
     - testbench prints ``FIGURE unit_cycles_per_pixel``

The camera window follows from the pin timing. Data is valid from 2.2 ns before to 1.2 ns
after the PCLK edge, so with d the data arrival minus the clock arrival at a capture flop,
setup needs d below 2.2 less setup (0.1 ns) and the 0.405 ns uncertainty, and hold needs
d above the hold time (about 0.05 ns) plus 0.05 ns less 1.2 ns.

Hazards
-------

- The SRAM Liberty sets a 0.04 ns transition limit on its inputs that no cell meets. The
  flow repairs against a run-time copy without it, and the pins are listed as macro pins
  held to the SDC's own limit.
- The SRAM LEF has no antenna values, so its input pins get them in a run-time copy of the
  LEF.
- Synthesis must not merge equal registers across lanes or units, because they sit
  millimetres apart.
- The kit ships a typical Liberty only for the SRAM, so every SRAM figure in timing and
  power is an estimate, timed with a 10% derate.
