# Kit views and settings shared by every stage after synthesis

set platform $::env(FLOW_HOME)/platforms/asap7
set build [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/waxwing"}]
set threads [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 8}]
set_thread_count $threads

# Timing views
# Stages up to placement time SS alone. From the clock tree on, a stage sets corners to {slow fast} before
# sourcing this file, so that setup and hold are repaired together. A check may load one corner of either.
if {![info exists corners]} {
  set corners {slow}
}
set corner_codes {slow SS fast FF}

proc corner_libs {code} {
  global platform
  set libs {}
  foreach vt {LVT SLVT} {
    lappend libs $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${code}_nldm_211120.lib.gz
    lappend libs $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${code}_nldm_220122.lib.gz
    lappend libs $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${code}_nldm_211120.lib.gz
    lappend libs $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${code}_nldm_220123.lib
    lappend libs $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${code}_nldm_211120.lib.gz
  }
  lappend libs $platform/lib/NLDM/fakeregfile_128x64.lib
  lappend libs $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${code}_nldm_220122.lib.gz
  return $libs
}

source $platform/liberty_suppressions.tcl
if {[llength $corners] > 1} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [corner_libs [dict get $corner_codes $corner]] {
      read_liberty -corner $corner $lib
    }
  }
} else {
  foreach lib [corner_libs [dict get $corner_codes [lindex $corners 0]]] {
    read_liberty $lib
  }
}

# Cells that the repair steps may not pick, applied once a design is loaded
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_R}
