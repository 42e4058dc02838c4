# Top Liberty views

set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# Silence the kit's known timing groups on output pins
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl

# Read one corner's cells first, so that times are in ps and loads in fF, then the memories,
# which have a typical view only
proc read_corner_libraries {corner args} {
  set tag [dict get {slow SS fast FF typical TT} $corner]
  foreach vt {LVT RVT SLVT} {
    foreach file [lsort [glob $::library_dir/asap7sc7p5t_*_${vt}_${tag}_nldm_*.lib*]] {
      read_liberty {*}$args $file
    }
  }
  read_liberty {*}$args $::library_dir/fakeram_256x128.lib
  read_liberty {*}$args $::library_dir/fakeram7_64x256.lib
}

# Pick the corners
# A stage that repairs hold sets top_corners to slow and fast before it sources this file, and
# loads both in one session. Every other session loads TOP_CORNER alone.
if {[info exists top_corners]} {
  define_corners {*}$top_corners
  foreach corner $top_corners {
    read_corner_libraries $corner -corner $corner
  }
  set corner [lindex $top_corners 0]
} else {
  set corner [expr {[info exists ::env(TOP_CORNER)] ? $::env(TOP_CORNER) : "slow"}]
  read_corner_libraries $corner
}
set corner_tag [dict get {slow SS fast FF typical TT} $corner]
