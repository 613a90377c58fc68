# Gibbon-SKE four-lane part (LANES = 4) at 1.25 GHz (160 GBd divided by
# 128). Everything but the size and the outline is as in the two-lane
# part's 1.25 GHz grade.
kind = "block"
kit = "asap7"

# About 55,200 cells are planned at four lanes: 44,529 synthesized at two
# lanes and about 5,350 for each further lane. The size bar is 1.5 times
# this value, which puts it at twice the plan.
cells = 73600

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Macro power at full activity
[power]
macro_mw.fakeram7_256x32 = 1.5
macro_mw.fakeram_256x64 = 1.5
macro_mw.fakeregfile_128x64 = 2.0

# Main and fabric clocks, functional mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.8
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.060]

# Scan shift at 100 MHz
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["hclk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.060]

# Tap inputs on clk. The neighbors keep their share of the cycle from the
# 1.125 GHz part: 400 ps of 888.9 is 45.0%, 360 ps at this period
[[timing.port]]
name = ["tx_tap_*", "rx_tap_*"]
modes = ["func"]
input_pct = [0.0, 45.0]

# Monitor outputs on clk: 355 ps of 888.9 is 39.94%, 319.5 ps at this period
[[timing.port]]
name = ["tx_mon_*", "rx_mon_*"]
modes = ["func"]
output_pct = [0.0, 39.94]

# AHB-Lite inputs on hclk, the reset included
[[timing.port]]
name = ["hresetn", "hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hburst*", "hprot*", "hmastlock", "hready", "hwdata*"]
modes = ["func"]
input_ns = [0.0, 0.900]

# AHB-Lite outputs and interrupt on hclk
[[timing.port]]
name = ["hrdata*", "hreadyout", "hresp", "irq"]
modes = ["func"]
output_ns = [0.0, 0.900]

# Neighbors' interface cell and pin load, every port and mode
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Throughput: a frame pair in 4,608 + 2,048/L cycles, from the sustained workload
[[goal]]
figure = "frame_pair_excess_cycles"
value = "bench_frame_pair_cycles - (4608 + 2048 / bench_lanes)"
max = 0

# Pass-through latency, west port to east port
[[goal]]
figure = "bench_passthrough_cycles"
max = 4

# Outline fixed at the four-lane RTL freeze: 2.4:1 at 52% utilization, a die
# of 295.488 x 123.120 um. It never grows.
[[goal]]
figure = "die_area_um2"
max = 36380.5
