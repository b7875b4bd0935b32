set corner_tags {slow SS typical TT fast FF}
set view_dir $::env(VIEW_DIR)
set corner $::env(VIEW_CORNER)
set corners [list $corner [dict get $corner_tags $corner]]
set from_stage final
source flow/load.tcl
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
read_spef $::env(FLOW_SPEF)

# TIMING VIEW
write_timing_model -library_name snipefly_tob_$corner $view_dir/snipefly_tob_$corner.lib

# LEF AND MODE CONSTRAINTS
# The slow session also writes the abstract, and the SDC of each mode as the tools read it at this revision's
# clock, each from a session of its own.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/snipefly_tob.lef
  foreach mode {func shift} {
    exec env FLOW_SDC=constraints/$mode.sdc VIEW_MODE=$mode [info nameofexecutable] -exit flow/mode_sdc.tcl >@stdout 2>@stderr
  }
}
