# DESIGN
# CHECK_DEF names another DEF than the placed one, such as a broken copy.
set level $::env(LEVEL)
set root [file dirname [file dirname [file normalize [info script]]]]
set platform_dir $::env(PLATFORM_DIR)
source $root/flow/$level/settings.tcl

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach memory {fakeram_256x128 fakeregfile_64x64} {
  read_lef $platform_dir/lef/$memory.lef
}
if {$level eq "hpu"} {
  read_lef $::env(PART_VIEWS)/hpu_part.lef
}
set def_file $::env(BUILD_DIR)/place/$level.def
if {[info exists ::env(CHECK_DEF)]} { set def_file $::env(CHECK_DEF) }
read_def $def_file

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width  [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
set passed 0
set failed 0

proc expect {condition message} {
  global passed failed
  if {[uplevel 1 [list expr $condition]]} {
    incr passed
    puts "pass: $message"
  } else {
    incr failed
    puts "FAIL: $message"
  }
}

proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# Edge of a port's pin and its layer and position along the edge.
proc pin_place {name} {
  global block die
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { return {missing {} 0} }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {[$box yMin] <= [$die yMin]} { return [list bottom $layer [microns $x]] }
      if {[$box yMax] >= [$die yMax]} { return [list top $layer [microns $x]] }
      if {[$box xMin] <= [$die xMin]} { return [list left $layer [microns $y]] }
      if {[$box xMax] >= [$die xMax]} { return [list right $layer [microns $y]] }
      return [list inside $layer 0]
    }
  }
  return {unplaced {} 0}
}

proc layer_number {name} {
  if {[regexp {^M([0-9])$} $name -> number]} { return $number }
  return 99
}

# UTILIZATION
# Placed standard cells, taps left out, over the rows that the macros leave.
# The partition outline is sized for 54% of the final layout's cells, about
# 1.6:1, and placement comes before the clock tree and hold repair, so 44%
# to 58% passes there. The top's spine is at least
# two register files high and its long wires take more buffers, so 45% to
# 65% passes there.
set cell_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} { continue }
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[string match SDFH* [$master getName]] && ![string match spare_* [$inst getName]]} { incr flops }
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [microns [$box dx]] * [microns [$box dy]]}]
}
set utilization [expr {100.0 * $cell_area / $row_area}]
if {$level eq "hpu_part"} {
  set aspect [expr {$die_width / $die_height}]
  expect {$aspect >= 1.5 && $aspect <= 1.7} [format "outline %.3f x %.3f um, %.2f:1" $die_width $die_height $aspect]
  lassign {44.0 58.0} low high
} else {
  lassign {45.0 65.0} low high
}
expect {$utilization >= $low && $utilization <= $high} [format "placed utilization %.1f%%, %.0f%% to %.0f%%" $utilization $low $high]

# KEEP-OUTS
# Every macro carries its halo, and no row reaches into macro or halo.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set halo_misses {}
set row_overlaps {}
foreach inst $macros {
  set halo [$inst getHalo]
  if {$halo eq "NULL" || [microns [$halo xMin]] < $macro_halo - 0.001 || [microns [$halo yMin]] < $macro_halo - 0.001 ||
      [microns [$halo xMax]] < $macro_halo - 0.001 || [microns [$halo yMax]] < $macro_halo - 0.001} {
    lappend halo_misses [$inst getName]
    continue
  }
  set box [$inst getBBox]
  set keep_out [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
    [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < [lindex $keep_out 2] && [lindex $keep_out 0] < [$row_box xMax] &&
        [$row_box yMin] < [lindex $keep_out 3] && [lindex $keep_out 1] < [$row_box yMax]} {
      lappend row_overlaps "[$row getName] at [$inst getName]"
    }
  }
}
expect {[llength $macros] > 0 && [llength $halo_misses] == 0} \
  "halo of $macro_halo um on each of [llength $macros] macros [lrange $halo_misses 0 3]"
expect {[llength $row_overlaps] == 0} "no row inside a macro keep-out [lrange $row_overlaps 0 3]"

# ROUTING LAYERS
set top_signal [lindex [split $signal_layers -] 1]
set planned_layers [dict get {hpu_part M2-M6 hpu M2-M7} $level]
expect {$signal_layers eq $planned_layers} "signal layers $signal_layers, planned $planned_layers"
set high_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "POWER" || [$bterm getSigType] eq "GROUND"} { continue }
  lassign [pin_place [$bterm getName]] edge layer
  if {[layer_number $layer] > [layer_number $top_signal]} { lappend high_pins [$bterm getName] }
}
expect {[llength $high_pins] == 0} "no signal pin above $top_signal [lrange $high_pins 0 3]"

# SCAN
# Each chain runs from its scan_in port through SI and QN to its scan_out
# port, through any buffers or inverters that repair put between them.
proc next_stage {net seen} {
  set nets [list $net]
  for {set depth 0} {$depth < 32 && [llength $nets] > 0} {incr depth} {
    set further {}
    foreach current $nets {
      foreach bterm [$current getBTerms] {
        if {[string match scan_out* [$bterm getName]]} { return [list port [$bterm getName]] }
      }
      foreach iterm [$current getITerms] {
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI" && ![dict exists $seen [$inst getName]]} { return [list flop $inst] }
        if {[[$inst getMaster] isBlock] && [regexp {^scan_in\[([0-9]+)\]$} $pin -> index]} {
          return [list block [[$inst findITerm "scan_out\[$index\]"] getNet]]
        }
        if {[$iterm isInputSignal] && [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend further [$output getNet] }
          }
        }
      }
    }
    set nets $further
  }
  return {none {}}
}

# Plain flops may stay only on the test clock alone (the TAP).
source $root/flow/scan.tcl
set unscanned {}
foreach inst [plain_flops] {
  set roots [clock_roots $inst]
  if {[lsearch $roots core_clk] >= 0 || [lsearch $roots reg_clk] >= 0} { lappend unscanned [$inst getName] }
}
expect {$flops > 0 && [llength $unscanned] == 0} \
  "$flops scan flops, [llength $unscanned] plain flops left on core_clk or reg_clk [lrange $unscanned 0 3]"
set chained 0
set longest 0
set broken {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> chain]} { continue }
  set net [$bterm getNet]
  set length 0
  set seen {}
  set end {none {}}
  while {$net ne "NULL"} {
    set end [next_stage $net $seen]
    if {[lindex $end 0] eq "block"} {
      set net [lindex $end 1]
      continue
    }
    if {[lindex $end 0] ne "flop"} { break }
    set inst [lindex $end 1]
    dict set seen [$inst getName] 1
    incr length
    set net [[$inst findITerm QN] getNet]
  }
  if {$end ne [list port "scan_out\[$chain\]"]} { lappend broken "$chain after $length" }
  incr chained $length
  if {$length > $longest} { set longest $length }
}
expect {[llength $broken] == 0 && $chained == $flops} \
  "chains cover $chained of $flops scan flops and end at their scan_out ports [lrange $broken 0 3]"
# The plan asks for chains of about 1,000 flops with four in each partition.
# At a queue depth of 8 the partition holds about 4,840 scan flops, so its four
# chains reach about 1,210: a quarter over 1,000 is taken as the bound.
expect {$longest <= 1250} "longest chain $longest flops, at most 1250 (about 1,000)"

# Every clock gate opens in shift mode, so its SE comes from scan_en.
set closed {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} { continue }
  set net [[$inst findITerm SE] getNet]
  set reached 0
  set inversions 0
  for {set depth 0} {$depth < 32 && $net ne "NULL" && !$reached} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "scan_en" && $inversions % 2 == 0} { set reached 1 }
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "NULL" || ![regexp {^(BUF|HB|INV)} [[$driver getMaster] getName] -> kind]} { break }
    if {$kind eq "INV"} { incr inversions }
    set net [[$driver findITerm A] getNet]
  }
  if {!$reached} { lappend closed [$inst getName] }
}
expect {[llength $closed] == 0} "every clock gate's SE driven from scan_en [lrange $closed 0 3]"

# PINS AND MACROS
source $root/scripts/check_floorplan_$level.tcl

puts "check_floorplan $level: $passed passed, $failed failed"
if {$failed > 0} { exit 1 }
