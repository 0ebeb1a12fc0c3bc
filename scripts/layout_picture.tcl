set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_def $::env(LAYOUT_DEF)

# Display controls work only inside the (headless) viewer, so the drawing runs there.
# Cells, the M5 and M6 supply straps and the pins are shown; rails, tracks and taps are not.
# Instances whose names match LAYOUT_MARK, if given, are highlighted, with the straps
# hidden, and so are the nets that LAYOUT_MARK_NETS names, in a second colour.
proc draw_placement {} {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Layers/M5" visible true
  gui::set_display_controls "Layers/M6" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  if {[info exists ::env(LAYOUT_MARK)]} {
    gui::set_display_controls "Layers/M5" visible false
    gui::set_display_controls "Layers/M6" visible false
    select -type Inst -name $::env(LAYOUT_MARK) -highlight 0
  }
  if {[info exists ::env(LAYOUT_MARK_NETS)]} {
    foreach name $::env(LAYOUT_MARK_NETS) {
      select -type Net -name $name -highlight 1
    }
  }
  save_image -width $::env(LAYOUT_WIDTH) $::env(LAYOUT_PNG)
}

gui::show draw_placement false
