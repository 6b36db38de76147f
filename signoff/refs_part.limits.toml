# refs_part: one pyramid-store partition, hardened once and placed eight times
kind = "block"
kit = "asap7"

# ceiling: twice the partition estimate of 24,000 cells
cells = 48000

[limits]
# 3% at 1.25 x peak is 2.4% at peak, shared 1.8% top and 0.6% partition
ir_drop_pct = 0.6

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power.macro_mw]
# SRAM power is estimated at 3 mW an instance and 5 mW for each 256x128 bank.
# Sign-off adds these figures to each instance's Liberty power, which is
# already 2.98 to 3.06 mW with the clock running every cycle (1.345 pJ a clock
# edge and 0.129 mW of leakage), so only the difference is given here.
fakeram7_64x256 = 0.05
fakeram_256x64 = 0.05
fakeram7_256x32 = 0.05
fakeram_256x128 = 2.0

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

# throughput: a 4x4 block every 20/LANES cycles
[[goal]]
figure = "block_lane_cycles"
value = "bench_block_interval_cycles * bench_lanes"
max = 20.05

[[goal]]
figure = "bench_lanes"
min = 2
max = 5

# outline at RTL freeze: the partition's core holds its cells, taps and
# macros at 51.8% (about the planned 53%) in a die of 170.64 x 147.15 um
[[goal]]
figure = "die_area_um2"
max = 25200
