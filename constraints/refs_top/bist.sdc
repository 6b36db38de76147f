# refs_top during a BIST run
set core_period 943
set apb_period 5000
set north_budget 380
set axi_budget 470
set apb_budget 2250

# Scan is off during a BIST run.
set_case_analysis 0 [get_ports test_mode]
# Scan enable is low during a BIST run.
set_case_analysis 0 [get_ports scan_en]
# The BIST controller holds every partition's collars selected for the whole run.
set_case_analysis 1 [get_pins u_part*/bist_mode]

set constraints [file dirname [info script]]
source [file join $constraints common.sdc]
source [file join $constraints at_speed.sdc]
