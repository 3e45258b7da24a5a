# Block abstract

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [lsort [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef]] {
  read_lef $lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeregfile_128x64.lef
read_def $::env(VIEW_DEF)

write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/sfg.lef
puts "write_abstract: wrote $::env(VIEW_DIR)/sfg.lef"
