lassign $argv level netlist sources workdir
# Repair in the layout may use any flavour, so every one is read.
set flavours {RVT LVT SLVT}
set threads 4
if {[info exists ::env(TOOL_THREADS)]} { set threads $::env(TOOL_THREADS) }
set clocks {core_clk}
if {$level eq "hpu"} { set clocks {core_clk reg_clk tck} }

source [file join [file dirname [info script]] libraries.tcl]

# The checker refuses paths through a link and inputs in its own folder, so it runs in the real
# folder behind build/ with every input one folder below.
set work [file normalize $workdir]
file delete -force $work
file mkdir $work/in

# REFERENCE
set options [list --top $level --threads $threads -o $work/in/ref.v --remove-port scan_out --findings $work/in/findings.txt]
foreach file $liberty_files { lappend options --lib $file }
if {$level eq "hpu"} { lappend options --blackbox hpu_part }
exec gatesyn ref {*}$options -f $sources >@stdout 2>@stderr

# CANDIDATE
# The scan outputs are driven by the chains in the netlist and tied low in the RTL, so both sides lose them.
set channel [open $netlist]
set text [read $channel]
close $channel
regexp {module\s+\S+\s*\(([^;]*)\);} $text header ports
set kept [lmap port [split $ports ,] { if {[string trim $port] eq "scan_out"} continue; set port }]
set text [string map [list $header "module $level ([join $kept ,]);"] $text]
regsub {output\s+(\[[^]]*\]\s*)?scan_out\s*;} $text {wire \1scan_out;} text
set channel [open $work/in/net.v w]
puts -nonewline $channel $text
close $channel

# HINTS
set hints [file join [file dirname $sources] hints]
if {[file isdirectory $hints]} {
    file copy $hints $work/in/hints
}

# JOB
set quoted [lmap file $liberty_files { format '%s' $file }]
set job [open $work/job.yaml w]
puts $job "input_paths:"
puts $job "  - \['in/ref.v', 'in/ref.v.boxes'\]"
puts $job "  - \['in/net.v', 'in/ref.v.boxes'\]"
puts $job "verilog_design1_top: '$level'"
puts $job "verilog_design2_top: '$level'"
puts $job "liberty_files: \[[join $quoted {, }]\]"
puts $job "mode: replace"
puts $job "golden_x: free"
puts $job "coarse_cells: true"
puts $job "clock: \[[join $clocks {, }]\]"
puts $job "control_rule: off"
puts $job "constants: {scan_en: 0}"
puts $job "ignored_cells: \[TAPCELL_ASAP7_75t_R, TAPCELL_ASAP7_75t_L, TAPCELL_ASAP7_75t_SL\]"
if {[file isdirectory $work/in/hints]} {
    puts $job "hints: \['in/hints'\]"
}
puts $job "threads: $threads"
puts $job "budget_wall_s: 3600"
puts $job "report_json: report.json"
puts $job "log_file: equiv.log"
close $job

# CHECK
# Only exit 0 is a proof. Any other status of the checker is passed on.
cd $work
if {[catch {exec eqcheck --config job.yaml >@stdout 2>@stderr} message options]} {
    set status [dict get $options -errorcode]
    if {[lindex $status 0] eq "CHILDSTATUS"} { exit [lindex $status 2] }
    puts stderr $message
    exit 5
}
