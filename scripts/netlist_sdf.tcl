# DESIGN
# One corner a session, as for flat timing.
set root [file dirname [file dirname [file normalize [info script]]]]
set corner $::env(CORNER)

foreach name {TOP_NETLIST PART_NETLIST TOP_SPEF PART_SPEF} {
  if {![file exists $::env($name)]} {
    puts "SDF NOT WRITTEN: $name $::env($name) is missing"
    exit 1
  }
}

source $root/flow/platform.tcl
read_verilog $::env(PART_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -hier hpu

set partitions {}
foreach cell [get_cells *] {
  if {[get_property $cell is_hierarchical]} { lappend partitions [get_full_name $cell] }
}
if {[llength $partitions] != 4} {
  puts "SDF NOT WRITTEN: the top holds [llength $partitions] partitions, not 4"
  exit 1
}

# CONSTRAINTS AND PARASITICS
# The functional constraints give the port slews and hold test_mode and
# scan_en at 0. Parasitics are read after them, as the flat timing check does.
set ::clock_tree_built 1
read_sdc $root/constraints/hpu_func.sdc
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]
set_propagated_clock [all_clocks]
read_spef $::env(TOP_SPEF)
foreach instance $partitions {
  read_spef -path $instance $::env(PART_SPEF)
}

# A parasitic file from another layout leaves drivers bare. Only tie cells
# and drivers without loads may go without parasitics.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  puts "SDF NOT WRITTEN: no count of unannotated drivers"
  exit 1
}
set bare {}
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
    puts "SDF NOT WRITTEN: cannot find the unannotated driver $name"
    exit 1
  }
  if {[llength $net] == 0} { continue }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  set outputs [get_ports -quiet -of_objects $net -filter "direction == output"]
  if {[llength $loads] + [llength $outputs] > 0} { lappend bare $name }
}
puts "unannotated drivers: $unannotated, of them with loads: [llength $bare] [lrange $bare 0 9]"
if {[llength $bare] > 0} {
  puts "SDF NOT WRITTEN: [llength $bare] loaded drivers without parasitics"
  exit 1
}

# DELAYS
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -format end -group_path_count 3 -digits 1
report_checks -path_delay min -format end -group_path_count 3 -digits 1
write_sdf -digits 4 -compute_unused_arcs $::env(SDF)
puts "SDF written: $::env(SDF), corner $corner"
