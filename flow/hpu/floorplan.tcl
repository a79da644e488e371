set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/platform.tcl
source $flow_dir/checks.tcl
source $flow_dir/hpu/settings.tcl
set out_dir $::env(BUILD_DIR)/floorplan
file mkdir $out_dir

# PARTITION VIEWS
read_lef $::env(PART_VIEWS)/hpu_part.lef
read_liberty $::env(PART_VIEWS)/hpu_part_$corner.lib

# DESIGN AND CONSTRAINTS
read_verilog $::env(NETLIST)
link_design hpu
read_constraints $::env(SDC)
check_constraints

# CELL AREA
# Flops are counted at the size of their scan twins.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set partitions {}
set key_queues {}
set reorder_queues {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    if {[$master getName] eq "hpu_part"} { lappend partitions $inst }
    if {[$master getName] eq $queue_master && [string match *key_queue* [$inst getName]]} { lappend key_queues $inst }
    if {[$master getName] eq $queue_master && [string match *reorder_queue* [$inst getName]]} { lappend reorder_queues $inst }
    continue
  }
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} [$master getName] -> drive vt]} {
    set master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
if {[llength $partitions] != 4 || [llength $key_queues] != 8 || [llength $reorder_queues] != 8} {
  stop_flow "expected 4 partitions and 8 + 8 register files, found [llength $partitions], [llength $key_queues] and [llength $reorder_queues]"
}
proc by_name {insts} {
  set names {}
  foreach inst $insts { dict set names [$inst getName] $inst }
  set sorted {}
  foreach name [lsort -dictionary [dict keys $names]] { lappend sorted [dict get $names $name] }
  return $sorted
}
set partitions [by_name $partitions]
set key_queues [by_name $key_queues]
set reorder_queues [by_name $reorder_queues]

# OUTLINE
# Width: two partitions and the central channel. Height: two partitions, the
# trunk strip and a spine tall enough for the top's cells at the target
# utilization, counting the free rows of the channels and the strip, and
# never lower than two rows of register files.
set part_master [[lindex $partitions 0] getMaster]
set part_width  [expr {double([$part_master getWidth]) / $dbu}]
set part_height [expr {double([$part_master getHeight]) / $dbu}]
set queue_width  [expr {double([[[lindex $key_queues 0] getMaster] getWidth]) / $dbu}]
set queue_height [expr {double([[[lindex $key_queues 0] getMaster] getHeight]) / $dbu}]
set west_x [expr {ceil(($edge_margin + $site_width) / $partition_step) * $partition_step}]
set east_x [expr {ceil(($west_x + $part_width + $central_channel) / $partition_step) * $partition_step}]
set die_width [expr {ceil(($east_x + $part_width + $edge_margin + $site_width) / $partition_step) * $partition_step}]
set spine_width [expr {$die_width - 2 * $edge_margin}]
set queue_area  [expr {16 * ($queue_width + 2 * $macro_halo) * ($queue_height + 2 * $macro_halo)}]
set side_rows   [expr {2 * $central_channel * $part_height + $spine_width * ($trunk_strip - $edge_margin)}]
set spine_height [expr {($cell_area / $spine_utilization + $queue_area - $side_rows) / $spine_width}]
set queue_rows_height [expr {2 * ($queue_height + 2 * $macro_halo) + 2 * $row_height}]
set spine_height [expr {max($spine_height, $spine_min_height, $queue_rows_height)}]
set spine_height [expr {ceil($spine_height / $row_height) * $row_height}]
set south_y [expr {$trunk_strip}]
set spine_y [expr {$south_y + $part_height + 2 * $macro_halo}]
set north_y [expr {$spine_y + $spine_height + 2 * $macro_halo}]
set die_height [expr {ceil(($north_y + $part_height + $edge_margin + $row_height) / $row_height) * $row_height}]
puts [format "outline: cell area %.1f um2, spine %.1f x %.1f um, die %.3f x %.3f um" \
  $cell_area $spine_width $spine_height $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $edge_margin $edge_margin [expr {$die_width - $edge_margin}] [expr {$die_height - $edge_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

proc add_halo {inst} {
  global macro_halo dbu
  set halo [expr {round($macro_halo * $dbu)}]
  odb::dbBox_create $inst $halo $halo $halo $halo
  $inst setPlacementStatus FIRM
}

# PARTITIONS
# One layout in four orientations, so that every copy has its bus pins on
# the spine and its slow pins on the central channel.
set south_y [expr {round($south_y / $row_height) * $row_height}]
set north_y [expr {round($north_y / $row_height) * $row_height}]
set part_places [list \
  [list $west_x $north_y R0] \
  [list $east_x $north_y MY] \
  [list $west_x $south_y MX] \
  [list $east_x $south_y R180]]
foreach inst $partitions place $part_places {
  lassign $place x y orientation
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  add_halo $inst
}

# REGISTER FILES
# Key queues at the west end of the spine, reorder queues at the east end,
# two rows of four, pins turned towards the lanes in the middle. The rows
# mirror each other, so the address and clock pins of both rows meet at the
# spine's centre line.
set spine_bottom [expr {$spine_y + $macro_halo}]
set spine_top    [expr {$north_y - $macro_halo}]
set column_pitch [expr {$queue_width + 2 * $macro_halo + $queue_channel}]
set lower_y [expr {ceil(($spine_bottom + $macro_halo) / $row_height) * $row_height}]
set upper_y [expr {floor(($spine_top - $macro_halo - $queue_height) / $row_height) * $row_height}]
set spine_left  [expr {$edge_margin + $macro_halo}]
set spine_right [expr {$die_width - $edge_margin - $macro_halo}]
foreach inst $key_queues lane {0 1 2 3 4 5 6 7} {
  set x [expr {$spine_left + ($lane % 4) * $column_pitch}]
  set x [expr {round($x / $site_width) * $site_width}]
  if {$lane < 4} { set place [list $lower_y MY] } else { set place [list $upper_y R180] }
  place_macro -macro_name [$inst getName] -location [list $x [lindex $place 0]] -orientation [lindex $place 1] -exact
  add_halo $inst
}
foreach inst $reorder_queues lane {0 1 2 3 4 5 6 7} {
  set x [expr {$spine_right - ($lane % 4) * $column_pitch - $queue_width}]
  set x [expr {round($x / $site_width) * $site_width}]
  if {$lane < 4} { set place [list $lower_y R0] } else { set place [list $upper_y MX] }
  place_macro -macro_name [$inst getName] -location [list $x [lindex $place 0]] -orientation [lindex $place 1] -exact
  add_halo $inst
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
check_macros

source $flow_dir/hpu/pins.tcl

# OUTPUT
report_design_area
write_db  $out_dir/hpu.odb
write_def $out_dir/hpu.def
