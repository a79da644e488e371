# LIBRARIES AND LAYOUT
set platform_dir $::env(PLATFORM_DIR)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach memory {fakeram_256x128 fakeregfile_64x64} {
  read_lef $platform_dir/lef/$memory.lef
}
if {[info exists ::env(IMAGE_LEFS)]} {
  foreach lef $::env(IMAGE_LEFS) { read_lef $lef }
}
read_def $::env(IMAGE_DEF)

# PICTURE
# The layout view exists only once the window is shown, even offscreen.
# IMAGE_DENSITY draws the placement density over a die whose cells are too
# small to show one by one. IMAGE_ROUTES keeps the signal and clock wires.
set image [file normalize $::env(IMAGE_PNG)]
set density [expr {[info exists ::env(IMAGE_DENSITY)] && $::env(IMAGE_DENSITY)}]
set routes [expr {[info exists ::env(IMAGE_ROUTES)] && $::env(IMAGE_ROUTES)}]
gui::show [list apply {{image density routes} {
  gui::set_display_controls "Nets/*" visible false
  if {$routes} {
    gui::set_display_controls "Nets/Signal" visible true
    gui::set_display_controls "Nets/Clock" visible true
  }
  gui::set_display_controls "Misc/Scale bar" visible true
  if {$density} {
    gui::set_display_controls "Heat Maps/Placement Density" visible true
  }
  gui::fit
  save_image -width 800 $image
}} $image $density $routes] false
