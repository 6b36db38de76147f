# refs_part in functional mode
set core_period 943
set north_input_budget 420
set north_output_budget 440

# Scan muxes and clock gates' test enables are held off in functional operation.
set_case_analysis 0 [get_ports test_mode]
# Scan enable is low outside test, so shift paths are left out here.
set_case_analysis 0 [get_ports scan_en]
# The BIST collars are passive in functional operation, so the SRAMs see only the logic.
set_case_analysis 0 [get_ports bist_mode]

source [file join [file dirname [info script]] common.sdc]
