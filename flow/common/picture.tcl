# Layout picture of a stage's DEF

set platform_dir $::env(PLATFORM_DIR)
set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
source flow/settings/$level.tcl

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# Supply nets and pin markers would hide the cells at this size.
save_image -width $::env(IMAGE_WIDTH) \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Pins false} \
  $::env(IMAGE_FILE)
