# Parasitics of one level from its own database, for flat timing

read_db $env(LEVEL_DB)

if {$env(LEVEL_WIRES) eq "extracted"} {
  # Cut resistances in ohms, the kit's values. The platform's wire file
  # gives them in kilohms for the estimates, which the extraction would
  # read as ohms.
  foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  set_extraction_rules_file $env(PLATFORM_DIR)/rcx_patterns.rules
  extract_parasitics
  write_spef $env(LEVEL_SPEF)
} elseif {$env(LEVEL_WIRES) eq "placement"} {
  # A placed level has no wires yet, so they are estimated from where the
  # cells stand. Flat timing on these is for trying the scripts only.
  foreach lib $env(LEVEL_LIBS) {
    read_liberty $lib
  }
  source $env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement -spef_file $env(LEVEL_SPEF)
} else {
  error "LEVEL_WIRES is $env(LEVEL_WIRES), not extracted or placement"
}

if {![file exists $env(LEVEL_SPEF)]} {
  error "no parasitics written to $env(LEVEL_SPEF)"
}
puts "parasitics: $env(LEVEL_SPEF)"
