# ---------------------------------------------------------------------------
# routed_picture.tcl : small picture of a routed level
# ---------------------------------------------------------------------------

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# cells, partitions and signal wires, without the supply grid
save_image -resolution 0.5 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(IMAGE).png
