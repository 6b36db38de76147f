# refs_part for layout repair, all four modes at once
set core_period 943
set north_input_budget 420
set north_output_budget 440

# No case analysis on test_mode, scan_en or bist_mode, so repair sees the
# func, shift, capture and bist paths together, scan enable among them, at the
# func period. Sign-off times each mode with its own file, which holds them.

source [file join [file dirname [info script]] common.sdc]

# test_mode is held by case analysis in all four sign-off modes, so no path
# starts at it there. Left free here, it would reach the ready outputs
# through the reset bypass in the same cycle.
set_false_path -from [get_ports test_mode]

# Scan enable switches only in shift, which sign-off times at 10 ns, and
# capture is launch on capture with it held low. Ten func periods (9.43 ns)
# for its setup stay inside the shift period, and keep repair from
# rebuffering its tree for speed. Hold stays at the launch edge.
set_multicycle_path -setup 10 -from [get_ports scan_en]
set_multicycle_path -hold 9 -from [get_ports scan_en]
