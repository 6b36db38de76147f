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

# In shift every scan flop takes SI, so the functional crossings between the
# core and APB domains, which end on D pins, are not captured, and their hold
# is left out as at speed. The chains cross between the domains only through
# lockup latches into SI pins, and those paths stay timed.
set_false_path -hold -from [get_clocks apb_clk] \
  -to [get_pins -of_objects [all_registers -clock core_clk -edge_triggered] -filter "lib_pin_name == D"]
# The same for the crossings from the core to APB.
set_false_path -hold -from [get_clocks core_clk] \
  -to [get_pins -of_objects [all_registers -clock apb_clk -edge_triggered] -filter "lib_pin_name == D"]
