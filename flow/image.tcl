# Picture of a saved layout, drawn by OpenROAD from its DEF

set platform_dir $::env(PLATFORM_DIR)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram_256x128.lef
foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Cells and blocks only
set options {}
foreach control {Nets/Power Nets/Ground Instances/Physical/*} {
  lappend options -display_option [list $control false]
}
foreach layer {M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
  lappend options -display_option [list Layers/$layer false]
}
lappend options -display_option [list {Misc/Detailed view} true]
save_image -width $::env(IMAGE_WIDTH) {*}$options $::env(IMAGE_PNG)
