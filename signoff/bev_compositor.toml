include = ["signoff/bev_compositor.limits.toml", "signoff/bev_compositor.power_sources.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/flow/results/sky130hd/bev_compositor/base/1_2_yosys.v"
odb = "build/flow/results/sky130hd/bev_compositor/base/6_final.odb"
gds = "build/flow/results/sky130hd/bev_compositor/base/6_final.gds"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

# BENCHES

# The round robin of the output arbiter under back-pressure, which the top-level testbench
# leaves unchecked because the interface leaves the order between units free.
[[extra_bench]]
top = "bev_compositor_turn_tb"
files = ["tests/turn/turn_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+seed=1", "+seed=2"]

# FAULTS

# The round-robin pointer moving in stalled cycles passes the top-level testbench and must fail
# the round-robin bench. The coverage and mutants checks stop with an error on a failing run,
# which is no catch, so the bench's own script is the test that must fail.
[[fault]]
name = "arbiter_turn_in_stall"
patch = "tests/faults/arbiter_turn_in_stall.patch"
command = "tests/turn/run.sh"
says = "round robin: beat"

# MODES

[[mode]]
name = "func"
sdc = ["flow/constraints/bev_compositor.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/bev_compositor.shift.sdc"]

# CROSSINGS

[[crossing]]
scheme = "synchroniser"
from = ["u_lane*.u_fifo.wr_gray"]
reason = "Gray write pointer of each camera FIFO, into the core clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_lane*.u_fifo.rd_gray"]
reason = "Gray read pointer of each camera FIFO, back into its PCLK for the full flag"

[[crossing]]
scheme = "qualified"
from = ["u_lane*.u_fifo.storage*"]
reason = "FIFO words stay in the PCLK domain and are read through a mux on the read pointer, which advances only behind the synchronized write pointer"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.req", "u_apb_bridge.ack"]
reason = "four-phase request and acknowledge of the host bridge"

# Synthesis names the held access registers after the bridge outputs that they drive.
[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.bus_we", "u_apb_bridge.bus_addr", "u_apb_bridge.bus_wdata"]
reason = "held access, loaded before the request rises and sampled by the register bus behind the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.ack_rdata", "u_apb_bridge.ack_err"]
reason = "held response, loaded before the acknowledge rises and sampled on the host side behind the synchronized acknowledge"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset.stage2"]
reason = "released core reset, seen in apb_clk where it clears the bridge's request side"

[[crossing]]
scheme = "reset"
from = ["u_global_regs.lane_reset"]
modes = ["func"]
reason = "lane soft reset bit, which asserts the PCLK reset synchronizer of its lane asynchronously and is released on PCLK"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "apb_rst_n"]
modes = ["func"]
reason = "pin resets, asserted asynchronously and released through a reset synchronizer in every domain they clear"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "apb_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses every reset synchronizer, so the pins clear the flops directly, and the tester holds both resets released while it shifts"

# TIMING

[[timing.macro_pin]]
name = ["*.u_macro/addr0*", "*.u_macro/addr1*", "*.u_macro/wmask0*"]
reason = "the SRAM view limits these inputs to 0.04 ns, which no cell can drive, so the SDC holds them with the whole design to 0.5 ns"

# SCAN

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in by the flow after synthesis, and scan_en is 0 in functional use"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to another"

[[allow]]
what = "constant_output"
names = ["out_data[61]", "out_data[62]", "out_data[63]"]
reason = "the top three bits of an output beat are reserved and always 0 (interface, Output stream)"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are 32-bit words, so the byte address bits 1:0 are ignored (interface, Ports)"
