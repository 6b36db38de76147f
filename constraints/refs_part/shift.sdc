# refs_part in scan shift at 100 MHz
set core_period 10000
set north_input_budget [expr {$core_period / 2.0}]
set north_output_budget [expr {$core_period / 2.0}]

# Test mode selects the raw reset and the scan clock gate enables for the whole test.
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] common.sdc]
