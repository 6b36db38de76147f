# refs_top constraints shared by the four modes

# clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name apb_clk -period $apb_period [get_ports apb_clk]
create_clock -name tap_tck -period 20000 [get_ports tap_tck]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# port groups
set north_inputs [get_ports {tin*_valid tin*_data[*] tin*_sop tin*_eop srch*_req_valid srch*_req_addr[*]}]
set north_outputs [get_ports {tin*_ready srch*_req_ready srch*_rsp_valid srch*_rsp_data[*]}]
set axi_inputs [get_ports {axi_awready axi_wready axi_bvalid axi_bid[*] axi_bresp[*]}]
set axi_outputs [get_ports {axi_awvalid axi_awaddr[*] axi_awid[*] axi_awlen[*] axi_awsize[*] axi_awburst[*] axi_wvalid axi_wdata[*] axi_wstrb[*] axi_wlast axi_bready}]
set apb_inputs [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]

# drivers and loads
# Timing views are written with timing_view set, because the port's driving cell
# would otherwise be counted into every arc of the view.
if {![info exists timing_view] || !$timing_view} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [concat $north_outputs $axi_outputs]
set_load 10 [concat $apb_outputs [get_ports {tap_tdo scan_out[*]}]]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set apb [at_mean_arrival apb_clk]
set tck [at_mean_arrival tap_tck]

# north edge, tile input and search ports of the eight partitions
set_input_delay {*}$core -max $north_budget $north_inputs
set_input_delay {*}$core -min 0 $north_inputs
set_output_delay {*}$core -max $north_budget $north_outputs
set_output_delay {*}$core -min 0 $north_outputs

# south edge, AXI4 write port
set_input_delay {*}$core -max $axi_budget $axi_inputs
set_input_delay {*}$core -min 0 $axi_inputs
set_output_delay {*}$core -max $axi_budget $axi_outputs
set_output_delay {*}$core -min 0 $axi_outputs

# west end, APB
set_input_delay {*}$apb -max $apb_budget $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max $apb_budget $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# west end, TAP
set_input_delay {*}$tck -max 10000 [get_ports {tap_tms tap_tdi}]
set_input_delay {*}$tck -min 0 [get_ports {tap_tms tap_tdi}]
# TDO is launched on the falling edge of TCK, so its delay counts from that edge.
# Against the rising edge the half-period budget would leave no time at all.
set_output_delay {*}$tck -clock_fall -max 10000 [get_ports tap_tdo]
set_output_delay {*}$tck -clock_fall -min 0 [get_ports tap_tdo]

# west end, scan
set scan_budget [expr {$core_period / 2.0}]
set_input_delay {*}$core -max $scan_budget [get_ports {scan_in[*] scan_en test_mode}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[*] scan_en test_mode}]
set_output_delay {*}$core -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]

# resets
# The zero input delays only give the reset paths a launching clock, so that
# the bounds below apply at every endpoint, the partitions' reset pins included.
# They count from the clock edge at the port, not from the mean arrival at the
# registers, because a delay from the mean arrival would carry the tree's
# insertion delay into the bound, which ignores clock latency.
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_input_delay -clock apb_clk 0 [get_ports apb_rst_n]
set_input_delay -clock tap_tck 0 [get_ports tap_trst_n]
# The core and APB resets are asserted asynchronously and released through
# reset synchronizers, so only their delay is bounded, to one period of their clock.
set_max_delay -ignore_clock_latency -from [get_ports core_rst_n] $core_period
# No hold check on the core reset, since its edges are not timed to the clock.
set_false_path -hold -from [get_ports core_rst_n]
# Bounded like the core reset, for the same reason.
set_max_delay -ignore_clock_latency -from [get_ports apb_rst_n] $apb_period
# No hold check on the APB reset, since its edges are not timed to the clock.
set_false_path -hold -from [get_ports apb_rst_n]
# The TAP is cleared directly by TRST, which is released with TMS high, so the
# TAP stays in Test-Logic-Reset whichever edge sees the release first.
set_max_delay -ignore_clock_latency -from [get_ports tap_trst_n] 10000
# No removal check on TRST, for the same reason.
set_false_path -hold -from [get_ports tap_trst_n]

# TAP and core crossings
# BIST start and status cross between the TAP and the core through two-flop
# synchronizers and held data, so each path only needs to settle within a core period.
set_max_delay -ignore_clock_latency -from [get_clocks tap_tck] -to [get_clocks core_clk] $core_period
# No hold check across asynchronous clocks.
set_false_path -hold -from [get_clocks tap_tck] -to [get_clocks core_clk]
# Status back to the TAP, bounded and synchronized the same way.
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks tap_tck] $core_period
# No hold check across asynchronous clocks.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tap_tck]
