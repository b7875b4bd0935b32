source /opt/signoff/sdc.tcl

# CLOCK CLK
# CLK_PERIOD_PS selects the 800 MHz grade (1250) or the 850 MHz grade (1176); the first grade runs at 1298.
if {[info exists ::env(CLK_PERIOD_PS)]} {
  set clk_period $::env(CLK_PERIOD_PS)
} else {
  set clk_period 1298
}
create_clock -name clk -period $clk_period [get_ports clk]
# Setup uncertainty is 3% of the first grade's period, rounded up to 39 ps, and stays there at 800 and 850 MHz.
set_clock_uncertainty -setup 39 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# CLOCK CFG_CLK
set cfg_period 10000
create_clock -name cfg_clk -period $cfg_period [get_ports cfg_clk]
set_clock_uncertainty -setup [expr {0.03 * $cfg_period}] [get_clocks cfg_clk]
set_clock_uncertainty -hold 8 [get_clocks cfg_clk]

# MODE
# Functional mode holds the scan enable low, so the scan flops time through their data pins.
set_case_analysis 0 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The macros have a typical view only, so their own delays take 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# FANOUT
# Clock nets stay inside this too, by the tree builder's cluster sizes.
set_max_fanout 40 [current_design]

# GATEWAY, CLK
set clk_ref [at_mean_arrival clk]
set gw_in [get_ports {gw_order_valid gw_order_data[*] gw_ack_ready}]
set gw_out [get_ports {gw_order_ready gw_ack_valid gw_ack_data[*]}]
set_input_delay {*}$clk_ref -max [expr {0.40 * $clk_period}] $gw_in
set_input_delay {*}$clk_ref -min 0 $gw_in
set_output_delay {*}$clk_ref -max [expr {0.40 * $clk_period}] $gw_out
set_output_delay {*}$clk_ref -min 0 $gw_out

# MARKET DATA AND SURVEILLANCE, CLK
set md_in [get_ports {md_print_valid md_print_data[*] md_state_valid md_state_data[*]}]
set md_out [get_ports {md_print_ready md_state_ready}]
set_input_delay {*}$clk_ref -max [expr {0.45 * $clk_period}] $md_in
set_input_delay {*}$clk_ref -min 0 $md_in
set_output_delay {*}$clk_ref -max [expr {0.45 * $clk_period}] $md_out
set_output_delay {*}$clk_ref -min 0 $md_out

# MATCHING CORE, CLK
set mc_in [get_ports mc_release_ready]
set mc_out [get_ports {mc_release_valid mc_release_data[*]}]
set_input_delay {*}$clk_ref -max [expr {0.50 * $clk_period}] $mc_in
set_input_delay {*}$clk_ref -min 0 $mc_in
set_output_delay {*}$clk_ref -max [expr {0.50 * $clk_period}] $mc_out
set_output_delay {*}$clk_ref -min 0 $mc_out

# SCAN CHAINS 0 TO 6, CLK
set scan_clk_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set scan_clk_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$clk_ref -max [expr {0.40 * $clk_period}] $scan_clk_in
set_input_delay {*}$clk_ref -min 0 $scan_clk_in
set_output_delay {*}$clk_ref -max [expr {0.40 * $clk_period}] $scan_clk_out
set_output_delay {*}$clk_ref -min 0 $scan_clk_out

# REGISTER PORT, CFG_CLK
set cfg_ref [at_mean_arrival cfg_clk]
set reg_in [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set reg_out [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$cfg_ref -max [expr {0.40 * $cfg_period}] $reg_in
set_input_delay {*}$cfg_ref -min 0 $reg_in
set_output_delay {*}$cfg_ref -max [expr {0.40 * $cfg_period}] $reg_out
set_output_delay {*}$cfg_ref -min 0 $reg_out

# SCAN CHAIN 7, CFG_CLK
set_input_delay {*}$cfg_ref -max [expr {0.40 * $cfg_period}] [get_ports {scan_in[7]}]
set_input_delay {*}$cfg_ref -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$cfg_ref -max [expr {0.40 * $cfg_period}] [get_ports {scan_out[7]}]
set_output_delay {*}$cfg_ref -min 0 [get_ports {scan_out[7]}]

# CROSSINGS BETWEEN CFG_CLK AND CLK
# The register port hands its request and acknowledge through two-flop synchronizers, and holds address, data and
# read data stable while the other side samples them. The clocks are asynchronous, so hold is not checked, and
# every crossing path is bounded to one clk period to keep the synchronizers' settling time.
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks cfg_clk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]

# ASYNCHRONOUS RESETS
# rst_n and cfg_rst_n arrive at any time and pass a two-flop synchronizer in their own domain. Each gets a zero
# input delay on that domain's clock only to start a timed path, which is bounded to the domain's period and has
# no hold check.
set_input_delay {*}$clk_ref 0 [get_ports rst_n]
set_max_delay -ignore_clock_latency $clk_period -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_input_delay {*}$cfg_ref 0 [get_ports cfg_rst_n]
set_max_delay -ignore_clock_latency $cfg_period -from [get_ports cfg_rst_n]
set_false_path -hold -from [get_ports cfg_rst_n]
