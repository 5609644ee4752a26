# Layout picture

set build $::env(BUILD_DIR)
set lef_dir $::env(PLATFORM_DIR)/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(MACROS) {
  read_lef $lef_dir/$macro.lef
}
foreach block $::env(BLOCK_LEFS) {
  read_lef $block
}
read_def $build/$::env(IMAGE_STAGE).def

# Draw cells, macros and pins without the supply wires
save_image -resolution $::env(IMAGE_RESOLUTION) \
  -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} $::env(IMAGE)
