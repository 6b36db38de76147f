# settings for the R180 case, as in the partition config but for the window

MACRO_HALO := 2
PIN_CHANNEL := 10
MAX_ROUTING_LAYER := M6
SCAN_CHAINS := 4

# The case holds macros and a dozen flops, about 35% of its core.
PLACED_UTILIZATION_MIN := 30
PLACED_UTILIZATION_MAX := 53

# The case has no spare cells.
SPARE_CLUSTERS := 0
