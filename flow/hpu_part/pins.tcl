# PIN GROUPS
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_width  [expr {double([[$block getDieArea] dx]) / $dbu}]
set die_height [expr {double([[$block getDieArea] dy]) / $dbu}]
set bus_ports  [get_ports {bc_* rsp_*}]
set slow_ports {}
foreach port [get_ports *] {
  set name [get_property $port name]
  if {![string match bc_* $name] && ![string match rsp_* $name] && $name ne "core_clk"} {
    lappend slow_ports $name
  }
}

# PIN PLACEMENT
# Bus pins sit on the inner part of the spine (south) edge, slow pins on the
# edge that faces the central channel (east).
set bus_begin [expr {$die_width * (1.0 - $bus_pin_share)}]
# Both groups keep clear of the corner at the channel mouth, where the top
# turns the channel's nets into the spine.
set bus_end   [expr {$die_width - $mouth_gap}]
clear_io_pin_constraints
set_io_pin_constraint -pin_names $bus_ports -region bottom:$bus_begin-$bus_end
set_io_pin_constraint -pin_names $slow_ports -region right:$mouth_gap-[expr {$die_height - $pin_corner_gap}]
place_pin -pin_name core_clk -layer $clock_pin_layer -location [list [expr {$die_width / 2}] 0] \
  -pin_size {0.024 0.5} -force_to_die_boundary
place_pins -hor_layers $slow_pin_layers -ver_layers $bus_pin_layers -exclude left:* -exclude top:*
