set platform $::env(FLOW_HOME)/platforms/asap7
foreach lef {asap7_tech_1x_201209.lef asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef
  asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x128.lef fakeram_256x64.lef} {
  read_lef $platform/lef/$lef
}
read_def $::env(PICTURE_DEF)

# Supply wires and instance names are left out, so the macros and the signal routing show.
save_image -width 900 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} $::env(PICTURE_PNG)
