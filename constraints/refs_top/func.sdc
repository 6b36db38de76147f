# refs_top in functional mode
set core_period 943
set apb_period 5000
set north_budget 380
set axi_budget 470
set apb_budget 2250

# Scan muxes and clock gates' test enables are held off in functional operation.
set_case_analysis 0 [get_ports test_mode]
# Scan enable is low outside test, so shift paths are left out here.
set_case_analysis 0 [get_ports scan_en]

set constraints [file dirname [info script]]
source [file join $constraints common.sdc]
source [file join $constraints at_speed.sdc]
