set corner_tags {slow SS fast FF}
set corners [list $::env(VIEW_CORNER) [dict get $corner_tags $::env(VIEW_CORNER)]]
set from_stage finish
source flow/load.tcl
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# PARASITICS
read_spef $build/finish/snipefly_tob.spef

# TIMING VIEW
file mkdir $build/views
write_timing_model -library_name snipefly_tob_$::env(VIEW_CORNER) $build/views/snipefly_tob_$::env(VIEW_CORNER).lib
