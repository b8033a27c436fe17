# The specification's limits for the level ccm. Paths and lists that follow
# the implementation belong in signoff/ccm.toml, which includes this file.

kind = "block"
kit = "ihp-sg13g2"

# about 31,000 cells planned; the ceiling is twice that
cells = 62000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
# a crossing or an asynchronous input is bounded by one core clock period
max_delay_ns = 8.695

# clocks, functional mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 8.695
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 15.15
uncertainty_ns = [0.05, 0.45]

# clocks, scan shift at 25 MHz
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = ["hclk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.45]

# pixel interface
[[timing.port]]
name = ["pix_in_*"]
modes = ["func"]
input_ns = [0.0, 3.9]

[[timing.port]]
name = ["pix_out_*"]
modes = ["func"]
output_ns = [0.0, 3.5]

# AHB-Lite and interrupt
[[timing.port]]
name = ["hresetn", "hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hwdata*", "hready"]
modes = ["func"]
input_ns = [0.0, 7.6]

[[timing.port]]
name = ["hreadyout", "hresp", "hrdata*", "irq"]
modes = ["func"]
output_ns = [0.0, 7.6]

# SRAM BIST, registered on both sides by the chip's BIST controller on clk
[[timing.port]]
name = ["bist_*"]
modes = ["func"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.5]

# every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# drivers and loads, every port and mode
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

# throughput: the workload run prints FIGURE pixels_per_cycle
[[goal]]
figure = "bench_pixels_per_cycle"
min = 1.0

# latency: every streaming run prints FIGURE latency_cycles
[[goal]]
figure = "bench_max_latency_cycles"
max = 13

[[goal]]
figure = "latency_spread_cycles"
value = "bench_max_latency_cycles - bench_min_latency_cycles"
max = 0

# outline at RTL freeze: 52% utilization of the scan-inserted netlist and its SRAMs,
# a 2:1 rectangle of core 2105.76 x 1054.62 um and die 2115.36 x 1062.18 um
[[goal]]
figure = "die_area_um2"
max = 2250000

[[goal]]
figure = "core_aspect_ratio"
value = "core_width_um / core_height_um"
min = 1.98
max = 2.02
