# bev_compositor

`bev_compositor` is the bird's-eye-view compositor of a parking-assist camera ECU on
sky130hd. It takes four camera lanes (1280 x 800 YUV 4:2:2 at 30 frames/s, each on its own
forwarded PCLK), averages each 4:1 into a six-row SRAM window, and renders one ground-plane
image through four homography units that share one reciprocal pipeline, with bilinear
sampling and alpha-weighted seams. The result leaves as a 64-bit valid/ready write stream
to the frame-store writer. The block is one flat level with nine
`sky130_sram_2kbyte_1rw1r_32x512_8` macros and runs its core at 78 MHz.

<img src="runs/r02_placement.png" alt="Placed layout" width="320">

The block is **not signed off**. It has been taken through placement. The clock trees,
routing, GDS and a whole sign-off run are the next work, so the layout targets below are
still open.

## Targets

Figures come from the RTL of commit 5657a11 and the flow of commit 87b6f4c. "Run N" is a record in
`runs/`.

| Target | Specification | Measured | Source |
|---|---|---|---|
| core clock | 12.82 ns at ss, hold at ff | placed, ideal clocks: setup WNS +1.695 ns, TNS 0; hold WNS +0.049 ns | run 2 |
| camera and host clocks | 13.468 ns, 20 ns | placed: WNS +4.844 ns (PCLK), +7.386 ns (APB) | run 2 |
| throughput | at most 2.0 core cycles a pixel per unit | 2.0 | `test=workload` |
| size | planned 38,000 cells | 89,129 cells from the flow's synthesis, 53,698 mapped plainly | run 1 |
| outline | 1.6:1, long side west, 45% utilization | 2,350 x 3,760 um die, 44.1% after placement | run 2 |
| skew | core 0.7 ns, each PCLK 0.5 ns | not measured: no clock tree yet | |
| insertion delay | core 3.5 ns, PCLK 3.0 ns | not measured: no clock tree yet | |
| camera capture spread | 0.8 ns per lane at ss and ff | not measured: no clock tree yet | |
| static IR drop | 3% per rail, 4 mW per SRAM added | not measured: not routed | |
| mutants | 26 of 30, 14 of 20 in control | 27 of 30, 20 of 20 | `make test` |
| scan | full scan, 8 chains stitched by location | 13,979 flops in 8 chains (1,743 to 1,748), 5 lockup latches, shift flush passes | `scripts/scan_shift.sh` on run 2 |
| coverage | 90% of lines and branches | 99.7% of lines, 99.1% of branches | `make test` |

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

`make place`, `make cts`, `make route` and `make final` carry the flow on, each stage kept
while the hash of its inputs is unchanged. `make signoff` builds to GDS and runs the whole
sign-off. Point `build/` at a scratch folder first if the checkout is small.

The project needs these installed tools, read in place:

- `signoff`, the machine's sign-off command, which is the project's sign-off (only
  SIGNOFF PASS is signed off)
- OpenROAD-flow-scripts at `$FLOW_HOME`, with OpenROAD, Yosys (with `read_slang`) and KLayout
- the sky130A PDK at `$PDK_ROOT`, with `sky130_fd_sc_hd` and `sky130_sram_macros`
- Verilator 5 and Icarus Verilog
- Python 3 with pytest (CI installs it)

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
