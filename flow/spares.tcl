# SPARE CELLS
# Groups of spare gates for metal-only changes, spread evenly over the rows
# that the logic may use, at spare_share of the placed cells. Each group
# has a tie cell of its own that holds every input low, and the outputs
# stay open. The gates and tie cells are held with dont_touch. The flop is
# not, because the tree builder stops at a held register (ODB-0370); its
# tied clock keeps it off the tree.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set placed_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} { continue }
  incr placed_cells
}
set group_size [expr {[llength $spare_group_masters] + 1}]
set group_count [expr {max(1, int(round($placed_cells * $spare_share / $group_size)))}]

# REGION
# The partition spreads them over its core. At the top they stay in the
# spine between the partition rows, and out of the soft blockages.
set region [$block getCoreArea]
lassign [list [$region xMin] [$region yMin] [$region xMax] [$region yMax]] region_x0 region_y0 region_x1 region_y1
if {$spare_area eq "spine"} {
  set middle [expr {([$region yMin] + [$region yMax]) / 2}]
  set region_y0 [$region yMin]
  set region_y1 [$region yMax]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] ne "hpu_part"} { continue }
    set box [$inst getBBox]
    if {[$box yCenter] < $middle} {
      set region_y0 [expr {max($region_y0, [$box yMax])}]
    } else {
      set region_y1 [expr {min($region_y1, [$box yMin])}]
    }
  }
}
set blockages {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set rows {}
set free_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set x0 [expr {max([$box xMin], $region_x0)}]
  set x1 [expr {min([$box xMax], $region_x1)}]
  if {[$box yMin] < $region_y0 || [$box yMax] > $region_y1 || $x1 <= $x0} { continue }
  lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getOrient] [[$row getSite] getWidth]]
  set area [expr {double($x1 - $x0) * [$box dy]}]
  foreach blocked $blockages {
    lassign $blocked bx0 by0 bx1 by1
    set overlap_x [expr {min($x1, $bx1) - max($x0, $bx0)}]
    set overlap_y [expr {min([$box yMax], $by1) - max([$box yMin], $by0)}]
    if {$overlap_x > 0 && $overlap_y > 0} { set area [expr {$area - double($overlap_x) * $overlap_y}] }
  }
  set free_area [expr {$free_area + $area}]
}

set group_width 0
foreach master [concat $spare_group_masters $spare_tie_master] {
  incr group_width [[[ord::get_db] findMaster ${master}_ASAP7_75t_R] getWidth]
}

# A point takes a group if a row holds the whole group there, outside every
# blockage.
proc spare_site {x y} {
  foreach row $::rows {
    lassign $row x0 y0 x1 y1 orient site
    if {$y < $y0 || $y >= $y1 || $x < $x0 || $x >= $x1 - $::group_width} { continue }
    foreach blocked $::blockages {
      lassign $blocked bx0 by0 bx1 by1
      if {$x + $::group_width > $bx0 && $x < $bx1 && $y1 > $by0 && $y0 < $by1} { return "" }
    }
    return [list [expr {$x0 + ($x - $x0) / $site * $site}] $y0 $orient]
  }
  return ""
}

# GRID
# The pitch starts from the free row area for each group and is scaled
# until the grid's points in the rows give the count.
set pitch [expr {sqrt($free_area / $group_count)}]
for {set round 0} {$round < 12} {incr round} {
  set sites {}
  for {set y [expr {$region_y0 + $pitch / 2}]} {$y < $region_y1} {set y [expr {$y + $pitch}]} {
    for {set x [expr {$region_x0 + $pitch / 2}]} {$x < $region_x1} {set x [expr {$x + $pitch}]} {
      set site [spare_site [expr {round($x)}] [expr {round($y)}]]
      if {$site ne ""} { lappend sites $site }
    }
  }
  if {abs([llength $sites] - $group_count) <= max(1, $group_count / 20)} { break }
  set pitch [expr {$pitch * sqrt(double([llength $sites]) / $group_count)}]
}

# GROUPS
set db [ord::get_db]
set group 0
foreach site $sites {
  lassign $site x y orient
  set tie [odb::dbInst_create $block [$db findMaster ${spare_tie_master}_ASAP7_75t_R] spare_${group}_tie]
  set low [odb::dbNet_create $block spare_${group}_low]
  [$tie findITerm L] connect $low
  set cells [list $tie]
  foreach master $spare_group_masters {
    regexp {^([A-Z]+[0-9]*)} $master -> kind
    set inst [odb::dbInst_create $block [$db findMaster ${master}_ASAP7_75t_R] spare_${group}_[string tolower $kind]]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} { $iterm connect $low }
    }
    lappend cells $inst
  }
  foreach inst $cells {
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    if {![string match SDFH* [[$inst getMaster] getName]]} { $inst setDoNotTouch 1 }
    incr x [[$inst getMaster] getWidth]
  }
  $low setDoNotTouch 1
  incr group
}
puts [format "spare cells: %d groups of %d cells, %.1f um apart, for %d placed cells" \
  $group $group_size [expr {$pitch / $dbu}] $placed_cells]
check_spares
