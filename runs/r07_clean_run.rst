Run 7: whole run from a clean checkout
======================================

Run 7 is the whole flow and sign-off from an empty build folder: ``make signoff
RECORD=--record`` in a fresh clone of commit aea0e51, with ``build/`` pointing at an empty
folder and an empty home. The RTL is the frozen RTL of commit 49596bb. Against run 6 it adds
two changes at the tree stage and a new ECO stage.

- The tree builder hung the vsync capture flops of lanes 0 and 3 straight on first-level
  nets of their PCLK trees (0.54 and 0.36 ns of clock slew at tt on run 6's sign-off,
  and the earliest arrivals of those lanes). After the tree is built, a register on a net
  that also drives clock buffers now gets a clkbuf_4 leaf of its own (two in run 7).
- The camera and host leaves take at most 20 sinks, as in the core tree, because a lane 1
  leaf of 31 sinks reached about 0.17 ns of clock slew at tt.
- The ECO stage works in two rounds on OpenRCX parasitics with the kit's cut resistances,
  keeps buf_1 and buf_2 out of its repairs, splits every net still over 0.45 ns of slew at
  ss, and routes each attempt in a session of its own (run 6 record).

The run was stopped once, as planned, when routing had ended, and the checkout was moved
to commit 50796f5, which holds the new ECO stage. The same command then kept synthesis to
routing by their hashes and went on from the ECO. During the ECO's first round the
checkout was moved again, to f97b725 and then 98f57f0 (ECO attempts and pending rows only).
A running OpenROAD session keeps reading the script that it opened, so the first round ran
the ECO of 50796f5 and the second round the ECO of 98f57f0. The first round's script did
not yet keep the cells that it had freed, so their three names were written into the
build's list of freed cells by hand before the second round began routing.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (8 threads)
     - Result
   * - synthesis, floorplan
     - 3 min
     - 88,857 cells from synthesis
   * - placement
     - 21 min
     -
   * - tree stage
     - 18 min
     - 1,291 buffers on long nets (1,773 cells resized), 3,286 hold buffers for 3,882
       endpoints; worst slack +0.89 ns setup, +0.15 ns hold on estimates
   * - global routing with repair
     - 22 min
     - no overflow; 319 buffers for 395 slew misses; 659 hold endpoints within the 0.15 ns
       margin, none below +0.092 ns
   * - detailed routing
     - 80 min
     - 0 violations; antenna rounds of 51, 7, 1 and 0 nets (run 6: 1,090, 6, 1, 0)
   * - ECO, round 1
     - 55 min
     - on extracted parasitics: 357 slew and 3 capacitance misses with a 10% margin, 251
       cells resized and 24 buffers; no hold miss; then 112 nets still over 0.45 ns split
       (386 new or changed cells); routing stopped on reset pins without an access point in
       three attempts and routed in the fourth, with one antenna round of 4 nets
   * - ECO, round 2
     - 
     - on the first round's routed block: 84 slew and 4 capacitance misses, 36 cells
       resized, 11 buffers, 5 hold buffers; 42 nets split (93 new or changed cells)
   * - GDS
     - TBD
     -
   * - sign-off
     - TBD
     -

Hold buffers at the tree stage by the pin that they feed: 1,672 scan data inputs (SCD),
1,247 functional data inputs (D), and 367 inputs of logic cells inside paths. The margin
stays 0.15 ns, the gap between placement estimates and sign-off in run 4.

Camera trees at the tree stage (placement estimates, ss): lanes 0 to 3 skew 0.301, 0.166,
0.148 and 0.212 ns, against 0.538, 0.238, 0.162 and 0.531 ns in run 6. The core tree is
unchanged (4.427 ns and 1.429 ns at ss, 1.712 and 0.536 ns at ff).
