# TECHNOLOGY AND CELLS
set platform_dir $::env(PLATFORM_DIR)
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set_thread_count $::env(NUM_THREADS)

# A stage that repairs at several corners names them in analysis_corners
# before it sources this file.
if {![info exists analysis_corners]} { set analysis_corners [list $corner] }
if {[llength $analysis_corners] > 1} { define_corners {*}$analysis_corners }

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach memory {fakeram_256x128 fakeregfile_64x64} {
  read_lef $platform_dir/lef/$memory.lef
}

# LIBERTY
# The memories have only a typical view, which serves every corner.
set liberty_dir $platform_dir/lib/NLDM
proc corner_libraries {liberty_dir corner} {
  set corner_tag [dict get {slow SS typical TT fast FF} $corner]
  set files {}
  foreach vt {RVT LVT SLVT} {
    foreach group {AO_*_211120.lib.gz INVBUF_*_220122.lib.gz OA_*_211120.lib.gz SIMPLE_*_211120.lib.gz SEQ_*_220123.lib} {
      lappend files [glob $liberty_dir/asap7sc7p5t_[string map [list * ${vt}_${corner_tag}_nldm] $group]]
    }
  }
  foreach memory {fakeram_256x128 fakeregfile_64x64} {
    lappend files $liberty_dir/$memory.lib
  }
  return $files
}

if {[llength $analysis_corners] > 1} {
  foreach analysis_corner $analysis_corners {
    foreach file [corner_libraries $liberty_dir $analysis_corner] {
      read_liberty -corner $analysis_corner $file
    }
  }
} else {
  foreach file [corner_libraries $liberty_dir $corner] {
    read_liberty $file
  }
}

# CELL USE
# Repair must not pick fractional drives, scan or gating cells, or the flop
# that has no scan twin.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*}

# WIRE MODEL
source $platform_dir/setRC.tcl

# EXTRACTION
# Extracted parasitics reach the timer only through a SPEF file.
proc extract_for_timing {spef_file} {
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $spef_file
  read_spef $spef_file
}

