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

# MIRRORED PIN TRACKS
# Mirrored in x, the partition's M3 and M5 pins fall halfway between the
# tracks of their layers, and no shift puts both back, since the two offsets
# differ by 6 nm modulo the 12 nm that both pitches share. M3 and M5 get a
# second pattern of tracks at half pitch, through those pins.
make_tracks M3 -x_offset $m3_half_offset -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
make_tracks M5 -x_offset $m5_half_offset -x_pitch 0.048 -y_offset 0.012 -y_pitch 0.048

proc add_halo {inst} {
  global macro_halo dbu
  align_pins $inst
  set halo [expr {round($macro_halo * $dbu)}]
  odb::dbBox_create $inst $halo $halo $halo $halo
  $inst setPlacementStatus FIRM
}

# PINS ON TRACKS
# A mirrored copy has its pins between the tracks of the top, where the
# router finds no way in. Each macro moves by the least step that puts the
# pins of every routing layer it uses on that layer's tracks: x for the
# vertical layers, y for the horizontal ones. A layer whose pins no common
# step can reach keeps them off the tracks, and is named.
proc track_pattern {layer} {
  set grid [[ord::get_db_block] findTrackGrid $layer]
  if {[$layer getDirection] eq "VERTICAL"} { set lines [$grid getGridX] } else { set lines [$grid getGridY] }
  return [list [lindex $lines 0] [expr {[lindex $lines 1] - [lindex $lines 0]}]]
}

# Pins of one layer may sit on different offsets (a clock pin in the middle
# of an edge, say), so each layer follows the offset that most of its pins
# share.
# The least step that puts every rule's residue on its pitch, or nothing.
proc step_onto_tracks {rules} {
  set span 1
  foreach rule $rules { set span [expr {$span * [lindex $rule 3]}] }
  for {set step 0} {$step <= min($span, 1000)} {incr step} {
    foreach delta [list $step [expr {-$step}]] {
      set fits 1
      foreach rule $rules {
        lassign $rule count name residue pitch
        if {($residue + $delta) % $pitch != 0} { set fits 0 }
      }
      if {$fits} { return $delta }
    }
  }
  return ""
}

proc align_pins {inst} {
  set counts {}
  set layers {}
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type eq "POWER" || $type eq "GROUND"} { continue }
    set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
    set name [$layer getName]
    if {![dict exists $layers $name]} { dict set layers $name [concat $layer [track_pattern $layer]] }
    lassign [dict get $layers $name] layer origin pitch
    set box [$iterm getBBox]
    set at [expr {[$layer getDirection] eq "VERTICAL" ? [$box xCenter] : [$box yCenter]}]
    dict incr counts [list $name [expr {($at - $origin) % $pitch}]]
  }
  set best {}
  dict for {key count} $counts {
    lassign $key name residue
    if {![dict exists $best $name] || $count > [lindex [dict get $best $name] 1]} {
      dict set best $name [list $residue $count]
    }
  }
  set shift {x 0 y 0}
  foreach axis {x y} direction {VERTICAL HORIZONTAL} {
    set rules {}
    dict for {name pick} $best {
      lassign [dict get $layers $name] layer origin pitch
      if {[$layer getDirection] ne $direction} { continue }
      lappend rules [list [lindex $pick 1] $name [lindex $pick 0] $pitch]
    }
    set rules [lsort -integer -decreasing -index 0 $rules]
    while {[llength $rules] > 0} {
      set delta [step_onto_tracks $rules]
      if {$delta ne ""} { break }
      lassign [lindex $rules end] count name
      puts "pins on tracks: [$inst getName] keeps its $count $name pins off the tracks"
      set rules [lrange $rules 0 end-1]
    }
    if {[llength $rules] > 0} { dict set shift $axis $delta }
  }
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x + [dict get $shift x]}] [expr {$y + [dict get $shift y]}]
  if {[dict get $shift x] != 0 || [dict get $shift y] != 0} {
    puts "pins on tracks: [$inst getName] moved by [dict get $shift x] [dict get $shift y] dbu"
  }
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
# two rows of four, pins turned towards the lanes in the middle. A strip of
# rows stays free between each group and the die edge, where the 520 key
# inputs and the 470 result outputs meet their port flops and hold buffers. The rows
# mirror each other, so the address and clock pins of both rows meet at the
# spine's centre line.
set spine_bottom [expr {$spine_y + $macro_halo}]
set spine_top    [expr {$north_y - $macro_halo}]
set column_pitch [expr {$queue_width + 2 * $macro_halo + $queue_channel}]
set lower_y [expr {ceil(($spine_bottom + $macro_halo) / $row_height) * $row_height}]
set upper_y [expr {floor(($spine_top - $macro_halo - $queue_height) / $row_height) * $row_height}]
set spine_left  [expr {$edge_margin + $queue_edge_gap + $macro_halo}]
set spine_right [expr {$die_width - $edge_margin - $queue_edge_gap - $macro_halo}]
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
