# bev_compositor

`bev_compositor` is the bird's-eye-view compositor of a parking-assist camera ECU on
sky130hd. It takes four camera lanes (1280 x 800 YUV 4:2:2 at 30 frames/s, each on its own
forwarded PCLK), averages each 4:1 into a six-row SRAM window, and renders one ground-plane
image through four homography units that share one reciprocal pipeline, with bilinear
sampling and alpha-weighted seams. The result leaves as a 64-bit valid/ready write stream
to the frame-store writer. The block is one flat level with nine
`sky130_sram_2kbyte_1rw1r_32x512_8` macros and runs its core at 78 MHz.

<img src="runs/r09_routed.png" alt="Routed layout of run 9" width="320">

The block is **signed off**: run 9, the whole flow and sign-off from a clean checkout on
the frozen RTL of commit 49596bb, gave SIGNOFF PASS (28 checks passed, none open). Setup is
met at every corner in both modes (+0.449 ns at ss), hold at ff by +0.052 ns, no pin is
over its slew, capacitance or fanout limit, and DRC, LVS, antennas and IR drop pass. One
own check of the project stays open: the core clock tree misses the specification's
insertion and skew targets (5.857 ns and 3.239 ns at ss in run 9, against 3.5 and 0.7 ns;
best 4.634 and 1.885 ns in run 7, before the ECO's clock repeaters). It stands in
`signoff/pending` with its cause, and sign-off's own clock checks (clock slew, port
registers) pass.

## Release 1.0

Release 1.0 is the design of commit cc387f7, on which run 9's sign-off ran, with the
records and documents that follow it up to the tag `1.0`. Run 9 (`runs/r09_clean_run.rst`)
backs it: one `make signoff RECORD=--record` and one `make handoff` from a clean checkout
with an empty build folder, SIGNOFF PASS, every hand-off view built and its eight checks
passed, and `signoff run signoff/bev_compositor.toml --release` on the same database, which
gave SIGNOFF PASS with 29 checks passed (its last lines are in the run record). What
stays open is the `clock_report` row of `signoff/pending`: core_clk insertion and skew over
the specification's 3.5 and 0.7 ns, best 4.634 and 1.885 ns at ss (run 7), because seven
cell levels from a pin on the west edge cannot reach 3.5 ns at ss and the ECO's clock
repeaters for slew add stages (design review, rows 16 to 18). The hand-off views carry no derate (integration notes, SRAM view
and derates).

## Targets

Figures come from run 9 (RTL of commit 49596bb, flow of commit 9c7bcd8 to routing and
051a3db for the ECO, whole sign-off run) unless the row says otherwise. "Run N" is a record
in `runs/`.

| Target | Specification | Measured | Source |
|---|---|---|---|
| core clock | 12.82 ns at ss, hold at ff | setup +0.449 ns at ss (register to register +0.659 ns); hold +0.052 ns at ff | run 9, sign-off |
| camera and host clocks | 13.468 ns, 20 ns | met at every corner in both modes | run 9, sign-off |
| throughput | at most 2.0 core cycles a pixel per unit | 2.0 | `test=workload` |
| size | planned 38,000 cells | 88,857 cells from the flow's synthesis | run 9, sign-off |
| outline | 1.6:1, long side west, 45% utilization | 2,375 x 3,800 um (9,025,000 um2), 44.6% after routing | run 9, `scripts/check_floorplan.tcl` |
| skew | core 0.7 ns, each PCLK 0.5 ns | core 3.239 ns at ss, 1.203 ns at ff (run 7: 1.885 and 0.690 ns); PCLK at most 0.198 ns at ss and 0.071 ns at ff | run 9 extracted, `scripts/clock_report.tcl` |
| insertion delay | core 3.5 ns, PCLK 3.0 ns | core 5.857 ns at ss, 2.183 ns at ff (run 7: 4.634 and 1.721 ns); PCLK at most 2.261 ns | run 9 extracted |
| camera capture spread | 0.8 ns per lane at ss and ff | at most 0.268 ns at ss, 0.021 ns at ff | run 9, `scripts/lane_report.tcl` |
| clock slew | 150 ps at tt on register clock pins | met (sign-off `clocks`, worst 137.6 ps) | run 9, sign-off |
| signal slew | 0.5 ns at ss | met, worst 0.445 ns (an SRAM address pin; run 8: 34 pins over) | run 9, sign-off |
| static IR drop | 3% per rail, 4 mW per SRAM added | 0.35% (VDD) and 0.38% (VSS), fed at the met5 strap ends on the west and east edges | run 9, sign-off |
| power | | 115.8 mW on the workload at tt | run 9, sign-off |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 20 of 20; both survivors proved equivalent | `make test`, `make mutant-proofs` |
| scan | full scan, 8 chains stitched by location | 8 chains, 13,979 flops, 28,480 bits flushed through the final netlist | run 9, `scripts/scan_shift.sh` |
| coverage | 90% of lines and branches | 99.7% of lines, 99.3% of branches | `make test` |

## Build and test

The test command is

    make test

It runs the reference model's checks, the sign-off command's function checks (lock,
design, bench, mutants and coverage), and the four-state run, and ends with one count line.
`SIGNOFF_CORES=N` limits the sign-off command's simulations to N CPUs.

CI (`.ci/run`) installs what it uses and then runs two jobs side by side, each with its own
log in `build/ci/`. The function job (`function.log`) runs `make test` and then `make
mutant-proofs`. The flow job (`flow.log`) runs `make ci-flow`: synthesis, floorplan and
global placement with their checks (unconstrained endpoints, constraints that match
nothing, illegal macros, unconnected supplies, and `scripts/check_floorplan.tcl` for
utilization, keep-out, pin sides, macro orientation and routing layers), and the early
sign-off run on the placed database. CI prints each job's exit status and time, and the
last lines of a failed job's log, and fails when either job fails. The flow keeps its 8
threads, and the function job gets the rest of the CPUs, but at least three.

`make place`, `make cts`, `make route`, `make eco` and `make final` carry the flow on, each
stage kept while the hash of its inputs is unchanged. The ECO stage works on the routed
block in rounds, each on parasitics extracted by OpenRCX with the kit's rules and cut
resistances, until a round finds no pin over 0.45 ns of slew, setup of at least 0.05 ns and
hold of at least 0.02 ns, at most six (run 9: four rounds, and a fifth found the block
clean). A round repairs slew and capacitance with the resizer, moves the buffers that the
resizer put in onto the routed wire of their net, splits every net still over 0.45 ns of slew at ss or over its capacitance limit
(repeaters placed on the routed wire for a net with one load, a buf_8 for the far half of a
signal net's loads, a twin beside a clock driver whose input has room, a repeater by the pin
for an input port), repairs hold to 0.1 ns, and then removes delay cells that hold repair
had stacked on paths with less than 0.3 ns of setup slack, where at least 0.25 ns of hold
remains. It legalizes only new and resized cells and routes their nets again, each routing
attempt in a session of its own. `make signoff` builds to GDS, runs the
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
state, since the clocks run during reset; current density in the grid is judged by no check
(specification, Static drop).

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
