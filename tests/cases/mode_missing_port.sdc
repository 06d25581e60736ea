# Functional mode with the scan enable under a name that the design does not have
set_case_analysis 0 [get_ports scan_enable]
set_case_analysis 0 [get_ports test_mode]
