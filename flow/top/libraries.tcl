# Top Liberty views

# Pick the corner
set corner [expr {[info exists ::env(TOP_CORNER)] ? $::env(TOP_CORNER) : "slow"}]
set corner_tag [dict get {slow SS fast FF typical TT} $corner]
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# Silence the kit's known timing groups on output pins
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl

# Read the cells first, so that times are in ps and loads in fF
foreach vt {LVT RVT SLVT} {
  foreach file [lsort [glob $library_dir/asap7sc7p5t_*_${vt}_${corner_tag}_nldm_*.lib*]] {
    read_liberty $file
  }
}

# Read the memories, which have a typical view only
read_liberty $library_dir/fakeram_256x128.lib
read_liberty $library_dir/fakeram7_64x256.lib
