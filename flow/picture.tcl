# Layout picture from a DEF

set platform $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $platform/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set macros {fakeram_256x128 fakeregfile_128x64}
if {[info exists ::env(PICTURE_MACROS)]} {
  set macros $::env(PICTURE_MACROS)
}
foreach macro $macros {
  read_lef $platform/$macro.lef
}
read_def $::env(PICTURE_DEF)

# Show cells, macros, pins and blockages, and the signal and clock wires of a
# routed design, without the power grid
proc save_picture {} {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Nets/*" visible false
  if {[info exists ::env(PICTURE_WIRES)] && $::env(PICTURE_WIRES) eq "1"} {
    gui::set_display_controls "Shape Types/Routing/*" visible true
    gui::set_display_controls "Nets/Signal" visible true
    gui::set_display_controls "Nets/Clock" visible true
  }
  gui::set_display_controls "Shape Types/Pins" visible true
  gui::set_display_controls "Blockages/*" visible true
  gui::set_display_controls "Misc/Instances/*" visible true
  gui::set_display_controls "Misc/Instances/Names" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  if {[info exists ::env(PICTURE_HIGHLIGHT)] && $::env(PICTURE_HIGHLIGHT) ne ""} {
    gui::set_display_controls "Instances/StdCells/*" visible false
    select -type Inst -name $::env(PICTURE_HIGHLIGHT) -highlight 0
  }
  gui::fit
  save_image -resolution 0.25 $::env(PICTURE_PNG)
}
gui::show save_picture false
