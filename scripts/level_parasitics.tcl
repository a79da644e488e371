# PARASITICS OF ONE LEVEL
# Where the stage left no SPEF, flat timing takes the router's estimate
# before routing and an extraction of the routed wires after it. ASAP7 has
# one set of extraction rules, which serves every corner.
set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/platform.tcl
if {[info exists ::env(PART_VIEWS)]} {
  read_liberty $::env(PART_VIEWS)/hpu_part_$corner.lib
}
read_db $::env(DATABASE)

set mode $::env(MODE)
if {$mode eq "placement"} {
  estimate_parasitics -placement -spef_file $::env(SPEF)
} elseif {$mode eq "extraction"} {
  # The router's hook may extract a layout that still has shorts or opens,
  # and then gives their count, which goes beside the SPEF so that the
  # timing result names it.
  define_process_corner -ext_model_index 0 X
  set rules $platform_dir/rcx_patterns.rules
  set extraction_faults 0
  if {[info exists ::env(LAYOUT_HOOKS)] && [file exists $::env(LAYOUT_HOOKS)/extraction.tcl]} {
    source $::env(LAYOUT_HOOKS)/extraction.tcl
  } else {
    extract_parasitics -ext_model_file $rules
  }
  write_spef $::env(SPEF)
  set note [open $::env(SPEF).faults w]
  puts $note $extraction_faults
  close $note
} else {
  puts "FLAT TIMING CANNOT RUN: no parasitics for mode '$mode'"
  exit 1
}

if {![file exists $::env(SPEF)] || [file size $::env(SPEF)] == 0} {
  puts "FLAT TIMING CANNOT RUN: no parasitics written to $::env(SPEF)"
  exit 1
}
puts "$mode parasitics of $::env(DATABASE) in $::env(SPEF)"
