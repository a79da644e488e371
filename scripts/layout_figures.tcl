# DESIGN
set level $::env(LEVEL)
set platform_dir $::env(PLATFORM_DIR)
set out_file $::env(FIGURES)

proc give_up {message} {
  puts "LAYOUT FIGURES CANNOT RUN: $message"
  exit 1
}

if {![file exists $::env(DEF)]} { give_up "$::env(DEF) is missing" }
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach memory {fakeram_256x128 fakeregfile_64x64} {
  read_lef $platform_dir/lef/$memory.lef
}
if {$level eq "hpu"} {
  if {![file exists $::env(PART_LEF)]} { give_up "$::env(PART_LEF) is missing" }
  read_lef $::env(PART_LEF)
}
read_def $::env(DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set figures {}

proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# CELLS
# Taps, fill and decaps carry no logic and count neither as cells nor as
# cell area.
set cell_count 0
set slvt_count 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} { continue }
  if {[lsearch {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST} [$master getType]] >= 0} { continue }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} { continue }
  incr cell_count
  if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt_count }
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
if {$cell_count == 0} { give_up "no standard cell in $::env(DEF)" }
lappend figures cells $cell_count slvt_cells $slvt_count
puts [format "%s: %d cells, %d SLVT (%.1f%%)" $level $cell_count $slvt_count [expr {100.0 * $slvt_count / $cell_count}]]

# UTILIZATION
# Cell area over the rows, which the floorplan cuts around every macro and
# its halo, so the figure is the share of the area that the banks leave.
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [microns [$box dx]] * [microns [$box dy]]}]
}
if {$row_area <= 0} { give_up "no rows in $::env(DEF)" }
set utilization [expr {100.0 * $cell_area / $row_area}]
lappend figures cell_area_um2 [format %.1f $cell_area] row_area_um2 [format %.1f $row_area] \
  utilization_pct [format %.2f $utilization]
puts [format "%s: cell area %.1f um2 over %.1f um2 of rows, utilization %.2f%%" $level $cell_area $row_area $utilization]

# CHANNELS
# Between every two partitions that face each other. A channel that holds
# no other macro is plain; the spine holds the register files and is not.
if {$level eq "hpu"} {
  set partitions {}
  set others {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    if {[[$inst getMaster] getName] eq "hpu_part"} { lappend partitions $inst } else { lappend others $inst }
  }
  if {[llength $partitions] != 4} { give_up "[llength $partitions] partitions placed, not 4" }
  set channel_count 0
  set widest_plain 0.0
  set narrowest 1e9
  foreach first $partitions {
    foreach second $partitions {
      if {[string compare [$first getName] [$second getName]] >= 0} { continue }
      set a [$first getBBox]
      set b [$second getBBox]
      if {[$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        set gap [expr {max([$b xMin] - [$a xMax], [$a xMin] - [$b xMax])}]
        set region [list [expr {min([$a xMax], [$b xMax])}] [expr {max([$a yMin], [$b yMin])}] \
          [expr {max([$a xMin], [$b xMin])}] [expr {min([$a yMax], [$b yMax])}]]
      } elseif {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax]} {
        set gap [expr {max([$b yMin] - [$a yMax], [$a yMin] - [$b yMax])}]
        set region [list [expr {max([$a xMin], [$b xMin])}] [expr {min([$a yMax], [$b yMax])}] \
          [expr {min([$a xMax], [$b xMax])}] [expr {max([$a yMin], [$b yMin])}]]
      } else {
        continue
      }
      lassign $region x0 y0 x1 y1
      set plain 1
      foreach other $others {
        set box [$other getBBox]
        if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} { set plain 0 }
      }
      set width [microns $gap]
      incr channel_count
      puts [format "channel %s - %s: %.3f um, %s" [$first getName] [$second getName] $width \
        [expr {$plain ? "plain" : "holds macros"}]]
      if {$width < $narrowest} { set narrowest $width }
      if {$plain && $width > $widest_plain} { set widest_plain $width }
      if {$plain} { lappend figures "plain_channel_[$first getName]_[$second getName]_um" [format %.3f $width] }
    }
  }
  lappend figures channels $channel_count narrowest_channel_um [format %.3f $narrowest] \
    widest_plain_channel_um [format %.3f $widest_plain]
}

# OUTPUT
set figure_file [open $out_file w]
foreach {name value} $figures { puts $figure_file "$name $value" }
close $figure_file
puts "figures: $figures"
