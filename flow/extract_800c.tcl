set from_stage eco_800c
source flow/load.tcl
set out $::env(ECO_OUT)

set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# SAVE
# The DEF is the spliced one; the database and netlist are read back from it, ahead of extraction.
write_db $out/eco_800c.odb
write_verilog $out/snipefly_tob.v

# EXTRACTION
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/snipefly_tob.spef
foreach corner [dict keys $corners] {
  read_spef -corner $corner $out/snipefly_tob.spef
}

# TIMING AFTER THE CHANGE
source $::env(ECO_TERMS)
set d_pin [sta::find_pin "$term_register/D"]
report_checks -path_delay max -corner slow -to $d_pin -fields {cap slew}
report_checks -path_delay min -corner fast -to $d_pin -fields {cap slew}
report_check_types -max_slew -max_capacitance -max_fanout -violators
puts [format "eco-800c: D of the register: setup %.1f ps, hold %.1f ps" [get_property $d_pin slack_max] \
  [get_property $d_pin slack_min]]
puts [format "eco-800c: setup %.1f ps tns %.1f ps at SS, hold %.1f ps at FF" [sta::worst_slack -max -corner slow] \
  [sta::total_negative_slack -max -corner slow] [sta::worst_slack -min -corner fast]]
