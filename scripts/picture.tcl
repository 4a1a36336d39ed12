# picture of a placed layout, from its DEF
set platform $::env(PLATFORM_DIR)
foreach lef {asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef
             fakeram_256x128.lef fakeram_256x64.lef} {
  read_lef $platform/lef/$lef
}
read_def $::env(DEF)

save_image -width 1600 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(IMAGE)
