source /opt/signoff/sdc.tcl

# CLOCKS
# Both clocks shift at the tester's 100 MHz.
set shift_period 10000
create_clock -name clk -period $shift_period [get_ports clk]
create_clock -name cfg_clk -period $shift_period [get_ports cfg_clk]
set_clock_uncertainty -setup [expr {0.03 * $shift_period}] [get_clocks {clk cfg_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk cfg_clk}]

# MODE
# Shift mode holds the scan enable high, so every flop loads from its chain.
set_case_analysis 1 [get_ports scan_en]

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

# SCAN CHAINS 0 TO 6 AND CORE PORTS, CLK
set clk_ref [at_mean_arrival clk]
set clk_in [get_ports {gw_order_valid gw_order_data[*] gw_ack_ready md_print_valid md_print_data[*]
  md_state_valid md_state_data[*] mc_release_ready
  scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set clk_out [get_ports {gw_order_ready gw_ack_valid gw_ack_data[*] md_print_ready md_state_ready
  mc_release_valid mc_release_data[*]
  scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$clk_ref -max [expr {0.40 * $shift_period}] $clk_in
set_input_delay {*}$clk_ref -min 0 $clk_in
set_output_delay {*}$clk_ref -max [expr {0.40 * $shift_period}] $clk_out
set_output_delay {*}$clk_ref -min 0 $clk_out

# SCAN CHAIN 7 AND REGISTER PORT, CFG_CLK
set cfg_ref [at_mean_arrival cfg_clk]
set cfg_in [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*] scan_in[7]}]
set cfg_out [get_ports {reg_ack reg_rdata[*] scan_out[7]}]
set_input_delay {*}$cfg_ref -max [expr {0.40 * $shift_period}] $cfg_in
set_input_delay {*}$cfg_ref -min 0 $cfg_in
set_output_delay {*}$cfg_ref -max [expr {0.40 * $shift_period}] $cfg_out
set_output_delay {*}$cfg_ref -min 0 $cfg_out

# CROSSINGS BETWEEN CFG_CLK AND CLK
# Chains never cross domains, but the macros still load from both sides while shifting. The clocks stay
# asynchronous, so crossings keep their bound of one period and have no hold check.
set_max_delay -ignore_clock_latency $shift_period -from [get_clocks cfg_clk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency $shift_period -from [get_clocks clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]

# ASYNCHRONOUS RESETS
# Resets are held still while shifting. Each keeps its synchronizer's bound from a zero input delay on its own
# domain's clock, and has no hold check.
set_input_delay {*}$clk_ref 0 [get_ports rst_n]
set_input_delay {*}$cfg_ref 0 [get_ports cfg_rst_n]
set_max_delay -ignore_clock_latency $shift_period -from [get_ports {rst_n cfg_rst_n}]
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]
