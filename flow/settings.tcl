# PLATFORM
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_L
set threads [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 4}]

# FLOORPLAN
set core_utilization 0.46                    ;# standard cells and macros over the core
set core_aspect 1.0                          ;# height over width, at most 1.2
set core_spacing 2.16                        ;# core to die, eight rows
# Core width and height by LEVELS, each fixed from the first synthesis of its product (specification, RTL freeze
# and 16-level derivative)
set core_outlines {
  12 {228.15 228.15}
  16 {245.97 245.97}
}

# MACROS
set macro_halo 2.0                           ;# rows cut around every macro
set ladder_channel 20.0                      ;# pin channel inside a facing pair
set ladder_north_gap 2.16                    ;# macro row to core top
set store_east_gap 40.0                      ;# store flags and the release head register
set store_south_gap 2.16
set state_west_gap 12.0                      ;# room for the gateway's port logic

# PINS
set pin_layer_horizontal M4                  ;# west and east edges
set pin_layer_vertical M5                    ;# north and south edges
set pin_corner_keepout 4.0

# POWER GRID
set rail_width 0.018
set m5_strap_width 0.12
set m5_strap_pitch 5.4
set m6_strap_width 0.288
set m6_strap_pitch 5.4
set m7_strap_width 0.544
set m7_strap_spacing 0.8
set mesh_width 1.6                           ;# M8 and M9
set mesh_spacing 1.0
set bump_pitch 40.0                          ;# VDD/VSS checkerboard over the block
set bump_first 20.0                          ;# first bump row and column, from the core edges

# SCAN
set scan_chains_clk 7                        ;# chains 0 to 6
set scan_chain_cfg 7                         ;# the single cfg_clk chain

# PLACEMENT
set signal_layers M2-M7
set clock_layers M6-M7                       ;# tree above the leaves; leaf nets take the signal layers
set place_density 0.62
# RVT cells come in only by the leakage recovery on the routed layout.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* ICG*_ASAP7_75t_SL
  DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_SL *_ASAP7_75t_R}

# CLOCK TREE
set cts_buffers {BUFx24_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L}
set cts_root_buffer BUFx16f_ASAP7_75t_L
set cts_leaf_buffer BUFx16f_ASAP7_75t_L      ;# the tree builder's own pick is SLVT
set cts_max_skew 50                          ;# ps, under the 80 ps limit
set hold_margin 6                            ;# ps, over the 8 ps of hold uncertainty

# ROUTING
set route_layer_adjustment 0.25
set eco_signal_layers M2-M4                  ;# metal-only ECO, under the held M5 and up
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL
  FILLERxp5_ASAP7_75t_SL}

# LEAKAGE RECOVERY
set recovery_setup_floor 40                  ;# ps at SS and 770 MHz, derived in the specification
set recovery_max_slew 310                    ;# ps, 3% under the library's 320 ps
