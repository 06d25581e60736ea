# Monohull-PVR clocks, port budgets and clock crossings

# Sign-off's shift mode sets PVR_MODE to shift, and both clocks then run at 25 MHz.
set pvr_mode [expr {[info exists ::env(PVR_MODE)] ? $::env(PVR_MODE) : "func"}]
set clk_core_period 8.695
set hclk_period 12.5
if {$pvr_mode eq "shift"} {
  set clk_core_period 40.0
  set hclk_period 40.0
}

# clocks
create_clock -name clk_core -period $clk_core_period [get_ports clk_core]
create_clock -name hclk -period $hclk_period [get_ports hclk]
set_clock_uncertainty -setup 0.26 [get_clocks {clk_core hclk}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_core hclk}]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# drive and load, in the kit's pF
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_inputs]
set_load 0.020 [all_outputs]

# Port budgets count from the registers' mean clock arrival once the tree is built.
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk_core]
set hclk_edge [at_mean_arrival hclk]

# channel command and status
set channel_in [get_ports {cmd*_ready sts*_data* sts*_valid}]
set channel_out [get_ports {cmd*_data* cmd*_valid sts*_ready}]
set_input_delay {*}$core_edge -max 3.1 $channel_in
set_input_delay {*}$core_edge -min 0.0 $channel_in
set_output_delay {*}$core_edge -max 3.5 $channel_out
set_output_delay {*}$core_edge -min 0.0 $channel_out

# host write stream and read-back
set stream_in [get_ports {wr_data* wr_last wr_valid rb_data* rb_tag* rb_last rb_valid}]
set stream_out [get_ports {wr_ready rb_ready}]
set_input_delay {*}$core_edge -max 3.5 $stream_in
set_input_delay {*}$core_edge -min 0.0 $stream_in
set_output_delay {*}$core_edge -max 3.5 $stream_out
set_output_delay {*}$core_edge -min 0.0 $stream_out

# parity output stream
set parity_in [get_ports par_ready]
set parity_out [get_ports {par_data* par_tag* par_last par_valid}]
set_input_delay {*}$core_edge -max 3.9 $parity_in
set_input_delay {*}$core_edge -min 0.0 $parity_in
set_output_delay {*}$core_edge -max 3.9 $parity_out
set_output_delay {*}$core_edge -min 0.0 $parity_out

# AXI4 buffer read port
set axi_in [get_ports {axi_arready axi_rid axi_rdata* axi_rresp* axi_rlast axi_rvalid}]
set axi_out [get_ports {axi_arid axi_araddr* axi_arlen* axi_arsize* axi_arburst* axi_arvalid axi_rready}]
set_input_delay {*}$core_edge -max 4.3 $axi_in
set_input_delay {*}$core_edge -min 0.0 $axi_in
set_output_delay {*}$core_edge -max 3.9 $axi_out
set_output_delay {*}$core_edge -min 0.0 $axi_out

# AHB-Lite register port and interrupt
set ahb_in [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set ahb_out [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp irq}]
set_input_delay {*}$hclk_edge -max 5.0 $ahb_in
set_input_delay {*}$hclk_edge -min 0.0 $ahb_in
set_output_delay {*}$hclk_edge -max 5.0 $ahb_out
set_output_delay {*}$hclk_edge -min 0.0 $ahb_out

# resets
# Both resets assert asynchronously and are released through pvr_reset_sync in each
# domain, so their paths get a bound of one core period in place of a budget, and no hold check.
set resets [get_ports {rst_core_n hresetn}]
set_max_delay $clk_core_period -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# register bridge, hclk to clk_core
# The request toggle crosses through pvr_sync, and the address and write data that it
# announces stay held in hclk until the acknowledge returns. One clk_core period keeps them
# ahead of the synchronized toggle.
set core_captures [get_pins {u_bridge.u_req_sync.stage1*/D u_bridge.c_addr*/D u_bridge.c_wdata*/D u_bridge.c_write*/D}]
set_max_delay $clk_core_period -ignore_clock_latency -from [get_clocks hclk] -to $core_captures
set_false_path -hold -from [get_clocks hclk] -to $core_captures

# register bridge and interrupt, clk_core to hclk
# The acknowledge toggle and the interrupt level cross through pvr_sync, and the read data
# stays held in clk_core from the acknowledge to the next request. One hclk period keeps it
# ahead of the synchronized toggle.
set hclk_captures [get_pins {u_bridge.u_ack_sync.stage1*/D u_bridge.h_rdata*/D u_ahb.u_irq_sync.stage1*/D}]
set_max_delay $hclk_period -ignore_clock_latency -from [get_clocks clk_core] -to $hclk_captures
set_false_path -hold -from [get_clocks clk_core] -to $hclk_captures
