# refs_part power grid: M1 and M2 rails, M5 and M6 straps, M6 supply pins

source [file join [file dirname [info script]] setup.tcl]

read_stage scan

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The M6 straps are the partition's supply pins, which the top reaches from
# M7. The M5 straps run over the SRAMs and reach their M4 supply pins.
define_pdn_grid -name core_grid -voltage_domains CORE -pins M6
add_pdn_stripe -grid core_grid -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core_grid -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core_grid -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core_grid -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.6
add_pdn_connect -grid core_grid -layers {M1 M2}
add_pdn_connect -grid core_grid -layers {M2 M5}
add_pdn_connect -grid core_grid -layers {M5 M6}

define_pdn_grid -name sram_grid -voltage_domains CORE -macro -default -orient {R0 MY} \
  -halo [list $env(MACRO_HALO) $env(MACRO_HALO) $env(MACRO_HALO) $env(MACRO_HALO)]
add_pdn_connect -grid sram_grid -layers {M4 M5}

pdngen

check_supplies [report_file pdn supplies]
save_stage pdn
