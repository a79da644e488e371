set root [file dirname [file dirname [file normalize [info script]]]]
set analysis_corners {slow fast}
source $root/flow/platform.tcl
read_lef $::env(PART_VIEWS)/hpu_part.lef
foreach analysis_corner $analysis_corners {
  read_liberty -corner $analysis_corner $::env(PART_VIEWS)/hpu_part_$analysis_corner.lib
}
read_db $::env(DATABASE)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
foreach analysis_corner $analysis_corners { read_spef -corner $analysis_corner $::env(SPEF) }

proc slack_of {arguments corner side} {
  with_output_to_variable text {
    report_checks {*}$arguments -path_delay $side -scene $corner -format end -digits 1
  }
  set values {}
  foreach line [split $text "\n"] {
    if {[regexp {(-?[0-9]+\.[0-9]+)\s+\(?(MET|VIOLATED)\)?\s*$} $line -> value]} { lappend values $value }
    if {[regexp {\s(-?[0-9]+\.[0-9]+)\s*\((MET|VIOLATED)\)} $line -> value]} { lappend values $value }
  }
  if {[llength $values] == 0} { return "none" }
  return [tcl::mathfunc::min {*}$values]
}

# GROUPS
# Write data: the eight memory pins of bit 57 and, for comparison, bit 56.
# Read data: bits 56 and 57 of the eight read words to the hit bits of the
# output and skid registers.
set hit_names {}
foreach cell [get_cells -quiet {u_output.output_result* u_output.skid_result*}] {
  if {[regexp {_result\[4(4[89]|5[0-5])\]} [get_full_name $cell]]} { lappend hit_names [get_full_name $cell] }
}
set hit_registers [get_cells $hit_names]
if {[llength $hit_registers] != 16} { puts "ECO PATHS CANNOT RUN: [llength $hit_registers] hit registers found"; exit 1 }
set groups [dict create \
  write_bit57 [list -to [get_pins {u_reorder_queue*.u_macro/wdata_in[57]}]] \
  write_bit56 [list -to [get_pins {u_reorder_queue*.u_macro/wdata_in[56]}]] \
  read_bit57 [list -through [get_pins {u_reorder_queue*.u_macro/rdata_out[57]}] -to $hit_registers] \
  read_bit56 [list -through [get_pins {u_reorder_queue*.u_macro/rdata_out[56]}] -to $hit_registers]]

set channel [open $::env(REPORT) w]
puts $channel "group\tsetup_slow_ps\thold_fast_ps\thold_slow_ps"
dict for {name arguments} $groups {
  set row [list $name [slack_of $arguments slow max] [slack_of $arguments fast min] [slack_of $arguments slow min]]
  puts $channel [join $row \t]
  puts [join $row \t]
}
close $channel
puts "ECO PATHS DONE"
