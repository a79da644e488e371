# PIN GROUPS
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_width  [expr {double([[$block getDieArea] dx]) / $dbu}]
set south_boxes {}
set north_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "hpu_part"} { continue }
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MX" || [$inst getOrient] eq "R180"} {
    lappend south_boxes $box
  } else {
    lappend north_boxes $box
  }
}
set spine_bottom [expr {double([[lindex $south_boxes 0] yMax]) / $dbu}]
set spine_top    [expr {double([[lindex $north_boxes 0] yMin]) / $dbu}]
set channel_west [expr {double(min([[lindex $south_boxes 0] xMax], [[lindex $south_boxes 1] xMax])) / $dbu}]
set channel_east [expr {double(max([[lindex $south_boxes 0] xMin], [[lindex $south_boxes 1] xMin])) / $dbu}]
set south_ports {}
foreach port [get_ports *] {
  set name [get_property $port name]
  if {![string match in_* $name] && ![string match out_* $name] && $name ni {core_clk tck}} {
    lappend south_ports $name
  }
}

# PIN PLACEMENT
# Keys enter at the west end of the spine and results leave at its east
# end. Register, test and reset pins sit on the south edge at the mouth of
# the SW-SE channel, and the core clock at the southwest corner. tck enters
# beside core_clk, since in shift it drives the core tree through the clock
# multiplexer there. From the channel mouth its wire to the multiplexer
# added 120 ps to the core tree in shift, and with the derates that left the
# key input flops short of hold.
set spine_range [expr {$spine_bottom + 1.0}]-[expr {$spine_top - 1.0}]
set mouth [expr {($channel_west + $channel_east) / 2}]
clear_io_pin_constraints
set_io_pin_constraint -pin_names [get_ports in_*] -region left:$spine_range
set_io_pin_constraint -pin_names [get_ports out_*] -region right:$spine_range
set_io_pin_constraint -pin_names $south_ports \
  -region bottom:[expr {$mouth - $south_pin_reach}]-[expr {$mouth + $south_pin_reach}]
place_pin -pin_name core_clk -layer M5 -location [list $clock_pin_x 0] -pin_size {0.024 0.5} -force_to_die_boundary
place_pin -pin_name tck -layer M5 -location [list $test_clock_pin_x 0] -pin_size {0.024 0.5} -force_to_die_boundary
place_pins -hor_layers $port_layers_horizontal -ver_layers $port_layers_vertical -exclude top:*

# SOUTH PINS SPREAD
# place_pins packs the south pins against the channel's walls, two tracks
# apart, and the router left some 450 violations among them at the die edge.
# They keep its order and are spread evenly over the channel, alternately
# on M3 and M5, each on a track of the layer's main pattern.
set south_pins {}
foreach name $south_ports {
  set bterm [$block findBTerm $name]
  if {[$bterm getSigType] in {POWER GROUND}} { continue }
  set bpin [lindex [$bterm getBPins] 0]
  lappend south_pins [list [[$bpin getBBox] xCenter] $name]
}
set south_pins [lsort -integer -index 0 $south_pins]
set south_left [expr {$mouth - $south_pin_reach}]
set south_step [expr {2.0 * $south_pin_reach / [llength $south_pins]}]
set index 0
foreach pin $south_pins {
  set layer_name [lindex $port_layers_vertical [expr {$index % 2}]]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  lassign [[$block findTrackGrid $layer] getGridPatternX 0] origin count pitch
  set x [expr {round(($south_left + ($index + 0.5) * $south_step) * $dbu)}]
  set x [expr {$origin + round(double($x - $origin) / $pitch) * $pitch}]
  set width [expr {[$layer getWidth] / double($dbu)}]
  place_pin -pin_name [lindex $pin 1] -layer $layer_name -location [list [expr {double($x) / $dbu}] 0] \
    -pin_size [list $width 0.5] -force_to_die_boundary
  incr index
}
