# CLOCK FIGURES
# Latencies are taken midway between the early and the late arrival, as the
# port budgets take them.
proc pin_clock_arrival {pin_name clock corner} {
  with_output_to_variable text { report_arrival -scene $corner -digits 6 [get_pins $pin_name] }
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    stop_flow "no clock arrival at $pin_name"
  }
  return [expr {($early + $late) / 2}]
}

# The span of the partition's registers behind its clock pin, which its
# views step writes beside each timing view: {min max mean} in ps. The
# model's own clock tree paths also reach the banks and clock gates.
proc partition_register_span {part_views corner} {
  set file_name $part_views/hpu_part_$corner.clock
  if {![file exists $file_name]} { stop_flow "no register clock span $file_name" }
  set file [open $file_name]
  set line [gets $file]
  close $file
  if {[scan $line "registers %d min %f max %f mean %f" count low high mean] != 4} {
    stop_flow "cannot read the register clock span in $file_name"
  }
  return [list $low $high $mean]
}

# A buffer between a clock pin and its net, at the pin. The pin's cell and
# net may be held by dont_touch, which is lifted for the edit and set again,
# and the new buffer is held with them.
proc insert_delay_stage {iterm master} {
  set block [ord::get_db_block]
  set net [$iterm getNet]
  set inst [$iterm getInst]
  set held [$inst isDoNotTouch]
  set net_held [$net isDoNotTouch]
  $inst setDoNotTouch 0
  $net setDoNotTouch 0
  set index 0
  while {[$block findInst clock_delay_$index] ne "NULL"} { incr index }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] clock_delay_$index]
  set output [odb::dbNet_create $block clock_delay_${index}_out]
  $output setSigType CLOCK
  set box [$iterm getBBox]
  $buffer setLocation [$box xCenter] [$box yCenter]
  $buffer setPlacementStatus PLACED
  $iterm disconnect
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $iterm connect $output
  $inst setDoNotTouch $held
  $net setDoNotTouch $net_held
  $buffer setDoNotTouch $held
  $output setDoNotTouch $net_held
  return $buffer
}

# Insertion delay and skew over every core register of the die: the top's
# own registers and register files, and the partitions' registers at their
# pin arrival plus the span of latency inside, at each corner, as the flat
# timing check measures them.
proc report_clock_figures {file part_views} {
  set block [ord::get_db_block]
  set lines {}
  set figures {}
  foreach corner [lmap scene [sta::scenes] { $scene name }] {
    set top {}
    foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
      set cell [$pin instance]
      if {[get_property $cell is_macro]} { continue }
      lappend top [pin_clock_arrival [get_full_name $pin] core_clk $corner]
    }
    set queues {}
    set partitions {}
    foreach inst [$block getInsts] {
      set master [[$inst getMaster] getName]
      if {$master eq "hpu_part"} {
        lassign [partition_register_span $part_views $corner] earliest latest
        set arrival [pin_clock_arrival [$inst getName]/core_clk core_clk $corner]
        lappend partitions [expr {$arrival + $earliest}] [expr {$arrival + $latest}]
      } elseif {[string match fakeregfile* $master]} {
        foreach pin {wclk rclk} { lappend queues [pin_clock_arrival [$inst getName]/$pin core_clk $corner] }
      }
    }
    set all [concat $top $queues $partitions]
    set mean [expr {[tcl::mathop::+ {*}$top] / [llength $top]}]
    set low [tcl::mathfunc::min {*}$all]
    set high [tcl::mathfunc::max {*}$all]
    lappend lines [format "%-8s top registers %5d  mean %6.1f  min %6.1f  max %6.1f ps" $corner [llength $top] $mean \
      [tcl::mathfunc::min {*}$top] [tcl::mathfunc::max {*}$top]]
    lappend lines [format "%-8s register files %3d  min %6.1f  max %6.1f ps" $corner [llength $queues] \
      [tcl::mathfunc::min {*}$queues] [tcl::mathfunc::max {*}$queues]]
    lappend lines [format "%-8s partitions %d, internal %.1f to %.1f ps  min %6.1f  max %6.1f ps" $corner \
      [expr {[llength $partitions] / 2}] $earliest $latest \
      [tcl::mathfunc::min {*}$partitions] [tcl::mathfunc::max {*}$partitions]]
    lappend lines [format "%-8s die: insertion %.1f ps, skew %.1f ps" $corner $high [expr {$high - $low}]]
    dict set figures $corner [list $high [expr {$high - $low}]]
  }
  set channel [open $file w]
  puts $channel [join $lines \n]
  close $channel
  puts [join $lines \n]
  report_clock_latency -include_internal_latency -digits 1
  return $figures
}
