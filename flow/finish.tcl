set from_stage route
source flow/load.tcl
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose

# EXTRACTION
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_min_period -scale_port_delays

# SAVE
file mkdir $build/finish
write_db $build/finish/finish.odb
write_def $build/finish/snipefly_tob.def
write_verilog $build/finish/snipefly_tob.v
write_spef $build/finish/snipefly_tob.spef
write_sdc $build/finish/snipefly_tob.sdc
write_abstract_lef -bloat_occupied_layers $build/finish/snipefly_tob.lef
