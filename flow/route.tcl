set from_stage cts
source flow/load.tcl
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_layer_adjustment

# GLOBAL ROUTE
file mkdir $build/route
global_route -congestion_iterations 100 -allow_congestion -congestion_report_file $build/route/congestion.rpt
estimate_parasitics -global_routing
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -start_incremental
global_route -end_incremental
repair_antennas -iterations 5 -ratio_margin 30
puts "route: [llength [get_cells -quiet hold*]] hold buffers"
report_worst_slack -max
report_worst_slack -min
report_tns

# DETAILED ROUTE
set_thread_count $threads
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -droute_end_iter 64 \
  -output_drc $build/route/drc.rpt -verbose 0
check_antennas

# SAVE
write_db $build/route/route.odb
write_def $build/route/route.def

# EXTRACTION
# Written after the database, since extraction drops the router's patches. The next stage repairs hold on it.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/route/route.spef
report_worst_slack -max
report_worst_slack -min
