set corners {slow SS}
set from_stage final
source flow/load.tcl
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
read_spef $::env(FLOW_SPEF)
write_sdc $::env(VIEW_DIR)/$::env(VIEW_MODE).sdc
