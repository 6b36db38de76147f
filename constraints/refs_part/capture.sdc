# refs_part in scan capture, launch on capture at speed
set core_period 943
set north_input_budget 420
set north_output_budget 440

# Test mode selects the raw reset and the scan clock gate enables for the whole test.
set_case_analysis 1 [get_ports test_mode]
# Capture is launch on capture, so scan enable is low for the at-speed pulses.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] common.sdc]
