# bev_compositor

`bev_compositor` is the bird's-eye-view compositor of a parking-assist camera ECU on
sky130hd. It takes four camera lanes (1280 x 800 YUV 4:2:2 at 30 frames/s, each on its own
forwarded PCLK), averages each 4:1 into a six-row SRAM window, and renders one ground-plane
image through four homography units that share one reciprocal pipeline, with bilinear
sampling and alpha-weighted seams. The result leaves as a 64-bit valid/ready write stream
to the frame-store writer. The block is one flat level with nine
`sky130_sram_2kbyte_1rw1r_32x512_8` macros and runs its core at 78 MHz.

<img src="runs/r13_routed.png" alt="Routed layout of run 13" width="320">

The block is **not signed off**. It is signed off only when the whole run gives SIGNOFF PASS
and every own check of the project passes. Release 1.2 (RTL of commit f5876ea) has a layout
that passes the sign-off command: run 13 (`runs/r13_clean_run.rst`), through its ECO rounds
and the last ECO of commit 25e4c62, gives SIGNOFF PASS with 28 checks, setup +0.190 ns at ss
and hold +0.104 ns at ff. One own check fails: the clock report, where the core tree reads
4.087 ns of insertion and 1.073 ns of skew at ss against 3.5 and 0.7 ns (`signoff/pending`).
The lane report, the floorplan check, the four-state run on the final netlist and the scan
shift pass, and every hand-off view was written and its eight checks passed. Run 13's
whole flow was not run from one commit: the stages to routing ran on f5876ea, the ECO rounds
on 313e975 (rounds 3 to 6 again from round 2's database) and the last ECO on 25e4c62, all on
the RTL of f5876ea; a checkout of the current commit rebuilds the same stages, but has not
been run from empty. Release 1.1's latest whole run (run 12) gave SIGNOFF FAIL on
`electrical`; release 1.0 (run 9) passed the sign-off command with its clock report failing.

## Releases

Each release is named by the commit of the run that backs it. A release is made only from a
run that the rule above signs off; 1.1 and 1.2 are not released yet.

### 1.2, commit f5876ea: not released

Two RTL repairs, each with a bench run that failed before it and passes after it:

- Seam clear under back-pressure. A seam beat that would clear its corner now waits at the
  head of its queue while the other unit of the corner still holds a beat of an older frame
  number, so the beats of two frames never leave interleaved for one corner and each corner
  is cleared once per frame (interface, Seams and Frames). The held head takes its turn of
  the round robin with an empty output cycle, which keeps the hold off the grant path, and
  the arbiter registers the lane reset bits that reach it from the register block. Runs
  `seam_stall` (corner 0 at one, two and four pipelines) and `seam_corners` (every corner in
  both orders).
- Result FIFO depth. The homography unit's result FIFO has 9, 6 and 5 entries with four, two
  and one reciprocal pipelines (specification, Rates), so every unit keeps one pixel per two
  cycles at the shortest lines that the interface states (8, 16 and 24 pixels). Four
  pipelines had 8 entries and one pipeline 4. Run `rate` and the rate bench (`make rate`).

The ECO also buffers an output port over its slew limit, and a last ECO stage (`make
eco_last`) follows its rounds with named repairs (specification, Clock tree, ECO). Run 13
(`runs/r13_clean_run.rst`) is the whole run of this release: SIGNOFF PASS, with the own clock
report failing (above).

### 1.1, commit f024681: not released

The core_clk tree is built anew in `flow/bev_compositor/clock_tree.tcl`: seven cell levels,
four of them clkinv_16 inverters that carry the long wires (pin, tap, spine, arm), two
clkbuf_16 levels that fan out near the sinks (zone, distribution), and the clock gates
themselves at the leaves, cloned so that each clone stands at its own cluster of registers.
Every level's net is capped on extracted capacitance, reached through a wire factor per
level and an estimate of the detour round the SRAMs; zones stay within one channel; wire is
shared down chains of cells and a repeater takes a net still over its cap; SRAM clock pins
come 0.2 ns early; the tree is balanced top-down with one delay cell in front of each early
branch (specification, Clock tree). Every camera and host clock port gets a buffer by its
pin, and camera-tree nets are mended in passes. The ECO stage never touches a clock net and
splits signal nets from 0.43 ns. Single-load signal nets over 450 um of global route get
buf_8 repeaters along their route before timing repair at global routing. Run 12
(`runs/r12_clean_run.rst`) is the latest whole run; it gave SIGNOFF FAIL (above). Against
run 11, sign-off's slew misses fell from 98 pins to 2, the alpha SRAM read meets setup, and
the hold buffers fell from 1,509 to 1,190 (run 9: 5,154); the core tree's extracted
insertion and skew rose from 4.051 and 0.898 ns to 4.234 and 1.084 ns, and lane 3's capture
spread from 0.267 to 1.317 ns. Run 11 (`runs/r11_clean_run.rst`, commit 7f8c65e) was the
first whole run of the release.

### 1.0, commit cc387f7

The first release: the frozen RTL of commit 49596bb, the flow to routing of commit 9c7bcd8
and the ECO of commit 051a3db, backed by run 9 (`runs/r09_clean_run.rst`): SIGNOFF PASS
with 28 checks, every hand-off view built and its eight checks passed. Records and documents
up to commit 073b8a8 belong to it. Its `clock_report` own check failed: core_clk insertion
5.857 ns and skew 3.239 ns at ss against 3.5 and 0.7 ns, so release 1.0 was not signed off
by the rule above either, although its README said so.

## Targets

Figures come from run 13 (RTL of commit f5876ea, last ECO of commit 25e4c62), the latest
whole run, of release 1.2, unless the row says otherwise. "Run N" is a record in `runs/`.

| Target | Specification | Measured | Source |
|---|---|---|---|
| core clock | 12.82 ns at ss, hold at ff | setup +0.190 ns at ss in `func` (`u_out_arbiter.read_ptr[4]` to `count[2]`); hold +0.104 ns at ff (run 12: +0.080 and +0.103 ns) | run 13, sign-off |
| camera and host clocks | 13.468 ns, 20 ns | met at every corner in both modes | run 13, sign-off |
| throughput | at most 2.0 core cycles a pixel per unit | 2.0, and no beat gap over 4 cycles at the shortest full-rate lines (24, 16 and 8 pixels at one, two and four pipelines) on the RTL of f5876ea | `test=workload`, `test=rate`, `make rate` |
| size | planned 38,000 cells | 85,588 cells from the flow's synthesis; 82,871 without buffers and ties | run 13, sign-off |
| outline | 1.6:1, long side west, 45% utilization | 2,375 x 3,800 um (9,025,000 um2), 45.4% after routing over the core less the keep-out | run 13, `floorplan` own check |
| skew | core 0.7 ns, each PCLK 0.5 ns | **missed**: core 1.073 ns at ss, 0.397 ns at ff (run 12: 1.084 and 0.402 ns); PCLK at most 0.365 ns at ss and 0.149 ns at ff | run 13 extracted, `scripts/clock_report.tcl` |
| insertion delay | core 3.5 ns, PCLK 3.0 ns | **missed**: core 4.087 ns at ss, 1.567 ns at ff (run 12: 4.234 and 1.597 ns); PCLK at most 2.548 ns | run 13 extracted |
| camera capture spread | 0.8 ns per lane at ss and ff | met: at most 0.562 ns at ss (lane 1) and 0.164 ns at ff; lanes 2 and 3 read 0.827 and 0.890 ns at ss before the last ECO's delay cells | run 13, `scripts/lane_report.tcl` |
| clock slew | 0.5 ns at ss on every pin, 150 ps at tt on register clock pins | met; worst register clock pin 137.4 ps at tt (179 ps before the last ECO) | run 13, sign-off `electrical` and `clocks` |
| signal slew | 0.5 ns at ss | met; worst 0.424 ns at an SRAM address pin | run 13, sign-off |
| static IR drop | 3% per rail, 4 mW per SRAM added | 0.39% (VDD) and 0.40% (VSS), fed at the met5 strap ends on the west and east edges | run 13, sign-off |
| power | | 133.1 mW on the workload at tt (run 12: 130.8 mW) | run 13, sign-off |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 in control; the three survivors (the chroma load, the pix_retire reset and the clear of the walk's line count) are proved equivalent | `make function` and `make mutant-proofs` on the RTL of commit f5876ea |
| scan | full scan, 8 chains stitched by location | 8 chains, 14,223 flops and 5 lockup latches, 28,960 bits flushed through the final netlist | run 13, `scripts/scan_shift.sh` |
| coverage | 90% of lines and branches | 99.7% of lines, 99.3% of branches | `make test` |

## Build and test

The test command is

    make test

It runs the reference model's checks, the sign-off command's function checks (lock,
design, bench, mutants, coverage and the planted faults), the four-state run on the RTL, the
rate bench of the result FIFO depths (`make rate`) and the round-robin bench (`make turn`),
and ends with one count line. The sign-off command's
bench builds the default configuration (one reciprocal pipeline) only. The `seam_stall`,
`seam_corners` and `rate` runs also pass at two and four pipelines, in copies of the
checkout whose `RECIP_PIPES` default is edited by hand (`signoff run ... --only bench`);
CI does not run them so.
`SIGNOFF_CORES=N` limits the sign-off command's simulations to N CPUs.

The interface leaves the order of beats between units free, so the top-level testbench,
which is locked, checks each unit's beats in their own order only, and a fault that moves
the output arbiter's round-robin pointer in stalled cycles passes all of its runs. The
round-robin bench `tests/turn/turn_tb.sv` holds the arbiter to the specification's rule
(Units: out_arbiter): on the rate case of the build's reciprocal pipelines, with out_ready
low until every unit has read all its rows and filled its queue, then high in half of the
cycles at random, each of the next 256 beats must come from the unit after the one before
it; every beat is also checked against the case. `make turn` builds it with Verilator and
runs seeds 1 and 2. The sign-off command runs it as an extra bench in its coverage and
mutants checks (not at a release, where the locked bench alone binds, and not in its bench
check), and its faults check plants that arbiter fault
(`tests/faults/arbiter_turn_in_stall.patch`) in a copy of the project and requires `make
turn`'s script to fail with a round-robin miss. At one, two and four pipelines (copies with
the `RECIP_PIPES` default edited by hand) both seeds pass, and the fault fails seeds 1 to 3
at one pipeline. The bench checks the rotation only while all four units have a beat; how
the grant skips a unit without one, and the turn of a held seam head, are not checked at
the ports.

CI (`.ci/run`) installs what it uses and then runs two jobs side by side, each with its own
log in `build/ci/`. The function job (`function.log`) runs `make test` and then `make
mutant-proofs`. The flow job (`flow.log`) runs `make ci-flow`: synthesis, floorplan and
global placement, two checks of the globally placed database, and the early sign-off run
on it. The first check fails on an unconstrained endpoint, a constraint that matches
nothing, an illegal macro or an unconnected supply. The second, `scripts/check_floorplan.tcl`
(alone as `make floorplan-check`), holds the database and `flow/config.mk` to the floorplan
and scan targets:

- signals on met1 to met4, in the settings and in the database
- no row, cell or wire in the PLL keep-out, which a hard placement blockage and a routing
  obstruction on every layer cover
- the nine SRAMs fixed, in their rows, in MX (rows 0 and 2) or R0
- every one of the 218 signal pins on its edge, within its span, on met2 or met3
- eight scan chains, each from `scan_in[k]` through scan flops and lockup latches to
  `scan_out[k]`, every flop a scan flop in exactly one chain, and the lengths of the
  stitching's cut (seven chains of one length, the last with the rest)
- utilization within 40.6 to 45.1%, the band for the globally placed block
  (specification, Floorplan)

Its chain and utilization lines are copied into `flow.log`. CI prints each job's exit
status and time, and the last lines of a failed job's log, and fails when either job
fails. The flow keeps its 8 threads, and the function job gets the rest of the CPUs, but
at least three. On commit 1ffdb01, with
7 CPUs beside run 11's detailed routing, CI passed in 18 minutes 48 seconds (function job
15 minutes 25 seconds, flow job 18 minutes 48 seconds); on commit 87e6fd3, alone on the
15-CPU machine, in 19 minutes 17 seconds (function job 13 minutes 4 seconds on 7 CPUs, flow
job 19 minutes 17 seconds); on commit 6d7ef41, alone, in 18 minutes 12 seconds (function
job 12 minutes 8 seconds, flow job 18 minutes 8 seconds); on commit 445a110, with 3 and later
7 CPUs beside run 13's ECO, in 34 minutes 56 seconds (function job, now with the rate bench
and three mutant proofs, 34 minutes 56 seconds; flow job 27 minutes 49 seconds); on commit
275a9e2, alone on the machine with an empty HOME, in 21 minutes 37 seconds (function job,
now with the round-robin bench and the faults check, on 7 CPUs, 21 minutes 37 seconds; flow
job 19 minutes 54 seconds). Run 9's CI took 32 to 39 minutes with the jobs one after the
other.

`make place`, `make cts`, `make route`, `make eco`, `make eco_last` and `make final` carry the flow on, each
stage kept while the hash of its inputs is unchanged. The hash also covers the RTL and SDC
file names, which are absolute, so a checkout at another path builds every stage again. The ECO stage works on the routed
block in rounds, each on parasitics extracted by OpenRCX with the kit's rules and cut
resistances, until a round finds no pin over 0.43 ns of slew, setup of at least 0.05 ns and
hold of at least 0.02 ns, or finds only a setup miss, at most six. Run 12 took all six: its
rounds 5 and 6 changed nothing but still read the `irq` output port over 0.43 ns, and the ECO
does not repair an output port, so the setup-only rule never applied (it was checked once,
on run 11's round 4 run again alone). A round repairs slew and capacitance with the
resizer, moves the buffers that the resizer put in onto the routed wire of their net, splits
every signal net still over 0.43 ns of slew at ss or over its capacitance limit (repeaters
placed on the routed wire for a net with one load, a buf_8 for the far half of a net's
loads, a repeater by the pin for an input port), repairs hold to 0.1 ns, and then removes
delay cells that hold repair had stacked on paths with less than 0.3 ns of setup slack,
where at least 0.25 ns of hold remains. It legalizes only new and resized cells and routes
their nets again, each routing attempt in a session of its own. It never resizes, twins or
buffers a clock net with more than one load: such a pin over its limit is reported and left
to the tree stage. The ECO keeps its result as `5_4_eco.odb`, and the last ECO stage
(`flow/bev_compositor/eco_last.tcl`) makes one round of named repairs on it: runs of buffers
on paths under 0.1 ns of setup slack rebuilt on a route clear of the macros, SRAM outputs over
150 um of wire buffered at the macro edge, a buffer beside each pin with an antenna fault, a
clkbuf_8 beside the driver of each clock net whose registers read over 0.14 ns of clock slew at tt, and a
delay cell on the early bits of a lane whose capture spreads over 0.70 ns at ss. Point `build/` at a scratch folder first if the checkout is
small.

`make signoff` builds to GDS, runs the whole sign-off and then the project's own checks
(`scripts/own_checks.sh`), each on the final database that sign-off judges, and prints
which design each check ran on:

| Own check | Design | Fails on |
|---|---|---|
| `clock_report` | `6_final.odb` with sign-off's SPEF at ss and ff | clock insertion or skew over its target |
| `lane_report` | `6_final.odb` with sign-off's SPEF at ss and ff | a lane's capture spread over 0.8 ns |
| `floorplan` | `6_final.odb`, as the routed block | any item of the CI check above, and utilization outside 43 to 47% |
| `four_state` | the netlist that OpenROAD writes from `6_final.odb`, less the physical-only cells, with the kit's cell models and the run-time SRAM copy | a control output unknown after reset, or no verdict within 120 s of simulation |
| `scan_shift` | the shift cone of the netlist written from `6_final.odb` | a chain that does not flush |

The four-state run of `make test` and CI simulates the RTL as Yosys writes it instead.
`make bad-inputs` runs each own check once on a bad copy of the clock-tree database (for the
four-state run, every irq_status flop without its reset), and the floorplan check on bad
copies of the globally placed database (a cell in the keep-out, 0.5 mm2 of cells added,
0.3 mm2 of logic gates removed, one scan input moved onto another chain). Each must fail. `make
mutant-proofs` proves the three mutants that the bench cannot kill equivalent to the design,
each by k-induction in a miter of the design and a mutant made from the RTL as it stands (CI
runs it). On the RTL of commit f5876ea, on one CPU shared with other work, the chroma load
proof took 61 s, the pix_retire reset proof 920 s and the walk line count proof 87 s.

The sign-off command judges everything that it checks. Where the project adds checks of its
own (clock insertion and skew, camera capture spread, utilization over the core less the
keep-out, the four-state run and the scan shift simulation), their misses stand in
`signoff/pending` under keys without a colon. Known weaknesses of the own checks: the
four-state run misses a register without reset whose next value does not depend on its own
state, since the clocks run during reset, and it never judges `scan_out`, which is valid
only in test mode and carries the state of each chain's last flop; current density in the
grid is judged by no check (specification, Static drop).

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
| `tests/` | case generator and its generated cases, the four-state bench, the rate and round-robin benches, the planted faults |
| `flow/` | flow library, block scripts and constraints by mode |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration and the locked limits |
| `runs/` | run table and run records |
