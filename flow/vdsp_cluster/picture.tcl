set kit $::env(PLATFORM_DIR)

# LAYOUT
read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $kit/lef/fakeram_256x64.lef
read_lef $::env(TILE_LEF)
read_def $::env(PICTURE_DEF)

# PICTURE
# Cells, macros, pins and wires without the supply grid, which would cover
# them.
gui::show {
  gui::fit
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_FILE)
} false
