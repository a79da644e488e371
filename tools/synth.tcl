lassign $argv level sources sdc outdir
set threads 4
if {[info exists ::env(TOOL_THREADS)]} { set threads $::env(TOOL_THREADS) }

# The first threshold flavour gives the flops and clock gates. SLVT is added only where timing needs it.
set flavours {RVT LVT}
if {[info exists ::env(SYNTH_VT)]} { set flavours $::env(SYNTH_VT) }
set effort medium
if {[info exists ::env(SYNTH_EFFORT)]} { set effort $::env(SYNTH_EFFORT) }

set_thread_count $threads

# LIBRARIES
source [file join [file dirname [info script]] libraries.tcl]
foreach file $liberty_files {
    read_liberty $file
}

# The partition's own timing view stands in for its black box once the layout has written one.
set partition_view build/hpu_part/views/hpu_part_slow.lib
if {$level eq "hpu" && [file exists $partition_view]} {
    read_liberty $partition_view
}

read_lef -tech [lindex $lef_files 0]
read_lef [lrange $lef_files 1 end]

# BARRED CELLS
# Scan flops come in at the scan step, so every flop must have a scan twin: DFFHQx4 and DFFLQx4
# have none, and latches have none either. DFFASRHQNx1 stays, because the reset synchronizers and
# the TAP need an asynchronous reset and are kept off the chains.
set barred {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DHL* DLL* ICG*}
foreach flavour [lrange $flavours 1 end] {
    set tag [dict get $suffix $flavour]
    lappend barred *DFF*_ASAP7_75t_$tag
}
set_dont_use $barred
unset_dont_use ICGx1_ASAP7_75t_$first

# SOURCES
set files {}
set includes {}
set channel [open $sources]
foreach word [split [read $channel] "\n"] {
    set word [string trim $word]
    if {$word eq ""} continue
    if {[string match +incdir+* $word]} {
        lappend includes [string range $word 8 end]
    } else {
        lappend files $word
    }
}
close $channel

set options [list -top $level]
foreach folder $includes { lappend options -include $folder }
if {$level eq "hpu"} { lappend options -blackbox hpu_part }
read_rtl {*}$options $files

set resets {core_rst_n}
if {$level eq "hpu"} { set resets {core_rst_n reg_rst_n trst_n} }
set_reset_inputs $resets

# REGISTERS AND CLOCK GATES
# Registers keep their names and values so that the RTL comparison of sign-off can pair them.
set_register_policy keep
set_keep_registers
# The CRC-32C is written bit-serially, so its XOR network is rebuilt as balanced trees.
set_design_rules -same_polarity -rebuild parities
# Reset gates where a register would otherwise keep an unknown value through reset in a
# four-state simulation of the netlist.
set_reset_gates -where_needed
set_clock_gating -cells ICGx1_ASAP7_75t_$first -min_bits 4

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $sdc

# Port budgets count from the mean clock arrival at the registers, so the clocks are taken as ideal
# here. Otherwise the estimated tree would be charged to every port path. A clock gate sees its
# clock earlier than its registers do, and the gating check keeps 60 ps for that.
set_clock_latency 0 [all_clocks]
set_clock_gating_check -setup 60

# The clock multiplexers and clock gates of the RTL are instances that must stay as written.
set instantiated {}
foreach cell {INVx2_ASAP7_75t_R AO22x2_ASAP7_75t_R ICGx1_ASAP7_75t_R} {
    foreach instance [get_cells -quiet -hierarchical -filter "ref_name == $cell"] {
        lappend instantiated $instance
    }
}
if {[llength $instantiated]} { set_dont_touch $instantiated }

# SYNTHESIS
file mkdir $outdir
synthesize -effort $effort -stages $outdir/stages
write_hints $outdir/hints

# RESULTS
write_netlist [file dirname $outdir]/synth.v
write_register_record $outdir/registers.tsv
report_results > $outdir/results.txt
report_cell_usage -flat > $outdir/cells.txt
report_estimate -path_count 4 > $outdir/estimate.txt
report_checks -path_count 20 -digits 1 > $outdir/paths.txt
report_self_check > $outdir/self_check.txt
