# DESIGN
# One corner a session, because with several corners loaded a block's clock
# to output and a divided clock's latency mix corners.
set root [file dirname [file dirname [file normalize [info script]]]]
set corner $::env(CORNER)
set out_dir $::env(OUT_DIR)
set trees $::env(CLOCK_TREES)
set figures {}
file mkdir $out_dir

proc give_up {message} {
  puts "FLAT TIMING CANNOT RUN: $message"
  exit 1
}

foreach name {TOP_NETLIST PART_NETLIST TOP_SPEF PART_SPEF} {
  if {![file exists $::env($name)]} { give_up "$name $::env($name) is missing" }
}

source $root/flow/platform.tcl
read_verilog $::env(PART_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -hier hpu

set partitions {}
foreach cell [get_cells *] {
  if {[get_property $cell is_hierarchical]} { lappend partitions [get_full_name $cell] }
}
set partitions [lsort $partitions]
if {[llength $partitions] != 4} { give_up "the top holds [llength $partitions] partitions, not 4" }

# PARASITICS
proc read_parasitics {} {
  global partitions
  read_spef $::env(TOP_SPEF)
  foreach instance $partitions {
    read_spef -path $instance $::env(PART_SPEF)
  }
}
read_parasitics

# A routed level extracted with its layout faults kept says so beside its SPEF.
set faults 0
foreach name {TOP_SPEF PART_SPEF} {
  if {[file exists $::env($name).faults]} {
    set note [open $::env($name).faults]
    set faults [expr {$faults + [string trim [read $note]]}]
    close $note
  }
}
lappend figures extraction_faults $faults

# CONSTRAINTS
# The top's functional constraints, read after the parasitics so that the
# port budgets count from the mean arrival of the built tree, and the
# parasitics read again because a load set after them is timed wrongly.
if {$trees} { set ::clock_tree_built 1 }
with_output_to_variable sdc_log { read_sdc $root/constraints/hpu_func.sdc }
puts -nonewline $sdc_log
foreach line [split $sdc_log "\n"] {
  if {[regexp {not found|does nothing|matches nothing|^Error} $line]} { give_up "the constraints do not read cleanly: $line" }
}

# The partitions' banks have a typical view only. The partition's own
# constraints derate them by 10%, and the top's constraints do not know them.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

if {$trees} { set_propagated_clock [all_clocks] }
read_parasitics

# Drivers without parasitics are allowed only where no wire is needed: tie
# cells and drivers without loads (unread inputs, spare buffers).
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
  give_up "the parasitic annotation report has no count of unannotated drivers"
}
set missing {}
foreach line [split $annotation "\n"] {
  if {![regexp {^ (\S+)$} $line -> name]} { continue }
  set name [string map {\\ ""} $name]
  set pins [get_pins -quiet $name]
  if {[llength $pins] == 1} {
    if {[string match TIE* [get_property [get_cells -of_objects $pins] ref_name]]} { continue }
    set net [get_nets -quiet -of_objects $pins]
  } elseif {[llength [get_ports -quiet $name]] == 1} {
    set net [get_nets -quiet -of_objects [get_ports $name]]
  } else {
    give_up "cannot find the unannotated driver $name"
  }
  if {[llength $net] == 0} { continue }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  set outputs [get_ports -quiet -of_objects $net -filter "direction == output"]
  if {[llength $loads] + [llength $outputs] > 0} { lappend missing $name }
}
puts "drivers with loads and no parasitics: [llength $missing] [lrange $missing 0 9]"
lappend figures unannotated_drivers [llength $missing]

# TIMING
proc figure {command} {
  with_output_to_variable text { uplevel 1 $command }
  puts -nonewline $text
  if {![regexp {(-?[0-9]+\.?[0-9]*(e[-+]?[0-9]+)?)\s*$} [string trim $text] -> value]} {
    give_up "no figure in the output of '$command': $text"
  }
  return $value
}

lappend figures corner $corner cells [llength [get_cells -hierarchical *]]
if {$corner eq "slow"} {
  lappend figures setup_wns_ps [figure {report_worst_slack -max -digits 1}]
  lappend figures setup_tns_ps [figure {report_tns -max -digits 1}]
  report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $out_dir/setup_paths.rpt
  report_checks -path_delay max -group_path_count 3 -format full -digits 1
} else {
  lappend figures hold_wns_ps [figure {report_worst_slack -min -digits 1}]
  lappend figures hold_tns_ps [figure {report_tns -min -digits 1}]
  report_checks -path_delay min -group_path_count 20 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $out_dir/hold_paths.rpt
  report_checks -path_delay min -group_path_count 3 -format full -digits 1
}

# CORE CLOCK ARRIVAL
# Every flop on core_clk in the top and in the four partitions, each at the
# middle of its early and late arrival, as the port budgets take it. Memory
# macros and clock gates are no registers of the tree, and they are told by
# their cell, since the macro property is not set inside the partitions.
# Judged only once the trees are built, since ideal clocks arrive everywhere
# at once.
lappend figures clock_trees $trees
if {$trees} {
  set latest -1e9
  set earliest 1e9
  set registers 0
  foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
    set cell_type [get_property [get_cells -of_objects $pin] ref_name]
    if {![string match *_ASAP7_75t_* $cell_type] || [string match ICG* $cell_type]} { continue }
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {$late eq "" || $early eq "" || $late eq "INF" || $early eq "INF"} {
      give_up "no clock arrival at [get_full_name $pin]"
    }
    set arrival [expr {($early + $late) / 2.0}]
    if {$arrival > $latest} {
      set latest $arrival
      set latest_pin [get_full_name $pin]
    }
    if {$arrival < $earliest} {
      set earliest $arrival
      set earliest_pin [get_full_name $pin]
    }
    incr registers
  }
  if {$registers == 0} { give_up "no register on core_clk" }
  puts [format "core_clk at %d registers: earliest %.1f ps (%s), latest %.1f ps (%s)" \
    $registers $earliest $earliest_pin $latest $latest_pin]
  lappend figures clock_registers $registers clock_insertion_ps [format %.1f $latest] \
    clock_skew_ps [format %.1f [expr {$latest - $earliest}]]
  report_clock_latency -clock core_clk -digits 1
}

# OUTPUT
set figure_file [open $out_dir/$corner.figures w]
foreach {name value} $figures { puts $figure_file "$name $value" }
close $figure_file
puts "figures: $figures"
