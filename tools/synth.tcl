# gatesyn script: gatesyn tools/synth.tcl OUT_DIR RTL_FILES..
lassign $argv out_dir
set rtl_files [lrange $argv 1 end]
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set threads [expr {[info exists ::env(SYNTH_THREADS)] ? $::env(SYNTH_THREADS) : 4}]
set_thread_count $threads
file mkdir $out_dir

# LIBRARIES, SLOW CORNER
# LVT comes first, so it gives the units and the flops; SLVT only serves paths that need it.
set libs {}
foreach vt {LVT SLVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    lappend libs {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}
lappend libs $lib_dir/fakeram_256x128.lib $lib_dir/fakeram_256x64.lib
read_liberty {*}$libs

# CELL CHOICE
# Flops stay on plain DFFHQN, whose scan twin SDFH replaces them after the floorplan. DFFHQx4 has no twin.
set_dont_use [list *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* SDF* DHL* DLL* ICG* DFF*_ASAP7_75t_SL]
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# DESIGN
# Registers keep their source names and polarity, so that equivalence and the scan swap can pair them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set defines {}
if {[info exists ::env(SYNTH_DEFINES)]} {
  foreach define $::env(SYNTH_DEFINES) {
    lappend defines -define $define
  }
}
read_rtl -top snipefly_tob -language 1800-2017 {*}$defines {*}$rtl_files
link_design snipefly_tob
read_sdc -read_dir /opt/signoff constraints/func.sdc

# BUILD
synthesize -effort medium -stages $out_dir/stages
report_results
report_cell_usage
report_checks -path_count 5
write_netlist -flat $out_dir/snipefly_tob.v
