set kit $::env(KIT_DIR)

read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $kit/lef/fakeram7_256x32.lef
read_def $::env(PICTURE_DEF)

# Supply wires are hidden, so the macros, channels and cells stand out.
save_image -width 1200 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  [file normalize $::env(PICTURE_PNG)]
