# Picture of a metal-only change: its nets and spare cells over the layout

set platform $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $platform/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/fakeram_256x128.lef
read_lef $platform/fakeregfile_128x64.lef
read_def $::env(PICTURE_DEF)

# Show the macros and cells dimmed, and the change's nets and cells highlighted
proc save_picture {} {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Instances/StdCells/*" visible false
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Shape Types/Routing/*" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  foreach pattern $::env(PICTURE_NETS) {
    select -type Net -name $pattern -highlight 0
  }
  foreach pattern $::env(PICTURE_CELLS) {
    select -type Inst -name $pattern -highlight 1
  }
  save_image -area $::env(PICTURE_AREA) -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_PNG)
}
gui::show save_picture false
