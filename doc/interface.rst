Interface of bev_compositor
===========================

This note gives everything that can be seen at the ports and through the registers of
``bev_compositor``, to the level a testbench needs. The block takes four camera lanes,
renders four regions of a ground-plane image from them and sends the result as a 64-bit
write stream to the frame-store writer. Arithmetic is given bit-exactly, and the reference
model in ``model/`` follows it step by step.

Terms used below: a *lane* is one camera input (0 to 3), a *unit* is one homography
unit with its sampler (unit q renders from lane q only), a *row* is one decimated camera
line of 320 pixels, a *line* is one line of a unit's output region, and a *corner* is one
of the four 128 x 128 seam squares of the output image.

Ports
-----

Every input is driven by ``sky130_fd_sc_hd__buf_4`` and every output has a 10 fF load.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``core_clk``
     - in
     - 1
     - 
     - core clock, 78 MHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``cam_pclk0`` .. ``cam_pclk3``
     - in
     - 1
     - 
     - forwarded pixel clock of each lane, up to 74.25 MHz
   * - ``cam_data0`` .. ``cam_data3``
     - in
     - 8
     - cam_pclkN
     - YUV 4:2:2 bytes, one per rising PCLK edge
   * - ``cam_hsync0`` .. ``cam_hsync3``
     - in
     - 1
     - cam_pclkN
     - high while a line's bytes are on ``cam_dataN``
   * - ``cam_vsync0`` .. ``cam_vsync3``
     - in
     - 1
     - cam_pclkN
     - a rising edge starts a camera frame
   * - ``cam_fsync0`` .. ``cam_fsync3``
     - out
     - 1
     - core_clk
     - frame sync to each deserializer
   * - ``out_valid``
     - out
     - 1
     - core_clk
     - beat on ``out_data``
   * - ``out_data``
     - out
     - 64
     - core_clk
     - beat, see Output stream
   * - ``out_ready``
     - in
     - 1
     - core_clk
     - writer takes the beat
   * - ``apb_clk``
     - in
     - 1
     - 
     - host clock, 50 MHz
   * - ``apb_rst_n``
     - in
     - 1
     - async
     - host interface reset, active low
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - apb_clk
     - APB3 controls
   * - ``apb_paddr``
     - in
     - 12
     - apb_clk
     - byte address, bits 1:0 ignored
   * - ``apb_pwdata``
     - in
     - 32
     - apb_clk
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - apb_clk
     - read data
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1
     - apb_clk
     - APB3 completion and error
   * - ``irq``
     - out
     - 1
     - core_clk
     - interrupt, active high, level
   * - ``test_mode``
     - in
     - 1
     - static
     - 0 in functional use
   * - ``scan_en``
     - in
     - 1
     - core_clk
     - 0 in functional use
   * - ``scan_in``
     - in
     - 8
     - core_clk
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - core_clk
     - scan chain outputs, 0 before scan insertion

There are 218 pins. ``test_mode`` and ``scan_en`` must be held at 0 in functional use.

Camera lanes
------------

Each lane carries 1280 x 800 pixels of YUV 4:2:2 at 30 frames/s, one byte per rising
edge of its PCLK in the order Cb0, Y0, Cr0, Y1, Cb2, Y2, and so on. A line is the run of
bytes while HSYNC is high, and the first byte of every line is a Cb byte. A rising edge of
VSYNC starts a frame. The block needs these timings at its pins:

- data and syncs valid from 2.2 ns before to 1.2 ns after the rising PCLK edge, PCLK duty
  cycle 45 to 55%, period 13.468 ns or more
- HSYNC low for at least 256 PCLK cycles between lines
- VSYNC high for at least 4 PCLK cycles, and no line in progress when it rises

The lane pairs bytes (chroma byte, luma byte) into 16-bit words and passes them, with line
end and frame start markers, through a 16-entry FIFO into the core clock. An odd last
byte of a line is dropped. The FIFO cannot fill while the lane keeps to the timing above.

Decimation
^^^^^^^^^^

Eight consecutive words e0 to e7 of a line (eight camera pixels) make one 32-bit row
word that holds two decimated pixels. With ``Y(e)`` the luma byte and ``C(e)`` the chroma
byte of a word:

.. code-block:: text

   y0 = (Y(e0) + Y(e1) + Y(e2) + Y(e3) + 2) >> 2
   y1 = (Y(e4) + Y(e5) + Y(e6) + Y(e7) + 2) >> 2
   cb = (C(e0) + C(e2) + C(e4) + C(e6) + 2) >> 2
   cr = (C(e1) + C(e3) + C(e5) + C(e7) + 2) >> 2
   row word = {cr, y1, cb, y0}             bits 31:24, 23:16, 15:8, 7:0

Row word w holds decimated pixels 2w (``y0``) and 2w + 1 (``y1``), which share ``cb`` and
``cr``. A row has 320 pixels in 160 words, and a frame has 800 rows, numbered from 0 at
the frame start.

- A row closes at the end of its line or when word 159 is written, whichever comes first.
- A short line (fewer than 160 complete words) is padded with FILL words
  ``{fill_cr, fill_y, fill_cb, fill_y}``, and LANE_SHORT counts it. A partial group of
  fewer than eight words at the line end is dropped.
- A long line (more than 1280 pixels) is cut after word 159, the rest of the line is
  dropped, and LANE_LONG counts it. LANE_LONG and IRQ_STATUS.line move when the 1281st
  pixel arrives, before the line ends.
- A line that gives no complete word still makes a row, of FILL words only, and ``head``
  counts it when its line end is taken.
- Lines after row 799 of a frame are dropped and not counted.
- Lines before the first frame start after a reset or soft reset are dropped and not
  counted.
- A frame start in mid-line abandons that row, which is not counted.

Residency
^^^^^^^^^

Each lane keeps six rows. ``head`` is the number of rows of the current frame whose first
word has been taken, and ``done`` the number of rows that are complete. Both are 0 after
a frame start and can be read in LANE_ROWS.

- Row r is *complete* from the cycle after its last word is written (including padding).
- Row r is *retired* once ``head`` exceeds r + 6, that is, when row r + 6 takes its first
  word. A retired row is never read again.
- The time from the rising PCLK edge at which the last byte of a row's word 159 is sampled
  to the first core cycle in which the row is complete is at most two PCLK cycles plus six
  core cycles. The word is written into the FIFO at the second PCLK edge, the write pointer
  reaches the first synchronizer stage within two core cycles (one of them for a stage that
  resolves late), and the row is complete four core cycles later. At 74.25 MHz the bound is
  104 ns, within 11 core cycles (141 ns).

Units and the output image
--------------------------

The output image is addressed by 10-bit coordinates (x, y). Unit q renders a rectangle of
``lines`` lines of ``length`` pixels from lane q. Pixel i of line j is at

.. list-table::
   :header-rows: 1

   * - UCTRL.columns
     - UCTRL.reverse
     - address of pixel i of line j
   * - 0
     - 0
     - (x0 + i, y0 + j)
   * - 0
     - 1
     - (x0 + i, y0 - j)
   * - 1
     - 0
     - (x0 + j, y0 + i)
   * - 1
     - 1
     - (x0 - j, y0 + i)

with 10-bit wrap-around. ``length`` must be a multiple of 8 from 8 to 1016, ``lines`` from
1 to 1023, and x0 and y0 must be even. A unit enabled with values outside these ranges
gives undefined beats. The reset values make units 0 and 2 walk rows and
units 1 and 3 walk columns. Lines are rendered in order j = 0, 1, 2, and pixels in order
i = 0, 1, 2, so the host chooses the origin and the coefficients that keep source rows rising.

Projection
^^^^^^^^^^

Each unit holds three numerators, Nu, Nv and W, as 32-bit two's complement values (the
scale cancels, so Q16.16 is the usual reading). For pixel i of line j:

.. code-block:: text

   N(j, i) = N0 + j * DN_L + i * DN_P        (each of Nu, Nv, W, modulo 2^32)

An exact projection is made at every S-th pixel of a line and at the end of the line,
i = 0, S, 2S, ..., length, where S = 8 / RECIP_PIPES (8 in this design, which has one
pipeline, 4 for two and 2 for four). For each exact point, from (Nu, Nv, W):

.. code-block:: text

   if W <= 0: the point is invalid
   e    = index of the most significant 1 of W                  (0 .. 30)
   m    = (W << (30 - e)) >> 7                                  (24 bits, 2^23 <= m < 2^24)
   i    = (m >> 17) & 63
   r    = SEED[i] << 13,  SEED[i] = floor(2^17 / (129 + 2 i))   (10-bit table)
   repeat twice:
       p = (m * r) >> 23
       t = 2^24 - p
       r = (r * t) >> 23
   u    = sat20((Nu * r) >>> (15 + e))                          (signed product, floor shift)
   v    = sat20((Nv * r) >>> (15 + e))

``sat20`` saturates to a signed 20-bit value (-2^19 .. 2^19 - 1). u and v are source
coordinates in decimated pixels with 8 fraction bits (Q12.8). Where W is a power of two,
r is 2^23 - 1, so an integer coordinate comes out one LSB low (for example 255 for 1.0). To
hit whole taps the host adds W/512 to Nu and Nv.

Between exact points a (at i = kS) and b (at i = (k + 1) S) of one line, pixel kS + t
(t = 0 .. S - 1) gets

.. code-block:: text

   u = u_a + (((u_b - u_a) * t) >>> log2(S))
   v = v_a + (((v_b - v_a) * t) >>> log2(S))

If a or b is invalid, all S pixels of the span are fill pixels.

Sampling
^^^^^^^^

For a pixel with coordinates (u, v):

.. code-block:: text

   ui = u >>> 8,  fu = (u >> 4) & 15
   vi = v >>> 8,  fv = (v >> 4) & 15
   outside if ui < 0 or ui > 319 or vi < 0 or vi > 799
   u1 = min(ui + 1, 319),  v1 = min(vi + 1, 799)

An outside pixel is a fill pixel. Otherwise the unit waits until row v1 is complete. If
row vi is retired by the time the pixel's taps are issued, the pixel is a fill pixel and
is counted as late (UNIT_LATE). Otherwise the four taps are read, with
``pix(x, r)`` the pixel x of row r:

.. code-block:: text

   word = row r, word x >> 1
   Y  = x odd ? word[23:16] : word[7:0]
   Cb = word[15:8],  Cr = word[31:24]

   lerp(a, b, f) = (a * (16 - f) + b * f + 8) >> 4
   for each of Y, Cb, Cr:
       top = lerp(pix(ui, vi), pix(u1, vi), fu)
       bot = lerp(pix(ui, v1), pix(u1, v1), fu)
       out = lerp(top, bot, fv)

A fill pixel takes Y, Cb and Cr from FILL.

Seams
^^^^^

Corner c is the square of 128 x 128 pixels whose first pixel is CORNER_ORIGINc. It is
shared by unit c (its first unit) and unit (c + 1) mod 4 (its second unit). A pixel at
(x, y) lies in corner c when ``(x - cx) mod 1024 < 128`` and ``(y - cy) mod 1024 < 128``.
Unit q looks up its first corner q before its second corner (q + 3) mod 4. In corner c:

.. code-block:: text

   bx = (x - cx) >> 2,  by = (y - cy) >> 2,  b = by * 32 + bx    (0 .. 1023)
   alpha = ALPHA word (c * 128 + (b >> 3)), bits 4 (b & 7) + 3 .. 4 (b & 7)
   weight = alpha for the first unit, 16 - alpha for the second
   each of y0, y1, cb, cr becomes (value * weight) >> 4

Both units' writes of one seam pixel are additive, so they never sum past 255 while the
map is unchanged. The weight applies to fill pixels too. A beat takes its weights from the
map as it stands 6 to 9 core cycles after its second pixel is issued and keeps them while
it waits to leave, so a rewrite of the map after a disable leaves the queued beats
unchanged.

The block sets clear on the first seam beat of each corner in each unit frame number. A
unit's frame number is FRAME_COUNT, taken at its frame start. The block keeps the frame
number of the last seam beat of each corner that entered ``out_data``, and a seam beat sets
clear when its number differs from the kept one, or when none is kept (after
``core_rst_n``). Such a beat is held at the head of its unit's queue while the other unit of
its corner may still hold an issued beat of an older frame number, in its sampler pipeline
or in its output queue. Older is taken modulo 2^16, as a difference of 1 to 32767. A held
beat holds only its own unit's queue, and the oldest frame number never waits, so the hold
always ends. The conditions under which each corner is then cleared once per frame number
are given under Frames.

Output stream
-------------

A beat carries two pixels that are adjacent along the unit's line: pixel i (i even) and
pixel i + 1. Because origins are even, both pixels lie in the same 4 x 4 alpha block.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 7:0
     - y0
     - luma of the first pixel
   * - 15:8
     - y1
     - luma of the second pixel
   * - 23:16
     - cb
     - blue chroma of the first pixel, for both pixels
   * - 31:24
     - cr
     - red chroma of the first pixel, for both pixels
   * - 41:32
     - x
     - x of the first pixel
   * - 51:42
     - y
     - y of the first pixel
   * - 52
     - column
     - 1: the second pixel is at (x, y + 1), 0: at (x + 1, y)
   * - 53
     - seam
     - both pixels are weighted and must be added to the store
   * - 54
     - clear
     - clear the corner before adding this beat
   * - 55
     - fill0
     - the first pixel is a fill pixel
   * - 56
     - fill1
     - the second pixel is a fill pixel
   * - 58:57
     - unit
     - unit that rendered the beat
   * - 60:59
     - corner
     - the beat's corner when seam is 1, otherwise 0
   * - 63:61
     - 
     - 0

The writer stores luma per pixel and writes the beat's Cb and Cr to both addressed
pixels, for row and column pairs alike. A beat with seam 0 replaces both pixels. A beat
with seam 1 is added to them, and with clear 1 the whole corner is first set to zero.

Stream rules:

- ``out_valid`` stays high and ``out_data`` stays unchanged until ``out_ready`` is high at
  a rising ``core_clk`` edge.
- Beats of one unit leave in pixel order. The order between units is free, apart from the
  hold of a seam beat that sets clear (Seams).
- With ``out_ready`` always high, every running unit sends one pixel per two core cycles
  over a run of lines whose rows are complete, so four units fill one beat a cycle. This
  needs lines of 24 pixels or more with one reciprocal pipeline (16 with two, 8 with four).
- ``out_valid`` is low while the core is in reset.

Frames
------

The frame timer counts core cycles while CTRL.timer is 1. Its first frame sync comes in
the cycle after CTRL.timer is set, and then one every FRAME_PERIOD cycles. At each frame
sync FRAME_COUNT increments, IRQ_STATUS.sync sets, and every lane whose CTRL.fsync bit is
set drives ``cam_fsyncN`` high for FSYNC_WIDTH cycles. A new FRAME_PERIOD or FSYNC_WIDTH
takes effect from the next frame sync, and the pulse in progress keeps its width. A change
of CTRL.fsync acts from the next cycle, also within a pulse.

A unit frame starts at its lane's frame start when the unit's active copy has enable 1.
It ends normally after its last pixel has been issued (IRQ_STATUS.done). It is ended early,
counted in UNIT_OVERRUN and flagged in IRQ_STATUS.overrun, by a frame sync or a new frame
start of its lane that comes while it is still running. An end event in the cycle in which
the last pixel is issued may count as done, as an early end, or both. An ended frame issues
no further pixels, and the beats of the pixels already issued still leave. A beat leaves
only when both of its pixels have been issued, so an early end drops a beat whose second
pixel was not issued.

USTATUS.running falls when the unit frame ends, which for a normal end is when its last
pixel is issued. Up to four beats of that frame (the sampler's credits) may then still wait
for the output register, and one more may be on ``out_data``. A finished frame's beats
still leave after running has fallen.

The seam clear rule (Seams) holds while every camera starts frame n after the block's frame
sync n and each unit frame ends before frame sync n + 1. Each corner is then cleared once
per frame number, by the first seam beat of that number, and the seam beats of two frame
numbers for one corner never leave interleaved, however long ``out_ready`` is low. The
largest offset between two cameras' frame starts is therefore FRAME_PERIOD minus the
longest unit frame.

Programmed and active copies
----------------------------

Each unit has a programmed copy of UCTRL (enable, columns, reverse), ORIGIN, SIZE and the
nine coefficients, which the host writes, and an active copy that the unit runs from.
Writing 1 to UCTRL.commit sets a pending commit, and UCTRL.commit reads 1 while it is
pending.

- At the unit's next lane frame start, the active copy is loaded from the programmed copy
  and the commit clears. A new unit frame then starts with the loaded values.
- At a frame sync, a pending commit whose programmed enable is 0 is also taken, after any
  running unit frame has been ended. So a unit whose camera has stopped can still be
  disabled. A disabling commit that meets a frame sync is taken at that sync or the next.
  With CTRL.timer 0 such a commit waits for the first frame sync after the timer is set.
- A commit that reaches the unit in the cycle of a frame start is taken at that frame
  start.

Registers
---------

APB3 with wait states: an access completes within 4 to 16 ``apb_clk`` cycles of its
access phase. An access takes effect in the core in one cycle between its setup phase and
its completion. Addresses are byte addresses, and every register is 32 bits wide. Reserved
bits read 0. Unmapped addresses read 0 and ignore writes, without an error. Every counter
marked "RO, clear" saturates at 65535 and is cleared by any write. A clear in the cycle of
an increment clears it. A new IRQ_STATUS event in the cycle of its clear keeps the bit set.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x4245_5600 + RECIP_PIPES
     - block identifier
   * - 0x004
     - CTRL
     - RW
     - 0
     - [0] timer, [7:4] fsync enable per lane, [11:8] lane soft reset per lane
   * - 0x008
     - FRAME_PERIOD
     - RW
     - 2,600,000
     - [23:0] core cycles between frame syncs, 16 or more
   * - 0x00C
     - FSYNC_WIDTH
     - RW
     - 64
     - [15:0] cycles of ``cam_fsyncN`` high, 1 or more and below FRAME_PERIOD
   * - 0x010
     - FRAME_COUNT
     - RO
     - 0
     - [15:0] frame syncs since reset, wrapping, ignores writes
   * - 0x014
     - IRQ_STATUS
     - W1C
     - 0
     - [3:0] done, [7:4] overrun, [11:8] line error, [15:12] late, [16] sync, per unit or lane
   * - 0x018
     - IRQ_ENABLE
     - RW
     - 0
     - same bits; ``irq`` is high while any enabled status bit is set
   * - 0x01C
     - FILL
     - RW
     - 0x0080_8010
     - [7:0] fill_y, [15:8] fill_cb, [23:16] fill_cr
   * - 0x020 + 4c
     - CORNER_ORIGINc
     - RW
     - see below
     - [9:0] cx, [25:16] cy, both even
   * - 0x040 + 16N
     - LANE_SHORT
     - RO, clear
     - 0
     - [15:0] short lines
   * - 0x044 + 16N
     - LANE_LONG
     - RO, clear
     - 0
     - [15:0] long lines
   * - 0x04C + 16N
     - LANE_ROWS
     - RO
     - 0
     - [9:0] done, [25:16] head
   * - 0x100 + 64q
     - UCTRL
     - RW
     - columns = q odd
     - [0] enable, [1] commit (write 1 sets, reads pending), [2] columns, [3] reverse
   * - 0x104 + 64q
     - ORIGIN
     - RW
     - 0
     - [9:0] x0, [25:16] y0
   * - 0x108 + 64q
     - SIZE
     - RW
     - 0
     - [9:0] length, [25:16] lines
   * - 0x10C + 64q
     - NU0, NV0, W0
     - RW
     - 0
     - start numerators, at 0x10C, 0x110, 0x114
   * - 0x118 + 64q
     - DNU_P, DNV_P, DW_P
     - RW
     - 0
     - steps per pixel, at 0x118, 0x11C, 0x120
   * - 0x124 + 64q
     - DNU_L, DNV_L, DW_L
     - RW
     - 0
     - steps per line, at 0x124, 0x128, 0x12C
   * - 0x130 + 64q
     - UNIT_LATE
     - RO, clear
     - 0
     - [15:0] late pixels
   * - 0x134 + 64q
     - UNIT_OVERRUN
     - RO, clear
     - 0
     - [15:0] unit frames ended early
   * - 0x138 + 64q
     - USTATUS
     - RO
     - 0
     - [0] running, [1] active enable, [31:16] frame number of the current or last unit frame
   * - 0x800 + 4k
     - ALPHA
     - RW
     - undefined
     - word k (0 .. 511) of the alpha map, eight 4-bit alphas, corner k >> 7

Reads of the unit registers return the programmed copy. The CORNER_ORIGIN reset values
place the corners of a 640 x 640 image: corner 0 at (512, 0), corner 1 at (512, 512),
corner 2 at (0, 512) and corner 3 at (0, 0).

An ALPHA write is taken only while both units of its corner have active enable 0.
Otherwise it completes with ``apb_pslverr`` high and the map is unchanged. ALPHA reads are
always taken. CORNER_ORIGINc is written only while both units of corner c have active
enable 0. Otherwise their seam beats are undefined until each starts a new frame. A FILL
write applies to the pixels and padding made after it. IRQ_STATUS.line sets for a short
or a long line, and IRQ_STATUS.late at the first late pixel of a unit frame.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - two units write one seam pixel
     - both beats are additive, and their order is free
   * - a seam beat that sets clear while the other unit of its corner holds an issued beat
       of an older frame number
     - the beat and its unit's queue wait until the older beats have reached ``out_data``
   * - ALPHA write while a unit of the corner is enabled
     - refused with PSLVERR, map unchanged
   * - ALPHA read while units run
     - taken, returns the stored word
   * - unit register write while the unit runs
     - the programmed copy changes, the active copy waits for a commit
   * - commit and frame start in one cycle
     - taken at that frame start
   * - window word written and read in one cycle
     - cannot happen: a row is read only while complete and not retired, and its
       replacement takes its first word at least 8 PCLK cycles before writing it
   * - ``out_ready`` low
     - the beat is held, the unit's queue fills, and the unit stalls; no beat is lost
   * - counter clear and increment in one cycle
     - the counter is 0 afterwards
   * - IRQ_STATUS clear and event in one cycle
     - the bit stays set

Scan
----

Scan is full. Every flop except the lockup latches is a scan flop in one of eight chains,
stitched by location after placement, from ``scan_in[k]`` to ``scan_out[k]``. A chain
passes from one clock tree to another through a lockup latch, and no chain ends on a
synchronizer's first stage. Before scan insertion ``scan_out`` is tied to 0.

.. list-table::
   :header-rows: 1

   * - Pin
     - Shift
     - Capture
     - Functional use
   * - ``test_mode``
     - 1
     - 1
     - 0
   * - ``scan_en``
     - 1
     - 0
     - 0
   * - ``core_clk``
     - test clock, 20 MHz at most
     - test clock
     - core clock
   * - ``core_rst_n``, ``apb_rst_n``
     - held high
     - as the pattern sets
     - resets

With ``test_mode`` high, the clock mux at the root of each cam_pclk tree and of the apb_clk
tree selects core_clk, and the reset synchronizers pass their pin straight through. With
``scan_en`` high, every clock gate is open and both ports of every SRAM are deselected, so a
shift leaves the window and alpha contents as they were. The tester drives ``scan_in`` and
samples ``scan_out`` with 40% of the 50 ns cycle on each side. The chain lengths of the
current layout are in the run records.

Test mode also masks the lane soft reset from the lane's PCLK domain, so that only
``core_rst_n`` resets the capture flops and the FIFO write side. The CTRL bits are scan
flops, and without the mask they would reset those flops asynchronously while the chains
shift through them. The core side of the lane and its unit still take the bit as a
synchronous clear. A set bit therefore holds the FIFO read pointer at zero with the FIFO
read as empty, while the write pointer keeps counting on the test clock until the FIFO looks
full. After the bit clears, the lane can pass on stale entries, some of them twice, until
the read pointer has caught up.

We do not need the FIFO to be consistent in test mode. Scan patterns load both pointers
through the chains and expect the netlist's own response in test mode, which includes this
behaviour, so the tester needs no extra step. Before functional use the block must be reset
with ``core_rst_n`` while ``test_mode`` is low, as after any scan pattern. In functional
use the soft reset clears the write side asynchronously and holds the read side empty, and
the write side is released at the second PCLK edge after the bit clears. Both pointers are
then at zero, so no stale entry is read. Because test mode blocks it, the soft reset's path
into the PCLK reset synchronizer is not tested by scan.

Resets
------

Each reset is asserted asynchronously and released through a synchronizer in each domain
that it clears. Where the logic on the other side keeps running, the reset's copy there is
synchronized on assertion too and acts as a synchronous clear. In test mode every
synchronizer is bypassed and the reset pin acts directly.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clears
     - Meanwhile
   * - ``core_rst_n``
     - 200 ns
     - the core, every lane (capture, both sides of the FIFO, decimator, rows), every unit,
       the registers, the kept corner frame numbers, and the host bridge's request side
       with its held address and data
     - ``out_valid`` is low, and ``cam_fsyncN`` and ``irq`` are low. The reset's apb_clk
       side asserts at the second apb_clk edge after the pin falls, and from then on an APB
       access completes in its first access cycle with PSLVERR and PRDATA 0. An access
       already in its access phase before then completes later with PSLVERR, or normally
       where its response was already on the way
   * - ``apb_rst_n``
     - 200 ns
     - the host bridge, and the core side of its handshake; an access in progress is
       abandoned, whole, and a register write is done whole or not at all
     - the core, lanes and units run on
   * - CTRL lane soft reset N
     - 4 core cycles and 4 PCLK cycles
     - lane N (capture, FIFO, decimator, rows and LANE_ROWS cleared, LANE_SHORT and
       LANE_LONG kept). It ends unit N's frame, which is not counted as an overrun, and
       drops unit N's queued and in-flight beats
     - a beat already on ``out_data`` still leaves, the other lanes and units run on, and
       unit N starts again at the first frame start after the bit is cleared

The 200 ns of ``core_rst_n`` and ``apb_rst_n`` cover two edges each of core_clk and apb_clk
at their rated rates (78 MHz and 50 MHz), with margin, and the soft reset is counted in
cycles of core_clk and of the lane's own PCLK. ``core_rst_n`` clears every lane whether or
not its PCLK runs. A lane whose PCLK starts later leaves reset at its second PCLK edge. An
APB access whose setup phase comes 6 or more apb_clk cycles after either reset pin rises
completes normally. An earlier one may complete with PSLVERR, and never with stale data or
as a repeated access.
