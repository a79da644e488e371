set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/platform.tcl
source $flow_dir/checks.tcl
source $flow_dir/hpu_part/settings.tcl
set out_dir $::env(BUILD_DIR)/floorplan
file mkdir $out_dir

# DESIGN AND CONSTRAINTS
read_verilog $::env(NETLIST)
link_design hpu_part
read_constraints $::env(SDC)
check_constraints

# CELL AREA
# Flops are counted at the size of their scan twins, since the swap comes
# after the floorplan.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set banks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    if {[$master getName] eq $bank_master} { lappend banks $inst }
    continue
  }
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} [$master getName] -> drive vt]} {
    set master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
if {[llength $banks] != 4} {
  stop_flow "expected 4 instances of $bank_master, found [llength $banks]"
}
set bank_names {}
foreach inst $banks { dict set bank_names [$inst getName] $inst }
set banks {}
foreach name [lsort -dictionary [dict keys $bank_names]] { lappend banks [dict get $bank_names $name] }

# OUTLINE
# The banks stand as full-height columns, and the width beside them is
# shared between the two pin channels and the rows at the outer edges.
set bank_width  [expr {double([[[lindex $banks 0] getMaster] getWidth]) / $dbu}]
set bank_height [expr {double([[[lindex $banks 0] getMaster] getHeight]) / $dbu}]
set core_height [expr {$die_height - 2 * $core_margin}]
set core_width  [expr {$die_width - 2 * $core_margin}]
set free_width  [expr {$core_width - 4 * $bank_width - 5 * $macro_halo - $bank_gap}]
set channel     [expr {$channel_share * $free_width}]
if {abs($die_width / $width_step - round($die_width / $width_step)) > 1e-6} {
  stop_flow "die width $die_width is off the $width_step um step"
}
puts [format "outline: synthesized cell area %.1f um2 (%.1f%% of the free core), free width %.1f um, die %.3f x %.3f um" \
  $cell_area [expr {100.0 * $cell_area / ($free_width * $core_height + 4 * $bank_width * ($core_height - $bank_height))}] \
  $free_width $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# BANKS
# Each pair faces its pin edges into a shared channel. R180 and MX also put
# the address and control pins at the bottom, next to the spine edge.
set core [$block getCoreArea]
set core_left   [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set site_width  0.054
set row_height  0.27
set bank_y [expr {$core_bottom + round(((double([$core dy]) / $dbu - $bank_height) / 2) / $row_height) * $row_height}]

# The bank pins are M4 stubs centred on the M4 tracks of the macro's own
# frame. R180 and MX flip the macro in y, so its origin must sit at
# 2 x offset - height on the M4 track grid, or no pin can be reached.
set bank_phase [expr {fmod(2 * $m4_track_offset - $bank_height, $m4_track_pitch)}]
if {$bank_phase < 0} { set bank_phase [expr {$bank_phase + $m4_track_pitch}] }
set bank_y [expr {round(($bank_y - $bank_phase) / $m4_track_pitch) * $m4_track_pitch + $bank_phase}]
set pitch_in_pair [expr {$bank_width + 2 * $macro_halo + $channel}]
set bank_x [list $core_left]
lappend bank_x [expr {[lindex $bank_x 0] + $pitch_in_pair}]
lappend bank_x [expr {[lindex $bank_x 1] + $bank_width + $bank_gap}]
lappend bank_x [expr {[lindex $bank_x 2] + $pitch_in_pair}]
set bank_orientations {R180 MX R180 MX}

foreach inst $banks x $bank_x orientation $bank_orientations {
  set x [expr {round($x / $site_width) * $site_width}]
  place_macro -macro_name [$inst getName] -location [list $x $bank_y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  set halo [expr {round($macro_halo * $dbu)}]
  odb::dbBox_create $inst $halo $halo $halo $halo
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
check_macros

source $flow_dir/hpu_part/pins.tcl

# REPORTS AND OUTPUT
report_design_area
write_db  $out_dir/hpu_part.odb
write_def $out_dir/hpu_part.def
