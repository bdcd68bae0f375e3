kind = "block"
kit = "sky130hd"

# About 38,000 cells are planned. The bar stands at twice that, since synthesis settings alone move the count by half.
cells = 76000

[[corner]]
name = "ss_100C_1v60"
role = "slow"

[[corner]]
name = "tt_025C_1v80"
role = "typical"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"

[limits]
ir_drop_pct = 3

[routing]
top_layer = "met4"
top_supply_layer = "met5"

# Each SRAM is counted at 4 mW on top of what its Liberty gives.
[power]
macro_mw = { sky130_sram_2kbyte_1rw1r_32x512_8 = 4.0 }

# CLOCKS
# Setup uncertainty is 3% of each period, rounded up to the picosecond.

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 12.82
uncertainty_ns = [0.05, 0.385]

[[timing.clock]]
name = "cam_pclk*"
modes = ["func"]
period_ns = 13.468
uncertainty_ns = [0.05, 0.405]

[[timing.clock]]
name = "apb_clk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

# Scan shift has one test clock at 20 MHz.
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

# PORTS

# Camera data and syncs are valid from 2.2 ns before to 1.2 ns after their own PCLK edge at the pins.
[[timing.port]]
name = ["cam_data*", "cam_hsync*", "cam_vsync*"]
modes = ["func"]
input_ns = [1.2, 11.268]
against = "pin"

# Output stream to the adjacent frame-store writer.
[[timing.port]]
name = "out_*"
modes = ["func"]
input_ns = [0.0, 5.1]
output_ns = [0.0, 5.8]

# Frame sync and interrupt go to pads far away.
[[timing.port]]
name = ["cam_fsync*", "irq"]
modes = ["func"]
output_ns = [0.0, 7.0]

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# In scan shift the tester takes 40% of the cycle on each side.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10.0

# GOALS

# Each homography unit sustains one pixel every two core cycles in a burst.
[[goal]]
figure = "bench_unit_cycles_per_pixel"
max = 2.0

# The outline of RTL freeze is 2,375 x 3,800 um (1.6:1, long side west), which gives 45% utilization
# over the core less the PLL keep-out.
[[goal]]
figure = "die_area_um2"
max = 9025000
