# DESIGN
set root [file dirname [file dirname [file normalize [info script]]]]
set mode $::env(MODE)
set out_dir $::env(OUT_DIR)
set partition_cell hpu_part
file mkdir $out_dir

proc give_up {message} {
  puts "EXCEPTION CHECK CANNOT RUN: $message"
  exit 1
}

foreach name {TOP_NETLIST PART_VIEWS SDC} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} { give_up "$name is missing" }
}

source $root/flow/platform.tcl
read_lef $::env(PART_VIEWS)/hpu_part.lef
read_liberty $::env(PART_VIEWS)/hpu_part_slow.lib
read_verilog $::env(TOP_NETLIST)
link_design hpu

# CONSTRAINTS
# Exceptions are recorded with their file and line and not applied, so that
# the paths each one would remove can still be found. Generated clocks and
# case values are applied and recorded as well.
set exceptions {}
set generated_sources {}
set case_values {}

proc relative {path} {
  set prefix [pwd]/
  if {[string first $prefix $path] == 0} { return [string range $path [string length $prefix] end] }
  return $path
}

proc object_names {objects} {
  lmap object $objects {
    if {[string match *_p_Clock $object]} {
      get_name $object
    } elseif {[regexp {_p_[A-Za-z]+$} $object]} {
      get_full_name $object
    } else {
      set object
    }
  }
}

proc record_exception {command frame arguments} {
  set file unknown
  set line 0
  if {[dict exists $frame file]} { set file [relative [dict get $frame file]] }
  if {[dict exists $frame line]} { set line [dict get $frame line] }
  lappend ::exceptions [list $command $file $line $arguments]
}

foreach command {set_false_path set_max_delay set_min_delay set_multicycle_path} {
  proc $command {args} "record_exception $command \[info frame -1\] \$args"
}

rename create_generated_clock sdc_create_generated_clock
proc create_generated_clock {args} {
  set name [lindex $args [expr {[lsearch -exact $args -name] + 1}]]
  set source [lsearch -exact $args -source]
  if {$source < 0} { give_up "generated clock $name has no -source" }
  dict set ::generated_sources $name [object_names [lindex $args $source+1]]
  uplevel 1 [list sdc_create_generated_clock {*}$args]
}

rename set_case_analysis sdc_set_case_analysis
proc set_case_analysis {value objects} {
  foreach object $objects { dict set ::case_values [get_full_name $object] $value }
  uplevel 1 [list sdc_set_case_analysis $value $objects]
}

if {[catch { with_output_to_variable sdc_log { source $::env(SDC) } } error]} {
  give_up "the constraints do not read: $error"
}
puts -nonewline $sdc_log
foreach line [split $sdc_log "\n"] {
  if {[regexp {not found|does nothing|matches nothing|^Error} $line]} { give_up "the constraints do not read cleanly: $line" }
}
if {[llength $exceptions] == 0} { give_up "$::env(SDC) holds no exception" }

# CLOCK SOURCES
# Each clock is traced to the port or pin that it is created on, and a
# generated clock to that of its master. Clocks of one source are one clock
# to hold checks.
proc clock_source {name} {
  if {[dict exists $::generated_sources $name]} {
    set master [dict get $::generated_sources $name]
    foreach clock [all_clocks] {
      if {[get_name $clock] ne $name && [lmap pin [$clock sources] { get_full_name $pin }] eq $master} {
        return [clock_source [get_name $clock]]
      }
    }
    return $master
  }
  return [lmap pin [[get_clocks $name] sources] { get_full_name $pin }]
}

# ENDPOINT PROPERTIES
set latches {}
foreach cell [all_registers -cells -level_sensitive] { dict set latches [get_full_name $cell] 1 }

proc check_roles {pin} {
  set roles {}
  foreach vertex [$pin vertices] {
    set edges [$vertex in_edge_iterator]
    while {[$edges has_next]} { lappend roles [[$edges next] role] }
    $edges finish
  }
  return [lsort -unique $roles]
}

proc is_scan_cell {cell} {
  if {[string match SDF* [get_property $cell ref_name]]} { return 1 }
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin lib_pin_name] in {SI SE}} { return 1 }
  }
  return 0
}

# A chain continues through buffers, inverters and lockup latches to the SI
# pin of a scan cell, a partition's scan input or a scan_out port.
proc chain_reached {cell} {
  set frontier [get_pins -of_objects $cell -filter "direction == output"]
  set seen {}
  for {set depth 0} {$depth < 64 && [llength $frontier] > 0} {incr depth} {
    set further {}
    foreach pin $frontier {
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq ""} { continue }
      foreach port [get_ports -quiet -of_objects $net] {
        if {[string match scan_out* [get_full_name $port]]} { return [get_full_name $port] }
      }
      foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set load_cell [get_cells -of_objects $load]
        set load_name [get_full_name $load_cell]
        set type [get_property $load_cell ref_name]
        set pin_name [get_property $load lib_pin_name]
        if {$type eq $::partition_cell && [string match scan_in* $pin_name]} { return [get_full_name $load] }
        if {$pin_name eq "SI" && [is_scan_cell $load_cell]} { return [get_full_name $load] }
        if {[dict exists $seen $load_name]} { continue }
        if {[regexp {^(BUF|HB|INV)} $type] || [dict exists $::latches $load_name]} {
          dict set seen $load_name 1
          lappend further {*}[get_pins -of_objects $load_cell -filter "direction == output"]
        }
      }
    }
    set frontier $further
  }
  return -
}

set properties {}
proc endpoint_properties {pin} {
  set name [get_full_name $pin]
  if {[dict exists $::properties $name]} { return [dict get $::properties $name] }
  if {[$pin is_top_level_port]} {
    set chain [expr {[string match scan_out* $name] ? $name : "-"}]
    set result [list port - $name 0 0 output $chain]
  } else {
    set cell [get_cells -of_objects $pin]
    set type [get_property $cell ref_name]
    set pin_name [get_property $pin lib_pin_name]
    set scan [is_scan_cell $cell]
    set latch [dict exists $::latches [get_full_name $cell]]
    set roles [join [check_roles $pin] ,]
    set roles [string map {" " _} $roles]
    if {$type eq $::partition_cell} {
      set chain [expr {[string match scan_in* $pin_name] ? $name : "-"}]
      set kind partition
    } else {
      set chain [expr {$scan ? "-" : [chain_reached $cell]}]
      set kind cell
    }
    set result [list $kind $type $pin_name $scan $latch $roles $chain]
  }
  dict set ::properties $name $result
  return $result
}

# PATH QUERIES
# An exception's endpoints are those of the paths, timed or not, that its
# -from, -through and -to select, in the delay sense that it changes. A list
# of clocks on both sides is taken one pair at a time, so that every
# endpoint is named with the clocks between which it lies.
proc path_query {command arguments} {
  set delay [dict get {set_false_path min_max set_max_delay max set_min_delay min set_multicycle_path min_max} $command]
  set query {}
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set word [lindex $arguments $index]
    switch -- $word {
      -setup { set delay max }
      -hold { set delay min }
      -from - -to - -through - -rise_from - -fall_from - -rise_to - -fall_to - -rise_through - -fall_through {
        lappend query $word [lindex $arguments [incr index]]
      }
      -ignore_clock_latency - -reset_path - -start - -end {}
      -comment { incr index }
      default {
        if {$command ne "set_false_path" && [string is double -strict $word]} { continue }
        give_up "$command option $word is not handled"
      }
    }
  }
  return [list $delay $query]
}

proc is_clock_list {objects} {
  expr {[llength $objects] > 0 && [llength [lsearch -all -not -glob $objects *_p_Clock]] == 0}
}

set path_limit 1000000
proc path_ends {delay query} {
  set ends [find_timing_paths -path_delay $delay {*}$query -unconstrained \
    -group_path_count $::path_limit -endpoint_path_count 1]
  if {[llength $ends] >= $::path_limit} { give_up "more than $::path_limit paths for $query" }
  return $ends
}

# EXCEPTIONS
set out_file [open $out_dir/$mode.endpoints w]
puts $out_file "mode $mode sdc [relative $::env(SDC)] netlist $::env(TOP_NETLIST)"
foreach clock [all_clocks] {
  puts $out_file "clock [get_name $clock] source [join [clock_source [get_name $clock]] ,]"
}
dict for {object value} $case_values { puts $out_file "case $object $value" }

set number 0
foreach exception $exceptions {
  lassign $exception command file line arguments
  incr number
  lassign [path_query $command $arguments] delay query

  set described {}
  foreach word $arguments {
    if {[regexp {_p_[A-Za-z]+$} [lindex $word 0]]} { set word "{[join [object_names $word]]}" }
    lappend described $word
  }
  puts $out_file "exception $number $file $line $delay $command [join $described]"

  # Pairs of clocks where both sides are clocks, else the query as written.
  set queries [list $query]
  if {[dict exists $query -from] && [dict exists $query -to] && [dict size $query] == 2
      && [is_clock_list [dict get $query -from]] && [is_clock_list [dict get $query -to]]} {
    set queries {}
    foreach from [dict get $query -from] {
      foreach to [dict get $query -to] { lappend queries [list -from $from -to $to] }
    }
  }

  set endpoints {}
  foreach part $queries {
    foreach end [path_ends $delay $part] {
      set pin [$end pin]
      set start_clock [$end source_clk]
      set end_clock [$end target_clk]
      set start_name [expr {$start_clock eq "NULL" ? "-" : [get_name $start_clock]}]
      set end_name [expr {$end_clock eq "NULL" ? "-" : [get_name $end_clock]}]
      dict lappend endpoints [get_full_name $pin] "$start_name>$end_name"
      endpoint_properties $pin
    }
  }
  foreach name [lsort [dict keys $endpoints]] {
    set clocks [join [lsort -unique [dict get $endpoints $name]] ,]
    puts $out_file "endpoint $number $name $clocks [join [dict get $properties $name]]"
  }
  puts "exception $number at $file:$line: [dict size $endpoints] endpoints"
}
puts $out_file "end [llength $exceptions] exceptions"
close $out_file
puts "endpoints of [llength $exceptions] exceptions of mode $mode in $out_dir/$mode.endpoints"
