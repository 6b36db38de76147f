# refs_top: the shared top over eight refs_part partitions
kind = "block"
kit = "asap7"

# ceiling: twice the top's own estimate of 15,000 cells
cells = 30000

[limits]
# 3% at 1.25 x peak is 2.4% at peak, shared 1.8% top and 0.6% partition
ir_drop_pct = 1.8

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# core clock, 1.06 GHz at speed, 100 MHz in scan shift
[[timing.clock]]
name = ["core_clk"]
modes = ["func", "capture", "bist"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# APB clock, 200 MHz, 100 MHz in scan shift
[[timing.clock]]
name = ["apb_clk"]
modes = ["func", "capture", "bist"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["apb_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# TAP clock, 50 MHz in every mode
[[timing.clock]]
name = ["tap_tck"]
modes = ["func", "shift", "capture", "bist"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.028]

# drivers of every input, clocks included
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"

# north edge: tile input and search port, to the adjacent core
[[timing.port]]
name = ["tin*", "srch*"]
modes = ["func", "capture", "bist"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]
load_ff = 5

# south edge: AXI4 write port, to the memory fabric
[[timing.port]]
name = ["axi_*"]
modes = ["func", "capture", "bist"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
load_ff = 5

# west end: APB
[[timing.port]]
name = ["apb_*"]
modes = ["func", "capture", "bist"]
input_ns = [0.0, 2.25]
output_ns = [0.0, 2.25]
load_ff = 10

# west end: TAP, half its period in every mode
[[timing.port]]
name = ["tap_*"]
modes = ["func", "shift", "capture", "bist"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
load_ff = 10

# west end: scan, half its period in every mode
[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func", "shift", "capture", "bist"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
load_ff = 10

# functional ports during scan shift, strobed by the tester like scan
[[timing.port]]
name = ["tin*", "srch*", "axi_*"]
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
load_ff = 5

[[timing.port]]
name = ["apb_*"]
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
load_ff = 10

# throughput: a 4x4 block every 20/LANES cycles
[[goal]]
figure = "block_lane_cycles"
value = "bench_block_interval_cycles * bench_lanes"
max = 20.05

[[goal]]
figure = "bench_lanes"
min = 2
max = 5

# outline at RTL freeze: the 8:1 strip of eight partitions at about 53%, with
# 8 um channels, the south band, the north strip and the west end
[[goal]]
figure = "die_area_um2"
max = 263500
