# TECHNOLOGY AND CELLS
set platform_dir $::env(PLATFORM_DIR)
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set_thread_count $::env(NUM_THREADS)

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach memory {fakeram_256x128 fakeregfile_64x64} {
  read_lef $platform_dir/lef/$memory.lef
}

# LIBERTY
set corner_tag [dict get {slow SS typical TT fast FF} $corner]
set liberty_dir $platform_dir/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach group {AO_*_211120.lib.gz INVBUF_*_220122.lib.gz OA_*_211120.lib.gz SIMPLE_*_211120.lib.gz SEQ_*_220123.lib} {
    set pattern asap7sc7p5t_[string map [list * ${vt}_${corner_tag}_nldm] $group]
    read_liberty [glob $liberty_dir/$pattern]
  }
}

# The memories have only a typical view, which serves every corner.
foreach memory {fakeram_256x128 fakeregfile_64x64} {
  read_liberty $liberty_dir/$memory.lib
}

# CELL USE
# Repair must not pick fractional drives, scan or gating cells, or the flop
# that has no scan twin.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*}

# WIRE MODEL
source $platform_dir/setRC.tcl
