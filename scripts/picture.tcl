# picture of a placed or routed layout, from its DEF
set platform $::env(PLATFORM_DIR)
foreach lef {asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef
             fakeram_256x128.lef fakeram_256x64.lef fakeram7_256x34.lef} {
  read_lef $platform/lef/$lef
}
read_def $::env(DEF)

# a routed picture hides the crowded lower layers, which also keeps the file small
set width [expr {[info exists ::env(WIDTH)] ? $::env(WIDTH) : 1600}]
set options [list -display_option {Nets/Power false} -display_option {Nets/Ground false}]
if {[info exists ::env(HIDE_LAYERS)]} {
  foreach layer $::env(HIDE_LAYERS) {
    lappend options -display_option [list Layers/$layer false]
  }
}
save_image -width $width {*}$options $::env(IMAGE)
