# Monohull-PVR scan ports, read after the main constraints

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk_core]
set hclk_edge [at_mean_arrival hclk]

# scan chains 0 to 6 on clk_core, chain 7 on hclk
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_edge -max 2.0 $core_scan_in
set_input_delay {*}$core_edge -min 0.0 $core_scan_in
set_output_delay {*}$core_edge -max 2.0 $core_scan_out
set_output_delay {*}$core_edge -min 0.0 $core_scan_out
set_input_delay {*}$hclk_edge -max 2.0 [get_ports {scan_in[7]}]
set_input_delay {*}$hclk_edge -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$hclk_edge -max 2.0 [get_ports {scan_out[7]}]
set_output_delay {*}$hclk_edge -min 0.0 [get_ports {scan_out[7]}]
