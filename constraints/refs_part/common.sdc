# refs_part constraints shared by the four modes

# core clock
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# drivers and loads
# Timing views are written with timing_view set, because the port's driving cell
# would otherwise be counted into every arc of the view.
if {![info exists timing_view] || !$timing_view} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM views are typical only, so their cells get twice the derate.
set sram_cells [get_lib_cells {*/fakeram7_64x256 */fakeram_256x64 */fakeram7_256x32 */fakeram_256x128}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# north edge, tile input and search port
set north_inputs [get_ports {tin_valid tin_data[*] tin_sop tin_eop srch_req_valid srch_req_addr[*]}]
set north_outputs [get_ports {tin_ready srch_req_ready srch_rsp_valid srch_rsp_data[*]}]
set_input_delay {*}$core -max $north_input_budget $north_inputs
set_input_delay {*}$core -min 0 $north_inputs
set_output_delay {*}$core -max $north_output_budget $north_outputs
set_output_delay {*}$core -min 0 $north_outputs

# south edge, registered by the relays in the band
set south_budget [expr {$core_period / 2.0}]
set south_inputs [get_ports {cs_ready cfg_width_tiles[*] bist_mode bist_op[*] bist_addr[*] bist_data}]
set south_outputs [get_ports {cs_valid cs_data[*] cs_last bist_fail bist_fail_sram[*] bist_fail_addr[*]}]
set_input_delay {*}$core -max $south_budget $south_inputs
set_input_delay {*}$core -min 0 $south_inputs
set_output_delay {*}$core -max $south_budget $south_outputs
set_output_delay {*}$core -min 0 $south_outputs

# scan
set scan_inputs [get_ports {scan_in[*] scan_en test_mode}]
set_input_delay {*}$core -max $south_budget $scan_inputs
set_input_delay {*}$core -min 0 $scan_inputs
set_output_delay {*}$core -max $south_budget [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]

# reset
# The reset is asserted asynchronously and released through the reset synchronizer,
# so only its delay to the synchronizer and, in test modes, to the registers is bounded.
set_max_delay -ignore_clock_latency -from [get_ports core_rst_n] $core_period
# No hold check on the reset for the same reason, since its edges are not timed to the clock.
set_false_path -hold -from [get_ports core_rst_n]
