# refs_top in scan capture, launch on capture at speed
set core_period 943
set apb_period 5000
set north_budget 380
set axi_budget 470
set apb_budget 2250

# Test mode selects the raw resets and the scan clock gate enables for the whole test.
set_case_analysis 1 [get_ports test_mode]
# Capture is launch on capture, so scan enable is low for the at-speed pulses.
set_case_analysis 0 [get_ports scan_en]

set constraints [file dirname [info script]]
source [file join $constraints common.sdc]
source [file join $constraints at_speed.sdc]

# The tester holds the raw core reset steady for a whole shift period around
# every capture pulse, and test_mode lets it through the reset bypasses of the
# top and of every partition, to their registers and to the readies and
# valids at the ports. Those paths are bounded by that period, as its value
# never changes between a launch and its capture.
set_max_delay -ignore_clock_latency -from [get_ports core_rst_n] 10000
