Integration notes
=================

These notes are for the chip team that places ``bev_compositor`` in the camera ECU. The
block is one flat hard macro on sky130hd with nine SRAMs inside. The interface note
(Interface of bev_compositor) gives its behaviour, and the specification gives its
floorplan and clocking.

Figures below come from run 13, the whole run of release 1.2 (RTL of commit f5876ea, last
ECO of commit 25e4c62) at the outline of 2,375 x 3,800 um, and from ``make handoff`` on its
routed database in the same clone, unless they name another run. What is signed off and what is not says
which checks the block passes.

Hand-off views
--------------

``make handoff`` writes the views from the final routed database (``6_final.odb``, ``.v``
and ``.gds`` of the flow) into ``build/handoff/``. None of them is committed. The target
does not build the flow. It stops with a FAIL line when one of the three files is missing,
because a dependence on the flow's ``final`` stage, as ``make signoff`` has, would start
hours of flow from a fresh checkout and could rewrite the database that the views must come
from. ``HANDOFF_INPUT`` names another results folder and ``HANDOFF_DIR`` another output
folder. Views are written again when the input files change, even to an older database.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - How it is made
   * - layout
     - ``bev_compositor.gds``
     - the flow's GDS, copied after KLayout has read it and found one top cell, the SRAM
       cell and no empty cell, so the SRAM and cell layouts are merged (360 cells)
   * - abstract
     - ``bev_compositor.lef``
     - OpenROAD's ``write_abstract_lef -bloat_occupied_layers`` for the outline, the signal
       pins (met2 and met3) and obstructions over the whole outline on the wells, li1 and
       met1 to met4. The supply pins are then cut down to the met5 strap ends at the west
       and east edges, and the straps themselves become met5 obstructions
   * - timing
     - ``bev_compositor_<mode>_<corner>.lib``
     - ``write_timing_model`` for ``func`` and ``shift`` at ss_100C_1v60, ff_n40C_1v95 and
       tt_025C_1v80, each in an OpenROAD session with that corner alone, from that corner's
       SPEF and the mode SDC without ``set_driving_cell``
   * - netlist
     - ``bev_compositor.v``
     - the final netlist with scan, copied
   * - parasitics
     - ``bev_compositor_<corner>.spef``
     - OpenRCX with the PDK's rules (maximum at ss, minimum at ff, nominal at tt) and the
       kit's typical cut resistances, one session a corner, or copied from a folder named
       by ``HANDOFF_SPEF``
   * - constraints
     - ``bev_compositor.func.sdc``, ``bev_compositor.shift.sdc``
     - the block's mode SDCs, copied
   * - pin order
     - ``bev_compositor.pins.csv``
     - name, direction, edge, layer and centre in um of every signal pin, clockwise from
       the south end of the west edge, read from the routed database
   * - lane report
     - ``lane_report.txt``
     - data minus PCLK arrival at every capture flop, per lane, at ss and ff
   * - checksums
     - ``bev_compositor.sha256``
     - the input database and every view

The timing views are written without ``set_driving_cell``, because ``write_timing_model``
adds the input driver's delay to every arc from an input, and the chip's own driver would
then be counted twice. The mode SDCs that are handed over keep it. They also source the
sign-off tools' ``/opt/signoff/sdc.tcl``, whose ``at_mean_arrival`` places each port budget
at the mean clock arrival of the block's registers (see Port budgets). A chip flow that
reads the block's SDC needs that file or the same reference pins.

On run 7's database ``make handoff`` took about 4 minutes with four jobs, most of it in the
three extractions and six timing sessions, and ``make handoff-check`` about 2 minutes.

Checks on the views
-------------------

``make handoff-check`` runs three checks on the written views, each ending in a PASS or
FAIL line, and ``make handoff-bad-inputs`` runs each on a faulty copy that it must fail.

- The abstract is read back into OpenROAD beside the routed database. Its size, and the
  direction, layer and shape of every signal pin, must equal the database's. Every met5
  strap end at the west or east edge must be a pin of its net, no supply pin shape may
  reach more than 5 um into the block, and met1 to met4 must be obstructed over the whole
  outline while met5 is not.
- The pin order must list every signal pin of the abstract once, with the abstract's
  direction, layer, edge and centre (to 1 nm), in clockwise order.
- Each timing view must load in OpenSTA. It is then placed in a wrapper netlist and timed
  with its mode SDC, and the worst setup and hold slack at ``cam_data0[0]``, ``out_valid``,
  ``out_ready``, ``apb_paddr[2]`` and ``apb_prdata[0]`` must agree within 25 ps with the
  routed block timed from the same SDC and that corner's SPEF. ``apb_paddr[0]`` is not
  used because address bits 1:0 are ignored and reach no register.

For the comparison both sides count the port delays from the clock edge at the block pin,
since the mean register arrival does not exist inside a view. The 25 ps margin is half the
hold uncertainty of 50 ps that the chip also carries, so a view error within it leaves at
least half of that uncertainty for the clock. It lies well above the error that the view
format itself brings, which is the interpolation of the output tables between seven
loads.

Results on run 13's views (the bad inputs were run on run 4's views):

.. list-table::
   :header-rows: 1

   * - Check
     - Good views
     - Bad input
   * - abstract
     - PASS, 218 signal pins (the supply pin shapes were counted on run 9: 249)
     - FAIL on ``out_valid`` moved 60 um north, and on a whole met5 strap as a VDD pin
   * - pin order
     - PASS, 218 pins
     - FAIL on ``out_valid`` and ``out_ready`` swapped
   * - timing views
     - PASS for all six, at most 1.8 ps apart
     - FAIL on the ff view checked as the ss view, up to 5.4 ns apart

Known limits of the views and their checks:

- The views are written for inputs with no slew, so their setup and hold arcs are single
  values, and a slow edge from the chip's driver is not reflected in them.
- The abstract carries no antenna data, so the chip must give the block's input pins a
  gate area, as the flow does for the SRAM, or nets into the block can break the antenna
  rule while the chip's antenna check passes.
- The abstract is not compared with the GDS, and the timing views are compared with the
  block only at the five ports above.

Pins and floorplan
------------------

The outline is a rectangle of 1.6:1 with the long side west. The camera lanes are on the
west edge, facing the pad ring, lane 0 in the north. The PLL sits in the square keep-out at
the south-west corner, a fifth of the west edge on a side, with no cell, wire or grid
inside. The output stream is at the centre of the east edge, next to the frame-store
writer. The APB pins and ``irq`` are in the east half of the north edge, and the test pins
on the south edge east of the keep-out. ``core_clk`` and ``core_rst_n`` enter at the height
of the S23 channel on the west edge. The pin order file gives every position.

Signals of the block use met1 to met4. The chip may route over the block on met5 only
between the block's met5 straps, which the abstract gives as met5 obstructions (137 straps
in run 4; the grid is unchanged since).

Clocks
------

``core_clk`` at 78 MHz from the PLL, ``cam_pclk0`` to ``cam_pclk3`` forwarded from the
deserializers at up to 74.25 MHz, and ``apb_clk`` at 50 MHz are asynchronous to each other.
The block synchronizes every crossing itself.

The timing views give each clock's latency from its pin to the block's registers as
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs. These are the values in the
``func`` views of run 13 (rising edge, without the derates, see SRAM view and derates):

.. list-table::
   :header-rows: 1

   * - Clock
     - ss_100C_1v60 (ns)
     - ff_n40C_1v95 (ns)
   * - ``core_clk``
     - 2.594 to 3.617
     - 1.005 to 1.383
   * - ``cam_pclk0``
     - 2.003 to 2.352
     - 0.750 to 0.892
   * - ``cam_pclk1``
     - 1.739 to 1.818
     - 0.647 to 0.682
   * - ``cam_pclk2``
     - 1.581 to 1.748
     - 0.591 to 0.653
   * - ``cam_pclk3``
     - 1.667 to 1.994
     - 0.627 to 0.749
   * - ``apb_clk``
     - 1.242 to 1.268
     - 0.463 to 0.475

Run 12's views gave ``core_clk`` 2.726 to 3.757 ns at ss and 1.029 to 1.412 ns at ff, run
11's 2.747 to 3.602 and 1.065 to 1.357 ns, and run 9's 2.396 to 5.481 and 0.899 to 2.044 ns,
with the ECO's clock repeaters on the core tree. Since release 1.1 the ECO leaves multi-load
clock nets alone; run 13's last ECO put a clkbuf_8 behind three clock gates. Every camera and
host clock has a buffer by its pin. The views' latest core_clk figure at ss (3.617 ns) lies
under the project's clock report (4.087 ns), because the report keeps the mode SDC's 5%
derate and the SDC's driving cell at the pin, and the views carry neither.

In ``shift`` the views give ``core_clk`` 2.311 to 4.166 ns at ss and 0.867 to 1.554 ns at
ff.

What the chip's tree must allow for:

- ``core_clk``: the output stream, frame sync and interrupt budgets count from the mean
  arrival of ``core_clk`` at the block's registers, not from its pin. The chip must
  therefore bring ``core_clk`` to the block pin earlier than to the frame-store writer's
  registers by the block's insertion delay, or balance the two with the views' latency. Run
  12's core tree is over the specification's 3.5 ns insertion target at ss, and the views'
  figures are the ones to balance to.
- ``cam_pclkN``: the camera budgets count from the PCLK pin, so the lane tree is part of
  the capture window and nothing needs balancing inside the chip. Data and PCLK must keep
  their relation from the pad to the block pins (see Camera pin timing).
- ``apb_clk``: the APB budgets count from the mean arrival at the block's host registers,
  so the host's view of the block is later than its pin by about the latency above.

Port budgets
------------

Each port budget is the delay outside the block, in ns. Where the clock is marked "mean",
it counts from the mean arrival of that clock at the block's registers. In sign-off every
input is driven by ``sky130_fd_sc_hd__buf_4``, every output drives 10 fF, and every
transition is held to 0.5 ns.

.. list-table::
   :header-rows: 1

   * - Ports
     - ``func`` clock
     - ``func`` max / min
     - ``shift`` (``core_clk``, mean) max / min
   * - ``cam_dataN``, ``cam_hsyncN``, ``cam_vsyncN``
     - ``cam_pclkN``, pin
     - input 11.268 / 1.2
     - input 20 / 0
   * - ``out_ready``
     - ``core_clk``, mean
     - input 5.1 / 0
     - input 20 / 0
   * - ``out_valid``, ``out_data``
     - ``core_clk``, mean
     - output 5.8 / 0
     - output 20 / 0
   * - ``cam_fsyncN``, ``irq``
     - ``core_clk``, mean
     - output 7.0 / 0
     - output 20 / 0
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr``, ``apb_pwdata``
     - ``apb_clk``, mean
     - input 10 / 0
     - input 20 / 0
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - ``apb_clk``, mean
     - output 10 / 0
     - output 20 / 0
   * - ``scan_in``
     - none
     - at most 12.82 to the chain heads
     - input 20 / 0
   * - ``scan_out``
     - none
     - at most 12.82 from the chain tails
     - output 20 / 0
   * - ``core_rst_n``, ``apb_rst_n``
     - none
     - at most 12.82 to every synchronizer, no removal check
     - at most 30 to every clear pin, no removal check
   * - ``test_mode``, ``scan_en``
     - none
     - held at 0
     - held at 1

The camera budget is the pin window of 2.2 ns before to 1.2 ns after the rising PCLK edge:
11.268 ns is the 13.468 ns period less 2.2 ns. In ``shift`` the tester drives and samples
with 40% of the 50 ns cycle on each side.

Camera pin timing
-----------------

The camera inputs are captured on the lane's own PCLK by flops placed next to the pins.
Data and syncs must be valid at the block pins from 2.2 ns before to 1.2 ns after the
rising PCLK edge, which leaves the board and the pad ring the rest of the period. The lane
report gives the window that the block itself uses, per lane, at ss and ff. The report of
run 13's hand-off gives at most 0.562 ns at ss (lane 1) and 0.164 ns at ff, within the 0.8 ns
target. Before its last ECO, lanes 2 and 3 spread 0.827 and 0.890 ns at ss; the last ECO put a
dlygate4sd1_1 ahead of the ten early capture flops of those lanes. Run 12's gave 1.317 ns at
ss on lane 3.

Resets
------

``core_rst_n`` and ``apb_rst_n`` are asynchronous and active low, and each must be held
low for at least 200 ns. A lane can also be reset alone through its CTRL soft reset bit,
held for at least 4 core cycles and 4 PCLK cycles. The 200 ns count two edges each of
``core_clk`` and ``apb_clk`` at 78 and 50 MHz, so they hold only while both clocks are
running.

The resets may be asserted and released in any order, and each may be used alone: the
interface note gives what each clears and what runs on meanwhile. The host must start its
first access at least 6 ``apb_clk`` cycles after the later of the two pins rises, or the
access may end with PSLVERR. In test mode both pins act directly on every flop, and the
tester holds both high while it shifts.

Scan
----

Scan is full, with eight chains from ``scan_in[k]`` to ``scan_out[k]``, stitched by
location. A lockup latch sits wherever a chain passes from one clock tree to another. Run
4 has 13,979 flops in chains of 1,743 to 1,748 flops and 5 lockup latches, and the scan
flushes of runs 7 and 8 find the same 13,979 flops in their 8 chains.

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

``core_clk`` is the one test clock. With ``test_mode`` high it reaches the lane and host
trees through their clock muxes, and the reset synchronizers pass their pin straight
through. With ``scan_en`` high every clock gate is open and both ports of every SRAM are
deselected, so a shift leaves the SRAM contents as they were. The ``shift`` views and SDC
time the shift. The chip must hold ``test_mode`` and ``scan_en`` at 0 in functional use,
and reset the block with ``core_rst_n`` while ``test_mode`` is low before functional use,
as after any scan pattern.

Power
-----

VDD and VSS enter on met5 pins at the west and east edges only. Each pin is the end of a
met5 strap of 1.6 um width, and the straps of each net repeat every 54.4 um, with VDD and
VSS alternating 27.2 um apart. On the west edge there are no pins beside the keep-out. Run
7's abstract has these feed points:

.. list-table::
   :header-rows: 1

   * - Net
     - West edge
     - East edge
   * - VDD
     - 56 pins, y 772.48 to 3,764.48 um
     - 69 pins, y 65.28 to 3,764.48 um
   * - VSS
     - 55 pins, y 799.68 to 3,737.28 um
     - 69 pins, y 38.08 to 3,737.28 um

The chip's grid must join every one of these pins. The static drop inside the block is held
to 3% of 1.8 V with the feed at exactly these pins, and the specification (Floorplan) gives
the block's own drop with this feed. The chip grid's drop to the pins adds to it, so the
budget must be shared between the levels.

SRAM view and derates
---------------------

The SRAM ships a typical Liberty view only. Every SRAM figure in the timing and power views
is therefore an estimate, timed with a 10% derate at every corner (0.90 early, 1.10 late)
on top of the 5% on every other cell and net that the mode SDCs set.

The OpenSTA in this OpenROAD (26Q2) leaves ``set_timing_derate`` out of
``write_timing_model``, so the timing views carry neither the 5% nor the SRAM's 10%. The
view check shows it: the views agree with the routed block timed without derates to 1.8
ps, while the block's own slack with the derates is lower at the five checked ports by up
to 0.434 ns at ss and 0.151 ns at ff in run 13 (run 12: 0.458 and 0.160 ns; run 11: 0.465
and 0.162 ns). Until the
views carry the derates, the chip must time the block's ports flat, from the netlist and
SPEF with the block's derates, or take the check's figures as margin.

What is signed off and what is not
----------------------------------

The block is signed off only when the whole run gives SIGNOFF PASS and every own check of
the project passes. It is not signed off: run 13's whole sign-off run gave SIGNOFF PASS with
28 checks (setup at ss by +0.190 ns, hold at ff by +0.104 ns, DRC, LVS, antennas, IR drop,
clocks, electrical, structure, equivalence, crossings), but one own check fails
(``signoff/pending``): the clock report finds 4.087 and 1.073 ns of core_clk insertion and
skew at ss against the specification's 3.5 and 0.7 ns. The lane report, the floorplan check,
the four-state run on the final netlist and the scan shift pass. Run 13's stages were run
from three commits on one RTL (run 13 record). Run 12 (release 1.1) failed ``electrical`` on
two pins, and release 1.0 (run 9) passed the sign-off command but failed the clock report,
with 5.857 and 3.239 ns. Not signed off by any check: metal density (no fill
is drawn, and sign-off's DRC does not check density), the SRAM's own timing and power, which
exist only as the typical view (SRAM view and derates), current density in the grid, and the
derates in the timing views. The views above are written from run 13's database and pass
their own checks. The hand-off's own extraction sets the kit's typical cut resistances, as
sign-off's does.

Bring-up sequence
-----------------

1. Release the resets, then program FILL, CORNER_ORIGIN0 to 3 and the alpha map while all
   units are disabled.
2. For each unit, write ORIGIN, SIZE, the nine coefficients and UCTRL with enable 1, then
   set UCTRL.commit.
3. Set FRAME_PERIOD and FSYNC_WIDTH, then CTRL with the timer and the lanes' fsync enable.
   The cameras start on ``cam_fsyncN`` and each unit starts at its camera's next frame.
4. To change a unit, write its programmed copy and set commit again. To change the alpha
   map or a corner origin, first disable both units of the corner by commit, and wait until
   USTATUS shows them disabled.
