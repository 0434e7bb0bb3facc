set kit $::env(PLATFORM_DIR)

# LAYOUT
read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(PICTURE_MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# PICTURE
# Cells and macros without wires or the supply grid, the spare groups
# highlighted
gui::show {
  gui::fit
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  select -type Inst -name spare_* -highlight 0
  gui::clear_selections
  save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_FILE)
} false
