# Layout picture of the latest stage of a level

set build $::env(BUILD_DIR)
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach lef [split [expr {[info exists ::env(PICTURE_LEFS)] ? $::env(PICTURE_LEFS) : ""}]] { read_lef $lef }

# Take the last stage written
foreach stage {5_final 4_route 3_cts 2_place 2_1_gpl 1_floorplan} {
  if {[file exists $build/$stage.def]} break
}
read_def $build/$stage.def
puts "picture: $stage"

# Show cells, supply and signal wires, without fill
proc save_picture {} {
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Instances/names" visible false
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Layers/*" visible true
  set resolution [expr {[info exists ::env(PICTURE_RESOLUTION)] ? $::env(PICTURE_RESOLUTION) : 0.05}]
  save_image -resolution $resolution [file normalize $::env(REPORT_DIR)/$::env(LEVEL).png]
}
gui::show save_picture false
