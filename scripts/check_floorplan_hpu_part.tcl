# BUS PINS
# Spine (south) edge, inner third to half next to the central channel.
expect {$bus_pin_share >= 0.33 && $bus_pin_share <= 0.5} "bus pins on the inner [format %.0f [expr {100 * $bus_pin_share}]]% of the spine edge"
set misplaced {}
set bus_count 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match bc_* $name] && ![string match rsp_* $name]} { continue }
  incr bus_count
  lassign [pin_place $name] edge layer position
  if {$edge ne "bottom" || [lsearch {M3 M5} $layer] < 0 || $position < $die_width * (1.0 - $bus_pin_share) - 0.5} {
    lappend misplaced "$name ($edge $layer [format %.1f $position])"
  }
}
expect {$bus_count == 840 && [llength $misplaced] == 0} \
  "$bus_count bus pins on the spine edge beyond x = [format %.1f [expr {$die_width * (1.0 - $bus_pin_share)}]] on M3 or M5 [lrange $misplaced 0 3]"

# SLOW PINS AND CLOCK
set misplaced {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[string match bc_* $name] || [string match rsp_* $name] || $name eq "core_clk"} { continue }
  if {[$bterm getSigType] eq "POWER" || [$bterm getSigType] eq "GROUND"} { continue }
  lassign [pin_place $name] edge layer
  if {$edge ne "right" || [lsearch {M4 M6} $layer] < 0} { lappend misplaced "$name ($edge $layer)" }
}
expect {[llength $misplaced] == 0} "slow pins on the central channel (east) edge [lrange $misplaced 0 3]"
lassign [pin_place core_clk] edge layer position
expect {$edge eq "bottom" && abs($position - $die_width / 2) <= 2.0} \
  "core_clk at the middle of the spine edge ($edge, [format %.1f $position] of [format %.1f $die_width])"

# BANKS
# West to east: two pairs, each R180 then MX, so that a pair faces its pin
# edges into one channel with the control pins on the spine side.
set banks {}
foreach inst $macros {
  if {[[$inst getMaster] getName] eq $bank_master} {
    lappend banks [list [[$inst getBBox] xMin] [$inst getOrient] [$inst getName]]
  }
}
set orientations {}
foreach bank [lsort -integer -index 0 $banks] { lappend orientations [lindex $bank 1] }
expect {$orientations eq {R180 MX R180 MX}} "bank orientations west to east: $orientations"
