set from_stage macros
source flow/load.tcl
set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]

# Port names of a bus, most significant bit first.
proc bus {name width} {
  set bits {}
  for {set bit [expr {$width - 1}]} {$bit >= 0} {incr bit -1} { lappend bits "$name\[$bit\]" }
  return $bits
}

# CLOCK, SOUTH-WEST CORNER
# The chip's tree delivers clk here and balances the block against the gateway and the matching core from it.
place_pin -pin_name clk -layer $pin_layer_vertical -location [list [expr {$pin_corner_keepout + 1.0}] 0] \
  -force_to_die_boundary

# GATEWAY, WEST CENTRE
set gateway [concat gw_order_valid gw_order_ready [bus gw_order_data 160] gw_ack_valid gw_ack_ready [bus gw_ack_data 64]]
set centre [expr {$die_height / 2.0}]
set_io_pin_constraint -pin_names $gateway -region left:[expr {$centre - 40}]-[expr {$centre + 40}]
set_io_pin_constraint -pin_names $gateway -group -order

# MARKET DATA AND SURVEILLANCE, NORTH EDGE, WEST PART
set market [concat md_print_valid md_print_ready [bus md_print_data 64] md_state_valid md_state_ready [bus md_state_data 96]]
set_io_pin_constraint -pin_names $market -region top:[expr {$pin_corner_keepout + 6}]-[expr {$die_width * 0.45}]
set_io_pin_constraint -pin_names $market -group -order

# MATCHING CORE, EAST EDGE
# The release queue's head register is fenced beside these pins (flow/place.tcl).
set matching [concat mc_release_valid mc_release_ready [bus mc_release_data 160]]
set_io_pin_constraint -pin_names $matching -region right:[expr {$die_height * 0.15}]-[expr {$die_height * 0.55}]
set_io_pin_constraint -pin_names $matching -group -order

# REGISTER PORT, RESETS, SCAN AND CFG_CLK, SOUTH EDGE, WEST PART
set south [concat rst_n cfg_clk cfg_rst_n reg_req reg_we reg_ack [bus reg_addr 16] [bus reg_wdata 32] [bus reg_rdata 32] \
  scan_en [bus scan_in 8] [bus scan_out 8]]
set_io_pin_constraint -pin_names $south -region bottom:[expr {$pin_corner_keepout + 8}]-[expr {$die_width * 0.40}]
set_io_pin_constraint -pin_names $south -group -order

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance $pin_corner_keepout \
  -min_distance 2 -min_distance_in_tracks

# SAVE
file mkdir $build/pins
write_db $build/pins/pins.odb
write_def $build/pins/pins.def
