# Extracts the routed wires with the rules in $rules. laypnr refuses a layout
# with shorts or opens (RCX-0577, "N faults of the layout"); such a layout is
# extracted again with -allow_connection_faults, and the count goes to
# extraction_faults for the flat timing check.
with_output_to_variable extraction_log {
  set extraction_refused [catch { extract_parasitics -ext_model_file $rules } extraction_message]
}
puts -nonewline $extraction_log
if {$extraction_refused} {
  if {![regexp {(\d+) faults of the layout} "$extraction_log $extraction_message" -> extraction_faults]} {
    puts "FLAT TIMING CANNOT RUN: $extraction_message"
    exit 1
  }
  puts "extraction refused with $extraction_faults layout faults; extracting with the faults kept"
  extract_parasitics -ext_model_file $rules -allow_connection_faults
}
