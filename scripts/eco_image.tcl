# LIBRARIES AND LAYOUT
set platform_dir $::env(PLATFORM_DIR)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach memory {fakeram_256x128 fakeregfile_64x64} {
  read_lef $platform_dir/lef/$memory.lef
}
foreach lef $::env(IMAGE_LEFS) { read_lef $lef }
read_def $::env(IMAGE_DEF)

# CHANGED REGION
# The ECO's new nets are highlighted over the spine and the reorder queues,
# with the other wires hidden.
set image [file normalize $::env(IMAGE_PNG)]
set area $::env(IMAGE_AREA)
gui::show [list apply {{image area} {
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  select -type Net -name eco_* -highlight 0
  save_image -area $area -width 1200 $image
}} $image $area] false
