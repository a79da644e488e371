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

# GLOBAL ROUTE
# The same layers as the flow, with overflow allowed, so that the map shows
# where the demand lies. The routed database is kept beside the DEF, since
# this router takes some minutes on the top.
set routed [file rootname $::env(IMAGE_DEF)]_congestion.odb
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -allow_congestion -congestion_report_file [file rootname $::env(IMAGE_DEF)]_congestion.rpt
write_db $routed

# PICTURE
# The map is filled only once the window is shown; its gcell values go to a
# CSV beside the picture.
set image [file normalize $::env(IMAGE_PNG)]
gui::show [list apply {{image} {
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Heat Maps/Routing Congestion" visible true
  gui::set_heatmap Routing rebuild
  gui::dump_heatmap Routing [file rootname $image].csv
  gui::fit
  save_image -width 900 $image
}} $image] false
