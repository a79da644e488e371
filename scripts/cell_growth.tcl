# INPUTS
foreach name {GROWTH_DB GROWTH_STAGE GROWTH_OUT} {
  if {![info exists ::env($name)]} { error "cell growth: $name is not set" }
}
set stage $::env(GROWTH_STAGE)
set out_dir $::env(GROWTH_OUT)
file mkdir $out_dir
if {![file exists $::env(GROWTH_DB)]} { error "cell growth: no database $::env(GROWTH_DB)" }
read_db $::env(GROWTH_DB)
set block [ord::get_db_block]
if {$block eq "NULL"} { error "cell growth: $::env(GROWTH_DB) holds no block" }
set dbu [$block getDbUnitsPerMicron]

# The previous stage's cell list; the synthesized netlist has none.
set previous {}
if {[info exists ::env(GROWTH_PREVIOUS)] && $::env(GROWTH_PREVIOUS) ne ""} {
  if {![file exists $::env(GROWTH_PREVIOUS)]} { error "cell growth: no cell list $::env(GROWTH_PREVIOUS)" }
  set channel [open $::env(GROWTH_PREVIOUS)]
  while {[gets $channel line] >= 0} {
    if {[llength $line] != 3} { error "cell growth: unparsed line '$line' in $::env(GROWTH_PREVIOUS)" }
    dict set previous [lindex $line 0] [lrange $line 1 2]
  }
  close $channel
  if {[dict size $previous] == 0} { error "cell growth: $::env(GROWTH_PREVIOUS) is empty" }
}

# CELL CLASSES
proc is_buffer {inst} { regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName] }
proc is_fill {master_name} { regexp {^(TAPCELL|FILLER|DECAP)} $master_name }

# The step that made a cell, read from the name it was given. Timing-driven
# global placement keeps the buffers of its design repair under the name
# rebuffer; later stages give that name to setup repair.
proc step_of {name master_name stage} {
  if {[is_fill $master_name]} { return fill }
  if {[regexp {^TIE(HI|LO)} $master_name]} { return tie }
  switch -regexp -- $name {
    {^rebuffer}           { return [expr {$stage eq "place" ? "placement repair" : "setup repair"}] }
    {^(load_slew|max_length|max_cap)} { return "design repair" }
    {^hold}               { return hold }
    {^remap}              { return "rebuilt logic" }
    {^(port_buffer_|output_buffer_)} { return port }
    {^(clock_|clkbuf_|clkload|bank_clock_buffer_)} { return clock }
    {^scan_out_inverter_} { return scan }
  }
  return other
}

# REGIONS
# At the top the partition boxes set the spine band, the central channel and
# the south strip. In the partition the bank columns set the regions: the
# pin channels between them and the field east of the last bank.
set part_boxes {}
set bank_boxes {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {$master_name eq "hpu_part"} { lappend part_boxes [$inst getBBox] }
  if {$master_name eq "fakeram_256x128"} { lappend bank_boxes [$inst getBBox] }
}
if {[llength $part_boxes] == 0} {
  set level partition
  if {[llength $bank_boxes] != 4} { error "cell growth: [llength $bank_boxes] banks, expected 4" }
  set bank_boxes [lsort -command {apply {{a b} { expr {[$a xMin] - [$b xMin]} }}} $bank_boxes]
} elseif {[llength $part_boxes] == 4} {
  set level top
} else {
  error "cell growth: [llength $part_boxes] partitions, expected 4"
}
set die_x [[$block getDieArea] dx]
set south_bottom 0
if {$level eq "top"} { set south_bottom [tcl::mathfunc::min {*}[lmap box $part_boxes { $box yMin }]] }
set spine_bottom 0
set spine_top 1e12
set channel_west 0
set channel_east 1e12
foreach box $part_boxes {
  if {[$box yMin] < [[$block getDieArea] dy] / 2} {
    set spine_bottom [expr {max($spine_bottom, [$box yMax])}]
  } else {
    set spine_top [expr {min($spine_top, [$box yMin])}]
  }
  if {[$box xMin] < $die_x / 2} {
    set channel_west [expr {max($channel_west, [$box xMax])}]
  } else {
    set channel_east [expr {min($channel_east, [$box xMin])}]
  }
}

proc bank_region_of {x} {
  global bank_boxes
  set index 0
  foreach box $bank_boxes {
    if {$x < [$box xMin]} {
      return [expr {$index == 0 ? "west of the banks" : "between banks [expr {$index - 1}] and $index"}]
    }
    if {$x <= [$box xMax]} { return "bank $index rows" }
    incr index
  }
  return "east of the banks"
}

proc region_of {x y} {
  global level south_bottom spine_bottom spine_top channel_west channel_east die_x part_boxes
  if {$level eq "partition"} { return [bank_region_of $x] }
  foreach box $part_boxes {
    if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} { return "partition pins" }
  }
  if {$y < $south_bottom} { return "south strip" }
  if {$y >= $spine_bottom && $y <= $spine_top} {
    if {$x < $die_x / 3} { return "spine west" }
    if {$x > 2 * $die_x / 3} { return "spine east" }
    return "spine middle"
  }
  if {$x >= $channel_west && $x <= $channel_east} {
    return [expr {$y < $spine_bottom ? "channel south" : "channel north"}]
  }
  return "north edge"
}

# A pin's own shapes where it has them, else its cell's box.
proc pin_xy {term} {
  if {[string match *dbITerm* $term]} {
    lassign [$term getAvgXY] found x y
    if {$found} { return [list $x $y] }
  }
  set box [$term getBBox]
  return [list [$box xCenter] [$box yCenter]]
}

# DESTINATION GROUPS
# Synthesis flattened both levels, so only registers, memories and
# partitions keep their module path. A gate takes the group that most of its
# loads reach. In the partition the banks' own registers and RAMs go by
# bank, and the lane capture registers form one group.
proc named_group {name} {
  set name [string map {\\ {}} $name]
  if {[regexp {^u_part[0-3]$} $name]} { return $name }
  if {[regexp {^g_bank\[([0-9]+)\]\.} $name -> bank]} { return "bank $bank" }
  if {[string match g_lane_capture* $name]} { return "lane capture" }
  if {![regexp {^([^.]+)\.} $name -> head]} { return "" }
  if {[string match u_key_queue* $head]} { return "key queues" }
  if {[string match u_reorder_queue* $head]} { return "reorder queues" }
  return $head
}

array set group_memo {}
proc group_of {inst {depth 0}} {
  global group_memo
  set name [$inst getName]
  if {[info exists group_memo($name)]} { return $group_memo($name) }
  set group [named_group $name]
  if {$group eq "" && $depth < 60} {
    set votes {}
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} { continue }
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isInputSignal]} { dict incr votes [group_of [$load getInst] [expr {$depth + 1}]] }
      }
      foreach bterm [[$iterm getNet] getBTerms] { dict incr votes output }
    }
    set votes [dict remove $votes logic]
    if {[dict size $votes] > 0} { set group [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0] }
  }
  if {$group eq ""} { set group logic }
  set group_memo($name) $group
  return $group
}

# TREE ROOTS
# Upward through buffers and inverters to the first other driver, a port or
# an undriven net.
array set root_memo {}
proc root_net {net} {
  global root_memo
  set name [$net getName]
  if {[info exists root_memo($name)]} { return $root_memo($name) }
  set root $net
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { continue }
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      set input [[$inst findITerm A] getNet]
      if {$input ne "NULL"} { set root [root_net $input] }
    }
  }
  set root_memo($name) $root
  return $root
}

proc root_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  foreach bterm [$net getBTerms] { return $bterm }
  return ""
}

proc driver_kind {driver} {
  if {$driver eq ""} { return undriven }
  if {[string match *dbBTerm* $driver]} { return port }
  set master [[$driver getInst] getMaster]
  if {[$master isBlock]} { return macro }
  if {[$master findMTerm CLK] ne "NULL" || [$master findMTerm GCLK] ne "NULL"} { return register }
  return gate
}

proc driver_name {driver} {
  if {$driver eq ""} { return - }
  if {[string match *dbBTerm* $driver]} { return [$driver getName] }
  return [string map {\\ {}} [[$driver getInst] getName]]
}

# The registers, ports and blocks that feed a gate, through at most four
# levels of logic. A cone that reaches more than eight stops there and ends
# its list with "...".
proc cone_sources {inst} {
  set found {}
  set seen {}
  set front [list $inst]
  for {set level 0} {$level < 4 && [llength $front] > 0} {incr level} {
    set further {}
    foreach gate $front {
      foreach iterm [$gate getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} { continue }
        set driver [root_driver [root_net [$iterm getNet]]]
        set kind [driver_kind $driver]
        if {$kind in {register port macro}} {
          dict set found [driver_name $driver] 1
        } elseif {$kind eq "gate" && ![dict exists $seen [[$driver getInst] getName]]} {
          dict set seen [[$driver getInst] getName] 1
          lappend further [$driver getInst]
        }
      }
    }
    if {[dict size $found] > 8} { return [concat [lrange [dict keys $found] 0 7] ...] }
    set front $further
  }
  return [dict keys $found]
}

# TREE WALK
# Downward from a root net through buffers and inverters. Every load that is
# not a buffer is a leaf.
proc walk_tree {root} {
  set buffers {}
  set leaves {}
  set nets [list $root]
  while {[llength $nets] > 0} {
    set further {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} { continue }
        set inst [$iterm getInst]
        if {[is_buffer $inst] && [[$inst findITerm Y] getNet] ne "NULL"} {
          lappend buffers $inst
          lappend further [[$inst findITerm Y] getNet]
        } else {
          lappend leaves $iterm
        }
      }
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} { lappend leaves $bterm }
      }
    }
    set nets $further
  }
  return [list $buffers $leaves]
}

proc add_to {name outer inner count} {
  upvar $name table
  set counts {}
  if {[dict exists $table $outer]} { set counts [dict get $table $outer] }
  dict incr counts $inner $count
  dict set table $outer $counts
}

proc tally {pairs} {
  set text {}
  foreach {key count} [lsort -stride 2 -index 1 -integer -decreasing $pairs] { lappend text "$key:$count" }
  return [join $text ,]
}

# CELL LIST
# Each cell keeps the step that first made it; the synthesized netlist's
# cells have none.
set cells {}
set fill_count 0
set logic_count 0
set macro_count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  if {[dict exists $previous $name]} {
    set step [lindex [dict get $previous $name] 1]
  } elseif {[dict size $previous] == 0} {
    set step synthesis
  } else {
    set step [step_of $name $master_name $stage]
  }
  dict set cells $name [list $master_name $step]
  if {[is_fill $master_name]} {
    incr fill_count
  } elseif {[[$inst getMaster] isBlock]} {
    incr macro_count
  } else {
    incr logic_count
  }
}
set channel [open $out_dir/$stage.cells w]
dict for {name entry} $cells { puts $channel [list $name {*}$entry] }
close $channel

# TREES
# Every tree that holds a buffer inserted by the flow, keyed by its root net.
# A tree of 16 leaves or more counts as fan-out. A smaller one is a long net
# where its driver and leaves span 100 um or more (half perimeter), else a
# local net.
set fanout_limit 16
set long_limit [expr {100 * $dbu}]
set inserted_pattern {^(rebuffer|load_slew|max_length|max_cap|hold|port_buffer_|output_buffer_|clock_|clkbuf_|clkload|bank_clock_buffer_)}
set roots {}
foreach inst [$block getInsts] {
  if {![is_buffer $inst] || ![regexp $inserted_pattern [$inst getName]]} { continue }
  set input [[$inst findITerm A] getNet]
  if {$input eq "NULL"} { continue }
  set root [root_net $input]
  dict set roots [$root getName] $root
}

# Bit and instance indices fold into [*], and the cell suffix that synthesis
# gives a register goes.
proc fold {name} {
  regsub {\$_.*$} $name {} name
  regsub -all {\[[0-9]+\]} $name {[*]} name
  return $name
}

array set tree_of_buffer {}
set tree_rows {}
set signal_trees {}
set signal_buffers {}
set signal_leaves {}
set signal_groups {}
set wide_limit 100
set register_trees {}
set register_buffers {}
set register_groups {}
set register_regions {}
dict for {root_name root} $roots {
  lassign [walk_tree $root] buffers leaves
  set driver [root_driver $root]
  set kind [driver_kind $driver]
  set steps {}
  set inserted 0
  foreach buffer $buffers {
    set step [lindex [dict get $cells [$buffer getName]] 1]
    if {$step eq "synthesis"} { continue }
    dict incr steps $step
    incr inserted
  }
  set groups {}
  set regions {}
  set x_min 1e12
  set y_min 1e12
  set x_max -1e12
  set y_max -1e12
  if {$kind ne "undriven"} { lassign [pin_xy $driver] x_min y_min }
  if {$kind ne "undriven"} { lassign [pin_xy $driver] x_max y_max }
  foreach leaf $leaves {
    if {[string match *dbBTerm* $leaf]} {
      dict incr groups output
    } else {
      dict incr groups [group_of [$leaf getInst]]
    }
    lassign [pin_xy $leaf] x y
    dict incr regions [region_of $x $y]
    set x_min [expr {min($x_min, $x)}]
    set y_min [expr {min($y_min, $y)}]
    set x_max [expr {max($x_max, $x)}]
    set y_max [expr {max($y_max, $y)}]
  }
  set span [expr {[llength $leaves] ? ($x_max - $x_min + $y_max - $y_min) : 0}]
  if {[llength [$root getBTerms]] > 0 && [[lindex [$root getBTerms] 0] getName] eq "scan_en"} {
    set tree_kind "scan enable"
  } elseif {[llength $leaves] >= $fanout_limit} {
    set tree_kind fan-out
  } elseif {$span >= $long_limit} {
    set tree_kind "long net"
  } else {
    set tree_kind "local net"
  }
  foreach buffer $buffers { set tree_of_buffer([$buffer getName]) $tree_kind }
  set driver_region -
  if {$kind ne "undriven"} { set driver_region [region_of {*}[pin_xy $driver]] }
  set master -
  set sources -
  if {$kind in {register gate macro}} { set master [[[$driver getInst] getMaster] getName] }
  if {$kind eq "gate"} { set sources [join [cone_sources [$driver getInst]] ,] }
  lappend tree_rows [list $inserted $root_name [driver_name $driver] $kind $master $driver_region $sources \
    $tree_kind [llength $leaves] [format %.0f [expr {$span / double($dbu)}]] [tally $steps] [tally $groups] [tally $regions]]

  # Per signal, with bit and instance indices folded.
  if {$kind eq "gate"} {
    set signal "gate of [join [lsort -unique [lmap source [split $sources ,] { fold $source }]] {, }]"
  } else {
    set signal [fold [driver_name $driver]]
  }
  set key "$signal\t$tree_kind"
  dict incr signal_trees $key
  dict incr signal_buffers $key $inserted
  dict incr signal_leaves $key [llength $leaves]
  dict for {group count} $groups { add_to signal_groups $key [fold $group] $count }

  # Registers behind a wide tree, directly or through a gate of few inputs.
  if {[llength $leaves] < $wide_limit} { continue }
  set behind {}
  if {$kind eq "register"} { set behind [list [driver_name $driver]] }
  if {$kind eq "gate" && [string first ... $sources] < 0} {
    foreach source [split $sources ,] {
      if {[regexp {\$_} $source] || [string match *.u_cell $source]} { lappend behind $source }
    }
  }
  foreach register $behind {
    dict lappend register_trees $register "[driver_name $driver]:[llength $leaves]"
    dict incr register_buffers $register $inserted
    dict for {group count} $groups { add_to register_groups $register $group $count }
    dict for {region count} $regions { add_to register_regions $register $region $count }
  }
}

set channel [open $out_dir/${stage}_trees.tsv w]
puts $channel [join {buffers root_net driver kind master driver_region sources tree leaves span_um steps groups leaf_regions} \t]
foreach row [lsort -integer -decreasing -index 0 $tree_rows] { puts $channel [join $row \t] }
close $channel

set channel [open $out_dir/${stage}_signals.tsv w]
puts $channel "buffers\ttrees\tleaves\tsignal\ttree\tgroups"
foreach {key count} [lsort -stride 2 -index 1 -integer -decreasing $signal_buffers] {
  puts $channel "$count\t[dict get $signal_trees $key]\t[dict get $signal_leaves $key]\t$key\t[tally [dict get $signal_groups $key]]"
}
close $channel

set channel [open $out_dir/${stage}_registers.tsv w]
puts $channel "register\tbuffers\tleaves\ttrees\tgroups\tleaf_regions"
dict for {register trees} $register_trees {
  set leaves 0
  dict for {group count} [dict get $register_groups $register] { incr leaves $count }
  puts $channel "$register\t[dict get $register_buffers $register]\t$leaves\t[join $trees ,]\t[tally [dict get $register_groups $register]]\t[tally [dict get $register_regions $register]]"
}
close $channel

# ADDED AND REMOVED CELLS
# Buffers of design and setup repair are split by the kind of tree they sit
# in at this stage. The last table counts every cell of the stage by the step
# that made it.
proc with_tree {step name} {
  global tree_of_buffer
  if {$step in {"placement repair" "design repair" "setup repair"} && [info exists tree_of_buffer($name)]} {
    return "$step ($tree_of_buffer($name))"
  }
  return $step
}
set added {}
set added_masters {}
set removed {}
set present {}
dict for {name entry} $cells {
  lassign $entry master_name step
  dict incr present [with_tree $step $name]
  if {[dict size $previous] == 0 || [dict exists $previous $name]} { continue }
  dict incr added [with_tree $step $name]
  regsub {_ASAP7_75t_.*$} $master_name {} family
  dict incr added_masters "[with_tree $step $name]\t$family"
}
dict for {name entry} $previous {
  if {![dict exists $cells $name]} { dict incr removed [lindex $entry 1] }
}
set channel [open $out_dir/${stage}_steps.tsv w]
puts $channel "step\tadded\tremoved"
foreach step [lsort -unique [concat [dict keys $added] [dict keys $removed]]] {
  set plus [expr {[dict exists $added $step] ? [dict get $added $step] : 0}]
  set minus [expr {[dict exists $removed $step] ? [dict get $removed $step] : 0}]
  puts $channel "$step\t$plus\t$minus"
}
puts $channel "cells\t$logic_count\t-"
puts $channel "register files and partitions\t$macro_count\t-"
puts $channel "fill, tap and decap (not in the cells)\t$fill_count\t-"
close $channel
set channel [open $out_dir/${stage}_masters.tsv w]
puts $channel "step\tmaster\tadded"
foreach {key count} [lsort -stride 2 -index 1 -integer -decreasing $added_masters] { puts $channel "$key\t$count" }
close $channel
set channel [open $out_dir/${stage}_present.tsv w]
puts $channel "step\tcells"
foreach {key count} [lsort -stride 2 -index 1 -integer -decreasing $present] { puts $channel "$key\t$count" }
close $channel

# HOLD CELLS
# Each hold cell by the root of its path and the pin that its chain ends on.
set hold_classes {}
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} { continue }
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  if {$input eq "NULL" || $output eq "NULL"} { error "cell growth: hold cell [$inst getName] is not connected" }
  set start [driver_kind [root_driver [root_net $input]]]
  lassign [walk_tree $output] buffers leaves
  set ends {}
  foreach leaf $leaves {
    if {[string match *dbBTerm* $leaf]} {
      dict set ends "output port" 1
      continue
    }
    set pin [[$leaf getMTerm] getName]
    set master [[$leaf getInst] getMaster]
    if {[$master getName] eq "hpu_part"} {
      dict set ends "partition pin" 1
    } elseif {[$master getName] eq "fakeram_256x128"} {
      dict set ends "bank pin" 1
    } elseif {[$master isBlock]} {
      dict set ends "register file pin" 1
    } elseif {$pin eq "SI"} {
      dict set ends "scan input" 1
    } elseif {$pin eq "D"} {
      dict set ends "register data" 1
    } elseif {[$master findMTerm CLK] ne "NULL"} {
      dict set ends "register $pin" 1
    } else {
      dict set ends gate 1
    }
  }
  set end [join [lsort [dict keys $ends]] +]
  if {$end eq ""} { set end none }
  dict incr hold_classes "$start\t$end"
}
set channel [open $out_dir/${stage}_hold.tsv w]
puts $channel "start\tend\tcells"
foreach {key count} [lsort -stride 2 -index 1 -integer -decreasing $hold_classes] { puts $channel "$key\t$count" }
close $channel

puts "cell growth $stage: $logic_count cells, $macro_count blocks, $fill_count fill, [dict size $roots] trees"
