source flow/settings.tcl
set build [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build"}]
set sdc_file [expr {[info exists ::env(FLOW_SDC)] ? $::env(FLOW_SDC) : "constraints/func.sdc"}]
set_thread_count $threads

# PHYSICAL VIEWS
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram_256x64.lef

# TIMING VIEWS
# The macros have a typical view only, which serves both corners. A stage that writes one corner's views
# loads that corner alone.
if {![info exists corners]} { set corners {slow SS fast FF} }
define_corners {*}[dict keys $corners]
foreach {corner tag} $corners {
  foreach vt {RVT LVT SLVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
      read_liberty -corner $corner [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib*]] 0]
    }
  }
  read_liberty -corner $corner $lib_dir/fakeram_256x128.lib
  read_liberty -corner $corner $lib_dir/fakeram_256x64.lib
}

# DESIGN
if {$from_stage eq "synth"} {
  read_verilog $build/synth/snipefly_tob.v
  link_design snipefly_tob
} elseif {[info exists ::env(FLOW_DEF)]} {
  read_def $::env(FLOW_DEF)
} elseif {[info exists ::env(FLOW_DB)]} {
  read_db $::env(FLOW_DB)
} else {
  read_db $build/$from_stage/$from_stage.odb
}
tee -variable sdc_messages [list read_sdc $sdc_file]

# PARASITIC ESTIMATES
# Clock wires are estimated on M5, where the trunk runs, instead of the platform's averaged value.
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells
