# Scan shift sign-off mode

# Shift holds the scan enable and test mode, which opens the clock gates and bypasses the reset synchronizers.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]
