# exceptions of the at-speed modes (func, capture, bist)

# APB and core crossings
# Configuration and write pointers cross between APB and core as held data with
# a synchronized handshake, so each path only needs to settle within a core period.
set_max_delay -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk] $core_period
# No hold check across asynchronous clocks.
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
# Pointers and reset status back to APB, bounded the same way.
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk] $core_period
# No hold check across asynchronous clocks.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]

# scan ports
# Scan enable is low in these modes, so the scan flops take D and scan_in
# reaches nothing that is used. The library keeps an SI setup check without a
# condition, so these paths are bounded by the shift period instead, which
# also bounds the slices that start on an APB flop. Hold stays.
set_max_delay -ignore_clock_latency -from [get_ports {scan_in[*]}] 10000
# The tester strobes scan_out only in shift, and the specification gives the
# scan ports half of the 10 ns shift period in every mode. A chain ends up to
# 1.4 mm from the west end, so the at-speed modes take that budget here.
set_max_delay -ignore_clock_latency -to [get_ports {scan_out[*]}] 5000
