# refs_top for layout repair, all four modes at once
set core_period 943
set apb_period 5000
set north_budget 380
set axi_budget 470
set apb_budget 2250

# No case analysis on test_mode, scan_en or the partitions' bist_mode, so
# repair sees the func, shift, capture and bist paths together at the func
# periods. Sign-off times each mode with its own file, which holds them.
set constraints [file dirname [info script]]
source [file join $constraints common.sdc]
source [file join $constraints at_speed.sdc]

# test_mode is held by case analysis in all four sign-off modes, so no path
# starts at it there. Left free here, it would reach the ready outputs
# through the reset bypasses in the same cycle.
set_false_path -from [get_ports test_mode]
# The raw core reset reaches the ports' readies and valids through the reset
# bypasses only in capture, where it is bounded by the shift period.
set_max_delay -ignore_clock_latency -from [get_ports core_rst_n] -to [all_outputs] 10000
# In the partitions the raw reset also reaches every register through the
# reset bypasses when test_mode is high, which the partition views carry as
# arcs under test_mode. Capture bounds those by the shift period, and here
# they would meet the func bound, so the partitions' test_mode pins are held
# low for repair. The reset wires to the partitions are then repaired to the
# func bound, as sign-off times them in func mode.
set_case_analysis 0 [get_pins u_part*/test_mode]
# The AXI outputs leave from the port gates' branches, which the tree clocks
# before the partitions' registers. Flat timing counts the output budgets from
# the mean arrival of every register of the chip, most of them in the
# partitions, and there these outputs read up to 7 ps short of hold at the
# fast corner. Repair gives them 20 ps more hold than sign-off asks.
set_output_delay {*}$core -min -20 $axi_outputs
# For setup the same count costs more. The core port reset synchroniser
# drives the AXI valids and ready through a few gates, and it is clocked from
# the centre tree with the port registers. Here the mean arrival falls on a
# register of that tree, whose shared buffers take about 60 ps off the path;
# flat timing's mean falls on a partition register that shares only the
# trunk, and lies about 20 ps earlier. So the same path read 85 ps worse in
# flat timing than here. Repair gives the AXI outputs 100 ps more setup than
# sign-off asks; every other AXI output path had more than 130 ps to spare.
set_output_delay {*}$core -max [expr {$axi_budget + 100}] $axi_outputs

# Scan enable switches only in shift, where it has half of the 10 ns period
# after its input delay. This bound takes the place of the crossing bounds
# between core and APB, which would otherwise hold it to a core period.
set_max_delay -from [get_ports scan_en] 5000
