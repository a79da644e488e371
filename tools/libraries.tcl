# Expects level and flavours; sets liberty_files, lef_files and first (the tag of the first flavour).

set platform $::env(FLOW_HOME)/platforms/asap7
set suffix {RVT R LVT L SLVT SL}
set first [dict get $suffix [lindex $flavours 0]]

# The first library sets picoseconds and femtofarads, so the macros' views in nanoseconds come last.
set liberty_files {}
foreach flavour $flavours {
    foreach group {INVBUF_%s_SS_nldm_220122.lib.gz SIMPLE_%s_SS_nldm_211120.lib.gz
                   AO_%s_SS_nldm_211120.lib.gz OA_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib} {
        lappend liberty_files $platform/lib/NLDM/asap7sc7p5t_[format $group $flavour]
    }
}
set macros {fakeram_256x128}
if {$level eq "hpu"} { set macros {fakeregfile_64x64} }
foreach macro $macros {
    lappend liberty_files $platform/lib/NLDM/$macro.lib
}

set lef_files [list $platform/lef/asap7_tech_1x_201209.lef]
foreach flavour $flavours {
    lappend lef_files $platform/lef/asap7sc7p5t_28_[dict get $suffix $flavour]_1x_220121a.lef
}
foreach macro $macros {
    lappend lef_files $platform/lef/$macro.lef
}
