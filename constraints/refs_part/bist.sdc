# refs_part with the BIST collars driving the SRAMs
set core_period 943
set north_input_budget 420
set north_output_budget 440

# Scan is off during a BIST run.
set_case_analysis 0 [get_ports test_mode]
# Scan enable is low during a BIST run.
set_case_analysis 0 [get_ports scan_en]
# The collars drive every SRAM for the whole run, so only their paths into the SRAMs are timed.
set_case_analysis 1 [get_ports bist_mode]

source [file join [file dirname [info script]] common.sdc]
