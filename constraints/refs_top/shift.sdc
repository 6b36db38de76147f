# refs_top in scan shift at 100 MHz
set core_period 10000
set apb_period 10000
set north_budget [expr {$core_period / 2.0}]
set axi_budget [expr {$core_period / 2.0}]
set apb_budget [expr {$apb_period / 2.0}]

# Test mode selects the raw resets and the scan clock gate enables for the whole test.
set_case_analysis 1 [get_ports test_mode]

# The tester runs the core and APB clocks in phase during shift, so chains that
# pass from one to the other through a lockup latch are timed as one domain.
set constraints [file dirname [info script]]
source [file join $constraints common.sdc]
