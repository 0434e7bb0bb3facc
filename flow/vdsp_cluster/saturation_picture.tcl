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

set changed {}
set file [open $::env(CHANGED_NETS)]
foreach line [split [read $file] "\n"] {
  if {$line ne ""} {
    lappend changed [lindex $line 0]
  }
}
close $file

# PICTURE
# Cells and macros without the supply grid; the changed nets' wires in one
# colour and the spare groups in another
gui::show {
  gui::fit
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  select -type Inst -name spare_* -highlight 0
  foreach name $changed {
    select -type Net -name $name -highlight 1
  }
  gui::clear_selections
  save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_FILE)
  save_image -area $::env(PICTURE_ZOOM) -resolution [expr {$::env(PICTURE_RESOLUTION) / 2}] \
    [file rootname $::env(PICTURE_FILE)]_zoom.png
} false
