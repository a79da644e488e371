# PARTITIONS
# NW, NE, SW and SE in the orientations that put every copy's bus pins on
# the spine and its slow pins on the central channel.
set planned {u_part0 {R0 west north} u_part1 {MY east north} u_part2 {MX west south} u_part3 {R180 east south}}
set boxes {}
dict for {name plan} $planned {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    expect {0} "partition $name present"
    continue
  }
  lassign $plan orientation side row
  set box [$inst getBBox]
  dict set boxes $name $box
  set x_side [expr {[$box xCenter] < [$die xCenter] ? "west" : "east"}]
  set y_side [expr {[$box yCenter] < [$die yCenter] ? "south" : "north"}]
  expect {[$inst getOrient] eq $orientation && $x_side eq $side && $y_side eq $row} \
    "$name at $y_side$x_side in [$inst getOrient], planned $row$side in $orientation"
}
if {[dict size $boxes] == 4} {
  set channel [microns [expr {[[dict get $boxes u_part3] xMin] - [[dict get $boxes u_part2] xMax]}]]
  set spine [microns [expr {[[dict get $boxes u_part0] yMin] - [[dict get $boxes u_part2] yMax]}]]
  expect {$channel >= 10.0 && $channel <= 12.0} [format "central channel %.2f um, 10 to 12 um" $channel]
  expect {$spine >= 45.0} [format "spine %.1f um high" $spine]
}

# REGISTER FILES
# Key queues at the west end, pins facing east; reorder queues at the east
# end, pins facing west.
set wrong {}
set counts {key 0 reorder 0}
foreach inst $macros {
  if {[[$inst getMaster] getName] ne $queue_master} { continue }
  set name [$inst getName]
  set x [microns [[$inst getBBox] xCenter]]
  if {[string match *key_queue* $name]} {
    dict incr counts key
    if {$x > $die_width / 3 || [lsearch {MY R180} [$inst getOrient]] < 0} { lappend wrong "$name [$inst getOrient]" }
  } elseif {[string match *reorder_queue* $name]} {
    dict incr counts reorder
    if {$x < 2 * $die_width / 3 || [lsearch {R0 MX} [$inst getOrient]] < 0} { lappend wrong "$name [$inst getOrient]" }
  }
}
expect {[dict get $counts key] == 8 && [dict get $counts reorder] == 8 && [llength $wrong] == 0} \
  "8 key queues west and 8 reorder queues east, pins towards the lanes [lrange $wrong 0 3]"

# PORTS
set spine_low  [microns [[dict get $boxes u_part2] yMax]]
set spine_high [microns [[dict get $boxes u_part0] yMin]]
set mouth [microns [expr {([[dict get $boxes u_part2] xMax] + [[dict get $boxes u_part3] xMin]) / 2}]]
set misplaced {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] eq "POWER" || [$bterm getSigType] eq "GROUND"} { continue }
  lassign [pin_place $name] edge layer position
  if {[string match in_* $name]} {
    set good [expr {$edge eq "left" && $position > $spine_low && $position < $spine_high}]
  } elseif {[string match out_* $name]} {
    set good [expr {$edge eq "right" && $position > $spine_low && $position < $spine_high}]
  } elseif {$name in {core_clk tck}} {
    set good [expr {($edge eq "bottom" || $edge eq "left") && $position < 10.0}]
  } else {
    set good [expr {$edge eq "bottom" && abs($position - $mouth) <= $south_pin_reach + 0.5}]
  }
  if {!$good} { lappend misplaced "$name ($edge [format %.1f $position])" }
}
expect {[llength $misplaced] == 0} \
  "keys west and results east on the spine, register and test pins at the SW-SE channel mouth, core_clk and tck at the southwest corner [lrange $misplaced 0 3]"
