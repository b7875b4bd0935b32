set from_stage route
source flow/load.tcl
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# FILL
# Only filler cells go in after routing: decap cells carry metal that can break spacing to the routed wires.
filler_placement $fill_cells
global_connect
check_placement -verbose

# SAVE LAYOUT
# The database and DEF are written ahead of extraction, which drops the router's patches.
file mkdir $build/finish
write_db $build/finish/finish.odb
write_def $build/route/final.def
# The router ends M4 wires on the fakeram signal pins 24 nm from the macro's supply stripes; the DEF gets
# those ends pulled back to the pin's outer half (see the script).
exec python3 scripts/trim_pin_tips.py $build/route/final.def $build/route/final.def
write_verilog $build/finish/snipefly_tob.v

# EXTRACTION
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_min_period -scale_port_delays

# HAND-OFF VIEWS
write_spef $build/finish/snipefly_tob.spef
write_sdc $build/finish/snipefly_tob.sdc
write_abstract_lef -bloat_occupied_layers $build/finish/snipefly_tob.lef
