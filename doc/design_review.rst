Design review
=============

The plan was reviewed before design work in three passes that had only the requirements,
the plan and the limits, each looking for one kind of fault: ordinary operation, limits and
mode changes, and the budgets. A second reading of the plan and the requirements later
added four cases (rows 12 to 15). The hand-built core clock tree was reviewed once more
from the requirements and the specification alone, working the farthest sink, a gate and
its registers, an SRAM clock pin and a port register through the tree (rows 16 to 27). The
tree of release 1.1 was reviewed once more from the requirements and its new Clock tree
section alone, working the latest sink, a cloned gate with its registers and its enable
path, an SRAM clock pin, a core_clk port register, the test muxes in shift mode, and hold
between a near and a far subtree at ff (rows 28 to 40). The rules added after run 11 (wire
factors and the detour estimate, zones within one channel, wire sharing and repeaters, SRAM
pins early, a buffer at every camera clock port, camera and shift-path nets mended in
passes) were reviewed once more from the requirements and the Clock tree section alone,
with the same cases and a lone far cluster, a zone in a narrow channel and a camera port
(rows 41 to 51). Each row gives the failing case as it was shown, its severity, the fix now
in the specification, and the test or run that covers it as of release 1.1, whose runs 11
and 12 are whole runs from a clean checkout. A run
named ``test=NAME`` is a run of the top-level testbench.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - A line of L pixels needs L / S + 1 exact points. With fixed slots of one request
       every 4 cycles, L = 256 and P = 2 take 520 cycles a line, 2.03 cycles a pixel.
     - high
     - The reciprocal takes one request every 3 cycles, round robin from queues of up to
       three per unit, and the accumulators run ahead into the next line. Demand is
       1/4 + 2 / (P L) against 1/3 (specification, Rates).
     - ``test=workload`` prints ``FIGURE unit_cycles_per_pixel``, held to at most 2.0 by the
       limits
   * - 2
     - After one write, a core reset alone cleared only the core side of the toggle
       handshake, so the core saw a new request and repeated the held write, and the next
       access completed at once with stale data.
     - high
     - A copy of core_rst_n in the apb_clk domain clears the request side and its held
       address and data, and APB accesses get PSLVERR until it is released. The handshake
       is a level request and acknowledge (row 14).
     - ``test=resets``: a write, a core reset alone, an access in the first APB cycle
       after release, then one 6 cycles later
   * - 3
     - u = 319.5 read word 160, in the next slot. v = 799.5 waited for row 800, which never
       comes. A span from W = -0.5 to W = 3.5 interpolated a wrong coordinate.
     - high
     - A +1 tap past column 319 or row 799 is clamped to that edge, and every pixel of a
       span with W <= 0 at either end is a fill pixel (interface, Sampling and Projection).
     - ``test=edges``: last column and row, horizon spans and outside pixels against the
       model
   * - 4
     - The two units of a corner reach one block at unrelated times, so an alpha change
       between them sums two weights past 16/16 (235 from both cameras gave 381).
     - medium
     - An alpha write is taken only while both units of its corner have active enable 0,
       and is refused with PSLVERR otherwise.
     - ``test=seams``: a write refused while a unit of its corner runs (map unchanged);
       ``test=registers``: refused, then taken once both are disabled
   * - 5
     - Nine coefficient writes take about 1.6 us, and a frame start in between gives a unit
       a mixed matrix for a whole frame.
     - medium
     - Each unit has programmed and active copies. A commit bit loads the active copy at
       the next frame start and clears when taken.
     - ``test=edges``: commits swept across a frame start in steps, each frame checked
       against the old or the new copy whole
   * - 6
     - The beats carried no frame marker, so a writer could not tell when to clear a seam,
       and a clear between two units' first beats lost one camera's half of the blend.
     - medium
     - Replaced by row 12: each seam beat carries a clear flag, set on the first seam beat
       of its corner in each frame number.
     - ``test=seams`` at the largest allowed camera offset, with the testbench as the
       writer
   * - 7
     - A PCLK that stops mid-row leaves the row never complete and the unit stalled for
       good. A line of 1,272 pixels never completes its row.
     - medium
     - A row closes at the end of HSYNC or at word 159. Short lines are padded with the
       fill value and long ones cut, both counted. A lane soft reset ends its unit's frame
       and clears its queue. A unit frame still running at the next frame sync is ended,
       counted and reported by irq.
     - ``test=edges``: short, long, full and stopped lines and lane soft resets in
       mid-frame; ``test=registers``: overrun at the frame sync
   * - 8
     - The plan allowed only P = 1, 2 and 4, but the requirements accept one to four, and
       P = 3 closes the rates.
     - medium
     - P = 1, 2 and 4 use fixed groups of 4 / P units. P = 3 needs one request pool and a
       constant 1/3 step, and is built only if the counts put it nearest the planned size.
     - run record of the first synthesis, with the counts at P = 1, 2 and 4
   * - 9
     - The unit table summed to 56,100 cells, not 39,000, and the outline came out at
       48.8% utilization.
     - high
     - The units were estimated again and the outline derived from the estimate
       (specification, Floorplan). It is derived again at RTL freeze from the measured
       cell area.
     - run record of the first synthesis; the outline at RTL freeze
   * - 10
     - The size bar of 76,000 cells lets the netlist hold 114,000 cells, and the 4 mW per
       SRAM comes on top of the Liberty's own power.
     - high, not changed
     - The bar guards against runaway synthesis at twice the estimate. The planned size is
       held by setting P from the measured counts. The added SRAM power makes the drop
       check stricter, never easier.
     - run record of the first synthesis; README target table
   * - 11
     - From a core_clk pin beside the keep-out, the farthest core sinks are 4.8 mm away,
       and 2.2 ns of wire with 1.7 ns of cells give 3.9 ns of insertion, over 3.5 ns.
     - medium
     - The core_clk pin is at the height of S23 on the west edge, and the register bus root
       with the bridge's core side is in the middle of the east column, so the farthest
       sink is about 3.8 mm away.
     - the project's clock report on the routed database of run 4: insertion 7.664 ns and
       skew 2.438 ns at ss, 2.773 and 0.857 ns at ff, both over their limits and listed as
       open in ``signoff/pending``. The trunk of run 4 took 1.6 ns off the insertion at ss,
       and the gated branches set the rest (run record 4)
   * - 12
     - With a one-bit frame parity, a unit disabled for frame 11 and enabled again for
       frame 12 writes a seam with the parity of frame 10, so the writer adds frame 12
       onto frame 10 and a luma of 200 becomes about 400. A core reset restarts the
       counter with the same effect.
     - high
     - The parity is replaced by an explicit clear flag, set after arbitration on each
       corner's first seam beat of every frame, found by comparing full 16-bit frame
       numbers. The kept numbers are invalid after reset.
     - ``test=seams`` and ``test=resets``: the clear flag of every seam beat against the
       testbench's own frame numbers per corner, forgotten at each core reset. In
       ``test=seams`` both units of corner 0 are disabled for one frame, at its frame sync,
       while the host rewrites that corner's map, and are enabled again for the next, so
       the corner's first seam beat after the gap must carry the clear.
   * - 13
     - Two full-colour pixels, six flags and a 16-bit address need 70 bits, so a pair must
       share chroma. Undefined sharing gives 192 instead of 128 for a side unit's column
       pair in a 4:2:2 store.
     - medium
     - The beat layout has one Cb and Cr per pair, of its first pixel, and the writer
       writes them to both addressed pixels, for row and column pairs alike (interface,
       Output stream).
     - ``test=seams`` and ``test=workload``, beats checked field by field against the
       model
   * - 14
     - A reset of one side, asserted asynchronously, clears the flops that the running
       side samples, each after its own delay, so the register bus could take a live
       strobe with a partly cleared address.
     - high
     - Where the receiving logic keeps running, the reset's copy is synchronized on
       assertion too and acts as a synchronous clear. The bridge uses a level request and
       acknowledge, so a request that falls in a reset starts nothing.
     - ``test=edges``: apb_rst_n swept over each cycle of an APB write; ``test=resets``:
       200 ns resets alone and together swept over an APB write and a FIFO transfer;
       ``test=reset_random``: random start states
   * - 15
     - A unit whose camera has stopped never sees a frame start, so its committed disable is
       never taken and every alpha write to its corners is refused until core_rst_n.
     - medium
     - A committed disable also takes effect at the block's frame sync, after any running
       unit frame has been ended, and its commit bit clears then.
     - ``test=registers``: a stopped camera, a committed disable taken at the frame sync,
       and an alpha write to its corners taken after it

   * - 16
     - The farthest sink (north-east, near reciprocal pipeline 0) sits below seven cells
       that cost about 2.0 ns even unloaded. The arms stand at the A/B gap, about 1 mm west
       of most sinks, so the arm and first-level nets carry 1.2 to 1.6 mm of wire, and the
       chain comes to 3.8 to 4.4 ns at ss against 3.5.
     - high
     - Partly open. Release 1.1's tree runs an inverter trunk east along S23 to 1,309 um,
       with three tap inverters on it, and spines and arms of clkinv_16 at the centroids of
       their loads, every level's net capped (specification, Clock tree). The latest sink
       without balancing cells reads 3.833 ns at run 11's tree stage, so insertion stays over
       3.5 ns.
     - Own clock report on runs 6 to 9 and 11 (``runs/r11_clean_run.rst``), ``signoff/pending``
   * - 17
     - At 8 fF every clock buffer from clkbuf_1 to clkbuf_16 takes 0.26 to 0.29 ns at ss, so
       sizing cannot slow a light subtree. A 16-register gate arrives 0.37 to 0.48 ns before
       a 330-register gate under the same second-level buffer, and an SRAM clock pin alone
       on its leaf 0.65 to 0.74 ns early.
     - high
     - Done in release 1.1: balancing puts one delay cell (clkbuf_2 or clkdlybuf4s15 to 50)
       in front of an early cell, top-down (1,206 cells on run 11), and skew reads 0.299 ns
       at ss at the tree stage.
     - Own clock report on runs 6 to 9 and 11
   * - 18
     - The count and span limits allow nets over the 0.5 ns slew limit at ss: an arm with
       two first-level buffers 1.6 mm out carries 0.41 to 0.50 pF, a branch with 12 leaves
       over 500 um 0.31 to 0.41 pF, and a full leaf reaches 0.162 ns at tt against 150 ps.
     - medium
     - Partly open. Sign-off on run 6 found the arms at up to 0.83 ns at ss, with up to 25
       antenna diodes on one arm's net. Run 7's ECO gave an arm over 0.45 ns a twin
       beside it and made a smaller branch clkbuf_16, which left the arms at 0.60 to 0.87
       ns. Run 8's ECO removes an arm's diodes and puts a clkbuf_16 on its routed wire; at
       its sign-off one clock net is still over the limit (a twin's net in unit 3's
       sampler, two leaf inputs at up to 0.56 ns), and the added stages took the core
       insertion from 4.634 to 5.742 ns at ss. The next tree limits each level by net
       capacitance (0.30 pF for clkbuf_16, 0.12 pF for a leaf) and splits a heavier group,
       so that the ECO need not touch it. Leaves pass 150 ps at tt on runs 6 to 9. Run 9's
       ECO ran until the extracted block was clean and passed sign-off's ``electrical``,
       with the core insertion at 5.857 ns at ss.
       Release 1.1 caps every level by net capacitance and its ECO leaves clock nets
       alone (row 28).
     - Sign-off ``electrical`` and ``clocks`` on runs 6 to 9 and 11
   * - 19
     - One clkbuf_8 cannot drive the five test muxes if they sit at the lane pins and in the
       north-east corner (about 5 mm of wire, 0.8 to 1.1 pF) in shift mode.
     - none
     - The muxes sit beside the core_clk pin, and their feed is 0.046 pF with 0.14 ns of
       slew at ss in shift mode. The specification now says where they are.
     - Run 6 tree database, shift mode at ss; sign-off ``slack`` in ``shift`` on runs 7 to 9
   * - 20
     - The 90th-percentile target leaves the slowest tenth of each level late by an amount
       that nothing bounds, while the farthest subtree still sets the insertion.
     - medium
     - Done in release 1.1: every level's groups are split to its cap, and balancing targets
       the latest sink of the whole tree.
     - Own clock report on runs 6 to 9 and 11
   * - 21
     - Nothing keeps the core_clk port registers within 0.5 ns of their mean. The out_data
       slice at the east edge lies in a far subtree, and a lone port register near its pin
       gets a light, early leaf.
     - medium
     - The rule is written in the Budgets table. On run 6 the port registers stay within
       their bound at every corner in both modes (sign-off's port items of ``clocks``
       pass), so they are not grouped.
     - Sign-off ``clocks`` on runs 6 to 9
   * - 22
     - Sizing from the leaves up fixes each level before the level above changes its input
       slew, and a cell's delay grows by about 0.4 ns per ns of input slew, so the sized
       tree can drift by up to about 0.17 ns a resized stage.
     - low
     - Partly open. Release 1.1 balances in one pass from the top, with slews propagated
       from a full estimate after each level, and no sizing. Delay on a zone and on a leaf
       below it can add up past the target (0.07 ns on run 11's tree stage).
     - Own clock report on runs 6 to 9 and 11
   * - 23
     - With about 1.3 ns of PCLK insertion at ss and 0.05 to 0.1 ns from pin to D, the data
       minus clock arrival at a capture flop could fall below the -1.1 ns hold bound.
     - medium
     - None in the tree. The capture flops' hold is timed by sign-off from the pin with the
       interface's window, and the lane report measures the spread.
     - Lane report and sign-off ``slack`` (hold) on runs 6 to 9
   * - 24
     - The clkbuf_4 stand-in is about 60 ps faster than sdlclkp_4 at ss and even at ff, and
       the specification named it both as clkbuf_4 and as sized.
     - low
     - The stand-in starts as clkbuf_4 and is sized like every other buffer; the
       specification now says so.
     - Own clock report on runs 6 to 9 and 11
   * - 25
     - A gate is clocked a branch and a leaf ahead of its registers, about 1 ns at ss, so
       its enable path has about 10.8 ns, not the 11.8 ns of the budget.
     - low
     - Written into the core cycle row of the Budgets table. Setup is timed by sign-off.
     - Sign-off ``slack`` on runs 6 to 9
   * - 26
     - The lockup latches' clock and polarity were not stated, and the shift paths' hold
       buffers were not mentioned.
     - low
     - The specification now names dlxtn on the launching flop's clock and gives the hold
       buffers by class from the tree stage of run 6.
     - Scan flush of the final netlist (own check ``scan_shift``) on runs 7 to 9
   * - 27
     - The core_clk sink count (about 9,000 against 12,486), the pin height, the meaning of
       "within", the sizing sets, how insertion is measured, and the 0.5 ns clock slew,
       150 ps at tt and 0.5 ns port-register rules were unclear or missing.
     - low
     - Corrected in the specification's clock table, Clock tree section and Budgets table.
     - Reading of the specification
   * - 28
     - The level caps let nets reach the slew limit at ss by the kit's Liberty: clkinv_16
       reaches 0.45 ns falling at about 0.41 pF and clkbuf_16 rising at about 0.29 pF, but
       the spine cap was 0.45 pF and the zone cap 0.30 pF, and the pin inverter's trunk had
       no cap (0.41 to 0.43 pF and 0.455 ns at the tap inputs on run 10's estimates). Run 10's
       zone nets came out at 0.33 to 0.34 pF on the flow's estimate, over their cap, with
       0.522 ns at a distribution input.
     - high
     - Partly open. The trunk now ends where its net reaches 0.40 pF (0.400 pF and 0.414 ns
       on run 11's tree stage), and a tap east of that end moves west to it. Lower caps on the
       zones (0.25 pF), arms and spines (0.36 pF) made more cells on every level above, up to
       8 taps and 0.73 pF on the trunk, and twins for the heaviest zone nets took the arm nets
       to 0.53 pF (run 11 record, tree attempts), so the zone cap stays 0.30 pF and the zone
       nets read 0.344 pF and 0.522 ns at the tree stage. Extracted, they reach 0.62 ns, and
       run 11's sign-off fails ``electrical`` with 57 pins of zone nets and their antenna
       diodes over 0.5 ns at ss, among 98. Open: the next tree sets each cap against the ratio of extracted to estimated
       capacitance that run 11 measured for its kind of net.
     - Tree stage and sign-off ``electrical`` on run 11
   * - 29
     - The wire's resistance was not counted, and nothing said on which layers the tree
       runs.
     - medium
     - Clock nets are routed on met3 and met4 (the flow's lowest clock layer is met3). No
       wider rule is used. The budget table reads each stage on the extracted block,
       resistance included. On run 11's extracted block the trunk, a straight route along S23, came out at 0.73 of its
       estimate, a tap net that runs north across SRAM rows at 1.56 times, and the zone nets
       at 1.14 times the flow's estimate (specification, Clock tree, Budget).
     - Extracted clock path of run 11
   * - 30
     - The chain still comes to about 4.2 ns at ss, and an all-inverter chain (clkinv_16 at
       the zone level, clkinv_8 at the distribution level) would come to about 3.45 ns by
       the reviewer's estimate. A heavier leaf is barred by the 150 ps clock slew at tt.
     - medium
     - Tried at the tree stage (run 11 record, attempt D): 3.555 ns and 0.312 ns of skew at
       ss, but each clkinv_16 input is 38 fF against 7.5 fF for clkbuf_16, so the upper
       levels grew to 19 arms, 10 spines and 6 taps, and the trunk reached 0.646 pF and
       0.535 ns of slew. With the trunk's end rule the taps' nets reached 0.56 pF instead.
       Not taken; the buffered zone and distribution levels stay, and the insertion stays
       open in ``signoff/pending``.
     - Tree stage of run 11's attempts (``runs/r11_clean_run.rst``)
   * - 31
     - Geometry figures of the section (sink spread, pin height, wire to the farthest sink)
       did not agree with each other.
     - low
     - Corrected: the farthest sinks are about 2.3 mm east and 1.5 mm north of the pin, so
       at least about 3.8 mm of routed wire.
     - Reading of the specification
   * - 32
     - The Liberty figures were given without their edge and input slew.
     - low
     - The Budget gives them at 0.4 ns of input slew with the edge that binds.
     - Reading of the specification
   * - 33
     - A cloned gate's enable (GATE) and test enable (SCE) now fan out to every clone
       (2,267 gate cells in run 11, up to 63 for one gate), and the gate is clocked one leaf
       ahead of its registers.
     - low
     - The enable nets are signal nets, repaired for slew and timed by the flow and
       sign-off. A gate stands at its cluster and drives it directly, so it is clocked about
       one leaf (about 0.5 ns at ss) ahead of its registers, and the core cycle row of the
       Budgets table says so. Open with the flow's SDC: there the enable paths miss by up to
       0.34 ns on run 11's extracted block, and the ECO's stopping rule never saw setup of
       0.05 ns.
     - Sign-off ``slack`` on run 11 (no enable path misses in ``func`` or ``shift``)
   * - 34
     - The SRAM clock pins hang on clkbuf_8 leaves like registers, but the half-cycle read
       and the SRAM's duty cycle rest on a typical view only.
     - medium
     - No change in the tree. The SRAM figures are estimates with a 10% derate (Hazards),
       and sign-off times the read paths at ss and ff.
     - Sign-off ``slack`` on run 11
   * - 35
     - Nothing in the new tree keeps the core_clk port registers within 0.5 ns of their
       mean.
     - medium
     - No grouping. Sign-off's port items of ``clocks`` judge them, and pass on run 11.
     - Sign-off ``clocks`` on run 11
   * - 36
     - The section put the five test muxes beside the core_clk pin, but the placer puts them
       by their lanes and the host logic, and the port buffer that a far clock mux gets adds
       about 0.37 ns to lane 3's insertion.
     - medium
     - Corrected in the specification (Camera and host trees). In shift mode core_clk
       reaches the muxes through the repeaters that the tree builder puts on the test
       buffer's net, and sign-off times shift mode.
     - Sign-off ``slack`` in ``shift`` on run 11
   * - 37
     - The lockup rule did not say which clock tree counts when a chain passes between a
       gated and an ungated branch of core_clk.
     - low
     - A lockup latch stands wherever a chain passes from one functional clock tree to
       another, counted by the tree's root clock; branches of core_clk are one tree.
     - Scan flush of the final netlist (own check ``scan_shift``) on run 11
   * - 38
     - Balancing is done at ss, so a near and a far subtree can differ at ff, where hold is
       checked.
     - medium
     - Skew at ff is read at the tree stage and on the extracted block, and hold at ff in
       both modes is repaired by the flow and the ECO and timed by sign-off. Run 11's extracted block, before the ECO, reads
       0.307 ns of core_clk skew at ff and +0.077 ns of hold at ff; after the ECO +0.113 ns on
       its own extraction. Sign-off's worst hold at ff is +0.113 ns in both modes, between a
       near and a far subtree of unit 0's sampler whose clocks arrive at 1.195 and 1.468 ns.
     - Own clock report and sign-off ``slack`` (hold) on run 11
   * - 39
     - The balancing pass was not described: one pass or several, and what a level leaves.
     - low
     - The specification now describes the one top-down pass (Clock tree, Balancing).
     - Reading of the specification
   * - 40
     - Smaller defects of wording and numbering in the section.
     - low
     - Corrected.
     - Reading of the specification
   * - 41
     - The chain of seven cells cannot meet 3.5 ns: with every net at its new cap the
       Budget's own figures give about 3.69 ns, and the zone and distribution stages take
       about 1.2 ns as clkbuf_16.
     - high
     - No fix in release 1.1. Inverters at the zone and distribution levels (attempt D of
       run 11) reached 3.555 ns but multiplied the levels above them, and the tree without
       a zone level (attempts N1 to N3 of run 12) left tap nets twice their cap. The best
       legal tree stays in ``signoff/pending`` (``clock_report``) with its figures.
     - Own clock report on run 12 (4.234 ns at ss on the final block)
   * - 42
     - Skew is balanced on placement estimates, which routing does not keep (run 11: 0.299
       ns at the tree stage, 0.905 ns extracted), and the ECO may not touch the clock.
     - high
     - No fix in release 1.1. The wire factors bound the slew, not the arrival. Balancing
       on the extracted clock nets would need the tree routed first, or a clock ECO, which
       the release's rules forbid.
     - Own clock report on run 12 (1.084 ns at ss, 0.402 ns at ff, on the final block)
   * - 43
     - The spine level has two caps: 0.45 pF with factor 1 for its groups, and 0.40 pF with
       factor 1.3 after sharing.
     - medium
     - Every spine net is held to 0.40 pF with factor 1.3 after sharing, by pulling its arms
       or by a repeater; the grouping cap only forms the groups. The zone factor is 1.35,
       against a measured 1.36 (0.7% of the zone cap).
     - Run 12's tree-stage log and extracted slews (every spine net at most 0.395 pF after sharing; one spine net, routed 600 um
       round the east column, extracted at 0.414 pF and 0.553 ns at its far pin)
   * - 44
     - A cap does not bound slew on met1 or met2: run 11's zone21 net routed 1,551 um on met1
       and met2 although its global route lay on met3 and met4.
     - high
     - The flow's detailed router may leave the guides' layers, and no per-net layer range
       exists in it. A zone now stays within one channel, which removes the detour that
       zone21 took. Clock nets with met1 or met2 wire are counted on run 12's routed block.
     - Run 12 record (3 of 6 spine nets, 2 of 11 arm nets, 1 of 5 tap nets and 3 of 42 zone nets carry
       over 100 um of met1 and met2)
   * - 45
     - The channel rule stops at the zones: a distribution net can cross an SRAM row, and a
       centroid can fall on an SRAM.
     - medium
     - Distribution groups of 500 um or less are split by channel, and their nets reach at
       most about 600 um at 0.24 pF; the detour estimate counts a crossing. A cell whose
       centroid falls on an SRAM is moved off by legalization; the repeater is placed off
       SRAMs by rule.
     - Extracted slews on run 12 (no distribution pin over 0.45 ns on the routed block before the ECO)
   * - 46
     - The enable misses into cloned gates were not tied to a pin or a mode.
     - low
     - The specification now names the GATE pins and the flow's SDC with scan enable free;
       sign-off's ``func`` SDC passes every such path.
     - Sign-off ``slack`` on run 12
   * - 47
     - The SRAM offset counts against the tree's latest sink, so an SRAM leaf that is the
       latest branch would pad every other branch 0.2 ns late.
     - medium
     - Written in the specification. On run 12 the SRAM clock pins are the earliest sinks.
     - Own clock report on run 12 (the earliest core_clk sink is an SRAM clock pin, 3.154 ns against 4.235 ns latest,
       extracted before the ECO)
   * - 48
     - The port buffer on every camera clock moves the capture clock later, against the
       hold side of the camera window.
     - medium
     - The buffer stays, since a mux that moves after the port check left a port net at
       0.555 ns in run 11. The lane report and sign-off's port timing judge the window.
     - Own lane report and sign-off ``slack`` on run 12 (lane 3 spreads 1.317 ns at ss, a miss; lanes 0 to 2 at most 0.265 ns)
   * - 49
     - Camera and test-path nets are mended on the estimate that read 0.246 ns where
       extraction read 0.501 ns, and a single-load net cannot be twinned.
     - high
     - Every driver on the shift path is clkbuf_16 whatever its estimate, and twins go to
       the centroid of their loads, in passes. A single-load camera or test net over the
       threshold is left as it is, without a log line.
     - Sign-off ``electrical`` on run 12 (camera and shift-path nets under 0.5 ns; lane 0's mux output at 0.490 ns)
   * - 50
     - The port buffer, the lone-register leaves and the twins change a lane's arrivals
       after the tree builder balanced it, and nothing rebalances.
     - medium
     - Skew per PCLK domain and the lane spread are read on the final block at ss and ff by
       the own clock report and lane report.
     - Own checks on run 12 (PCLK skew at most 0.406 ns at ss; lane 3 misses its spread)
   * - 51
     - Smaller disagreements of figures in the section.
     - low
     - Corrected.
     - Reading of the specification

Checked and found to hold, by reasoning in the design review: the half-cycle SRAM read
(about 5.1 to 5.3 ns left), a prefix adder for the accumulator, the camera capture window
with a scan flop's hold at ss, the pin-to-readable count against 11 cycles, the port
budgets, the static drop with met5 fed from both edges, and the pin count of 218. The
layout runs measured these on the routed block:

- SRAM reads and writes at ss on run 4 with the sign-off run's extracted parasitics: the
  worst of the 320 read paths has +1.056 ns of slack (alpha store to its read register),
  and the worst of the 469 paths into SRAM inputs +3.520 ns. Not measured again since.
- Camera capture: data minus PCLK arrival spreads at most 0.268 ns in a lane at ss and
  0.021 ns at ff on runs 7 to 9 (project's lane report), against 0.8 ns.
- Static drop with the feed at the met5 strap ends on the west and east edges: 0.37% on
  VDD and 0.38% on VSS on run 5, and sign-off's IR check passes on runs 6 to 9 (run 9:
  0.35% and 0.38%).
- Port budgets: on run 7 the five worst of the 15 setup misses at ss are inside unit 3's
  sampler, the other ten were not listed, hold holds everywhere, and the core_clk port
  registers stay within sign-off's bound of their mean (the ``clocks`` check passes). On
  run 9 every port path meets setup and hold at every corner in both modes (worst setup
  +0.449 ns at ss, on ``cam_hsync3``), and the core_clk port registers stay within
  0.354 ns of their mean at ss.
