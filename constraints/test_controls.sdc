# Scan enable and test mode in the flow, where no case analysis holds them

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk_core]
set hclk_edge [at_mean_arrival hclk]

set test_controls [get_ports {scan_en test_mode}]
set_input_delay {*}$core_edge -max 2.0 $test_controls
set_input_delay {*}$core_edge -min 0.0 $test_controls
set_input_delay {*}$hclk_edge -max 2.0 -add_delay $test_controls
set_input_delay {*}$hclk_edge -min 0.0 -add_delay $test_controls

# The tester drives both controls toward each domain on that domain's own clock, so a
# launch on one clock is never captured on the other.
set_false_path -from [get_clocks clk_core] -through $test_controls -to [get_clocks hclk]
set_false_path -from [get_clocks hclk] -through $test_controls -to [get_clocks clk_core]

# test_mode stays fixed for a whole test and changes only with the clocks stopped, so its
# paths into the reset bypass and the clock gates get two cycles.
set_multicycle_path 2 -setup -from [get_ports test_mode]
set_multicycle_path 1 -hold -from [get_ports test_mode]
