# ---------------------------------------------------------------------------
# picture.tcl : pictures of a placed or routed level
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

# A routed level gets one small picture of its cells and signal wires, a
# partition a larger one of its macros, cells and pins.
set style [expr { [info exists ::env(PICTURE_STYLE)] ? $::env(PICTURE_STYLE) : "" }]
if { [info exists ::env(ROUTED)] && $style eq "partition" } {
  # Wires are hidden by shape type, not by layer, so the M4 and M5 pins and their
  # markers stay drawn. Fill cells are hidden because they cover every free site.
  save_image -resolution 0.18 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {{Shape Types/Routing/Segments} false} \
    -display_option {{Shape Types/Routing/Vias} false} \
    -display_option {{Shape Types/Special Routing/Segments} false} \
    -display_option {{Shape Types/Special Routing/Vias} false} \
    -display_option {{Instances/Physical/Fill cell} false} \
    -display_option {Misc/Instances/Names false} \
    $::env(IMAGE).png
} elseif { [info exists ::env(ROUTED)] } {
  save_image -resolution 0.5 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $::env(IMAGE).png
} else {
  # cells and macros without the grid
  save_image -resolution 0.1 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $::env(IMAGE)_cells.png

  # heat maps over the same view
  save_image -resolution 0.1 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {{Heat Maps/Placement Density} true} $::env(IMAGE)_density.png
  save_image -resolution 0.1 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {{Heat Maps/Estimated Congestion (RUDY)} true} $::env(IMAGE)_congestion.png
}
