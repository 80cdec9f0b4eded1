# Faujasite-DMS raw noise reduction and demosaic, flat, sky130_fd_sc_hd
kind = "block"
kit = "sky130hd"

# Ceiling at twice the planned 26,000 cells
cells = 52000

# Slow, typical and fast corners
[[corner]]
name = "ss_100C_1v60"
role = "slow"

[[corner]]
name = "tt_025C_1v80"
role = "typical"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"

# Core clock, 78 MHz
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 12.82
uncertainty_ns = [0.05, 0.4]

# Fabric clock, 50 MHz, asynchronous to the core clock
[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

# Scan shift at 20 MHz on both clocks
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = ["hclk"]
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.6]

# Pixel input from the defect block, west edge
[[timing.port]]
name = ["pix_in_*"]
modes = ["func"]
input_ns = [0.0, 5.1]

# RGB output to color correction, across a channel, east edge
[[timing.port]]
name = ["rgb_out_*"]
modes = ["func"]
output_ns = [0.0, 5.8]
load_ff = 40.0

# AHB-Lite slave, south edge
[[timing.port]]
name = ["hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hwdata*", "hready", "hreadyout", "hresp", "hrdata*"]
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Drivers and loads on every port in every mode
[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10.0

[limits]
ir_drop_pct = 3

# Signals on met1 to met4, met5 for power only
[routing]
top_layer = "met4"
top_supply_layer = "met5"

# Static IR drop assumes 3 mW in each SRAM
[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 3.0

# Sustained rate inside a line, from the workload run's FIGURE mpix_per_s
[[goal]]
figure = "bench_mpix_per_s"
min = 78.0

# Outline fixed at RTL freeze, die 2,507.46 x 1,653.76 um at 46% utilization
[[goal]]
figure = "die_area_um2"
min = 4140000
max = 4150000
