set from_stage pins
source flow/load.tcl

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, straps on M5 and M6 over cells and macros alike, and a mesh on M8 and M9 that the
# package feeds. Each M8 and M9 pair is centred on a row or column of bumps, so every bump lands on a strap
# of its own rail. M7 gets one pair of straps under each M9 pair to carry the M6 straps up to the mesh.
# An offset places the centre line of the pair's first strap, VSS.
set mesh_offset [expr {$bump_first - ($mesh_width + $mesh_spacing) / 2.0}]
set m7_offset [expr {$bump_first - ($m7_strap_width + $m7_strap_spacing) / 2.0}]
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing 0.072 -pitch $m5_strap_pitch -offset 0.300
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -spacing 0.096 -pitch $m6_strap_pitch -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $m7_strap_width -spacing $m7_strap_spacing -pitch $bump_pitch \
  -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $bump_pitch -offset $mesh_offset
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $bump_pitch -offset $mesh_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Stock via arrays break the deck's cut spacing above M6, so the cuts get an explicit pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# MACRO GRID
# The macros' supply pins run along M4 and meet the M5 straps that pass over them.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells {fakeram_256x128 fakeram_256x64} \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# GRID CHECK
# Every strap and macro pin must join its net before any cell is placed.
check_power_grid -net VDD
check_power_grid -net VSS

# SAVE
file mkdir $build/pdn
write_db $build/pdn/pdn.odb
write_def $build/pdn/pdn.def
