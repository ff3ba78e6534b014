set platform_dir $::env(PLATFORM_DIR)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach memory {fakeram7_256x256 fakeram_256x128 fakeram7_2048x39} {
  read_lef $platform_dir/lef/$memory.lef
}
read_def $::env(DEF_FILE)

# cells and signal wires, without the supply straps that would hide them
save_image -resolution 0.5 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Layers/M8 false} \
  -display_option {Layers/M9 false} \
  $::env(PICTURE)
