# bev_compositor

`bev_compositor` is the bird's-eye-view compositor of a parking-assist camera ECU on
sky130hd. It takes four camera lanes (1280 x 800 YUV 4:2:2 at 30 frames/s, each on its own
forwarded PCLK), averages each 4:1 into a six-row SRAM window, and renders one ground-plane
image through four homography units that share one reciprocal pipeline, with bilinear
sampling and alpha-weighted seams. The result leaves as a 64-bit valid/ready write stream
to the frame-store writer. The block is one flat level with nine
`sky130_sram_2kbyte_1rw1r_32x512_8` macros and runs its core at 78 MHz.

<img src="runs/r04_routed.png" alt="Routed layout, filler cells hidden" width="320">

The block is **not signed off**. The last whole sign-off run (run 5, RTL of commit 49596bb
at the outline of RTL freeze, with the ECO stage) gave SIGNOFF FAIL with three checks open:
setup at ss misses 1.234 ns on 15 alpha SRAM read paths behind a weak repeater that the ECO
put in, 2,225 pins exceed the slew limit at ss, and the stock clock tree leaves the core_clk
port registers 0.775 ns from their mean. Structure, antennas, DRC and LVS pass, and hold
holds at every corner. The core clock tree is now built by hand (run 6): on placement
estimates it cuts core_clk insertion from 8.25 to 4.34 ns and skew from 2.56 to 1.35 ns at
ss, still over the 3.5 and 0.7 ns targets. Run 6 routed the new tree with no overflow and
no routing or antenna violation, and had not reached sign-off when this was written. Every
miss stands in `signoff/pending` with its figure.

## Targets

Figures come from run 5 (RTL of commit 49596bb, flow of commit 7a4468f, whole sign-off
run) unless the row says otherwise. "Run N" is a record in `runs/`.

| Target | Specification | Measured | Source |
|---|---|---|---|
| core clock | 12.82 ns at ss, hold at ff | setup -1.234 ns at ss (15 alpha SRAM read paths behind an ECO clkbuf_1); hold +0.031 ns | run 5, sign-off |
| camera and host clocks | 13.468 ns, 20 ns | met at every corner in both modes | run 5, sign-off |
| throughput | at most 2.0 core cycles a pixel per unit | 2.0 | `test=workload` |
| size | planned 38,000 cells | 88,857 cells from the flow's synthesis | run 5, sign-off |
| outline | 1.6:1, long side west, 45% utilization | 2,375 x 3,800 um (9,025,000 um2), 45.1% after routing | run 5, `scripts/check_floorplan.tcl` |
| skew | core 0.7 ns, each PCLK 0.5 ns | core 2.627 ns at ss, 0.947 ns at ff (stock tree); tree by hand 1.345 ns at ss, 0.557 ns at ff on placement estimates; PCLK lanes 0 and 2 0.836 and 0.779 ns at ss | run 5 extracted, run 6 tree stage, `scripts/clock_report.tcl` |
| insertion delay | core 3.5 ns, PCLK 3.0 ns | core 8.145 ns at ss (stock tree); tree by hand 4.336 ns at ss, 1.728 ns at ff on placement estimates; PCLK at most 2.818 ns | run 5 extracted, run 6 tree stage |
| camera capture spread | 0.8 ns per lane at ss and ff | lane 1 1.309 ns at ss, the others at most 0.271 ns; at most 0.386 ns at ff | run 5, `scripts/lane_report.tcl` |
| static IR drop | 3% per rail, 4 mW per SRAM added | 0.37% (VDD) and 0.38% (VSS), fed at the met5 strap ends on the west and east edges | run 5, sign-off |
| power | | 122.5 mW on the workload at tt | run 5, sign-off |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 20 of 20; both survivors proved equivalent | `make test`, `make mutant-proofs` |
| scan | full scan, 8 chains stitched by location | 8 chains, 28,480 bits flushed through the final netlist | run 5, `scripts/scan_shift.sh` |
| coverage | 90% of lines and branches | 99.7% of lines, 99.3% of branches | `make test` |

## Build and test

The test command is

    make test

It runs the reference model's checks, the sign-off command's function checks (lock,
design, bench, mutants and coverage), and the four-state run, and ends with one count line. CI
(`.ci/run`) installs what it uses, runs `make test`, then `make ci-flow`: synthesis,
floorplan and global placement with their checks (unconstrained endpoints, constraints
that match nothing, illegal macros, unconnected supplies, and `scripts/check_floorplan.tcl`
for utilization, keep-out, pin sides, macro orientation and routing layers), and the early
sign-off run on the placed database.

`make place`, `make cts`, `make route`, `make eco` and `make final` carry the flow on, each
stage kept while the hash of its inputs is unchanged. The ECO stage works on the routed
block in two rounds, each on parasitics extracted by OpenRCX with the kit's rules and cut
resistances. A round repairs slew, capacitance and hold with the resizer, splits every net
still over 0.45 ns of slew at ss (a twin beside a clock driver, a buf_8 for the far half of
a signal net's loads), legalizes only new and resized cells, and routes their nets again,
each routing attempt in a session of its own. `make signoff` builds to GDS, runs the
whole sign-off and then the project's own checks (`scripts/own_checks.sh`: clock report,
lane report, floorplan, four-state and scan shift). `make bad-inputs` runs each own check on
a bad input that it must fail, and `make mutant-proofs` proves the two mutants that the
bench cannot kill equivalent to the design (CI runs it). Point `build/` at a scratch folder
first if the checkout is small.

The sign-off command judges everything that it checks. Where the project adds checks of its
own (clock insertion and skew, camera capture spread, utilization over the core less the
keep-out, the four-state run and the scan shift simulation), their misses stand in
`signoff/pending` under keys without a colon. Known weaknesses of the own checks: the
four-state run misses a register without reset whose next value does not depend on its own
state, since the clocks run during reset; the lane report of run 5 found lane 1 late on one
data bit, not yet traced; current density in the grid is judged by no check (specification,
Static drop).

`make handoff` writes the hand-off views (GDS, LEF, Liberty for both modes at ss, tt and ff,
SPEF, SDC, netlist, pin order and lane report) from the final routed database into
`build/handoff/`, and `make handoff-check` checks the LEF, the pin order and the Liberty
arcs against the routed block (integration notes). The Liberty views carry no derate,
because the timing-model writer ignores it. `make power-sources` rewrites the IR feed points
in `signoff/bev_compositor.power_sources.toml` from the routed database.

The project needs these installed tools, read in place:

- `signoff`, the machine's sign-off command, which is the project's sign-off (only
  SIGNOFF PASS is signed off)
- OpenROAD-flow-scripts at `$FLOW_HOME`, with OpenROAD, Yosys (with `read_slang`) and KLayout
- the sky130A PDK at `$PDK_ROOT`, with `sky130_fd_sc_hd` and `sky130_sram_macros`
- Verilator 5 and Icarus Verilog
- Python 3 with pytest (CI installs it)
- SymbiYosys (`sby`) with Z3, for the mutant proofs

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review, integration notes |
| `rtl/` | SystemVerilog, one module per file, top `bev_compositor` |
| `model/` | bit-exact reference model of the datapath |
| `tb/` | self-checking top-level testbench |
| `tests/` | case generator and its generated cases, the four-state bench |
| `flow/` | flow library, block scripts and constraints by mode |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration and the locked limits |
| `runs/` | run table and run records |
