# Cluster picture for the documents

set build $::env(BUILD_DIR)
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach lef [split $::env(PICTURE_LEFS)] { read_lef $lef }
read_def $build/5_final.def

# Show the macros, the cells and the signal and clock wires, without fill and supply meshes
proc save_cluster_picture {} {
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Instances/names" visible true
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Nets/Signal" visible true
  gui::set_display_controls "Nets/Clock" visible true
  gui::set_display_controls "Layers/*" visible true
  foreach layer {M8 M9 V7 V8 Pad} { gui::set_display_controls "Layers/$layer" visible false }
  save_image -resolution $::env(PICTURE_RESOLUTION) [file normalize $::env(PICTURE_FILE)]
}
gui::show save_cluster_picture false
